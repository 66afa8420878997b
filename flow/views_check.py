#!/usr/bin/env python3
"""Hoorn-DMP hand-off view check"""

import argparse
import os
import re
import sys

results = {"passed": 0, "failed": 0}

# A faster corner must come out at least 1% below a slower one. The corners lie tens of percent apart, while a
# view that took another corner's delays matches it to rounding.
NEAR = 0.99


def report(ok, text):
    results["passed" if ok else "failed"] += 1
    print(f"views: {'PASS' if ok else 'FAIL'} {text}", flush=True)


def listed(names, limit=8):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# Netlist ports, bit by bit

def netlist_ports(path, design):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(design)}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"no module {design} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    wires = []
    connections = {}
    for net in re.findall(r"\.\w+\(\s*(\\\S+|[\w\[\]]+)\s*\)", body):
        net = net.lstrip("\\")
        connections[net] = connections.get(net, 0) + 1
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                bits = [f"{name}[{i}]" for i in range(low, high + 1)]
            else:
                bits = [name]
            if kind == "wire":
                wires.extend(bit for bit in bits if connections.get(bit, 0) >= 2)
            else:
                for bit in bits:
                    ports[bit] = kind
    return ports, wires


# LEF abstract: pins with direction, use and layers, and obstruction layers

def read_lef(path, design):
    macro = None
    pins = {}
    obstructions = set()
    pin = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "layers": set()}
            pins[words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            if in_obs:
                obstructions.add(words[1])
            elif pin is not None:
                pin["layers"].add(words[1])
    if macro != design:
        raise ValueError(f"{path} holds macro {macro}, not {design}")
    return pins, obstructions


# Liberty: a tree of groups, each with its simple and complex attributes

def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;)')
    root = {"type": "root", "name": "", "attrs": {}, "complex": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"{path}: cannot read at '{text[position:position + 40].strip()}'")
            break
        position = match.end()
        group_type, group_name, close, attr, value, complex_attr, complex_value = match.groups()
        if group_type:
            group = {"type": group_type, "name": group_name.strip().strip('"'), "attrs": {}, "complex": {},
                     "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif close:
            stack.pop()
        elif attr:
            stack[-1]["attrs"][attr] = value.strip().strip('"')
        else:
            stack[-1]["complex"].setdefault(complex_attr, []).append(complex_value)
    return root


def groups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def table_origin(table, templates):
    """Delay at the first index point, with that point, for comparing corners."""
    values = [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", table["complex"]["values"][0])]
    template = templates.get(table["name"], {})
    origin = tuple(float(template[key].strip('" ').split(",")[0]) for key in ("index_1", "index_2") if key in template)
    return values[0], origin


def liberty_cell(path, design):
    library = groups(read_liberty(path), "library")
    if len(library) != 1:
        raise ValueError(f"{path} holds {len(library)} libraries")
    library = library[0]
    templates = {}
    for template in groups(library, "lu_table_template"):
        templates[template["name"]] = {key: values[0] for key, values in template["complex"].items()}
    cells = [cell for cell in groups(library, "cell") if cell["name"] == design]
    if not cells:
        raise ValueError(f"{path} has no cell {design}")
    pins = {}
    for pin in groups(cells[0], "pin"):
        pins[pin["name"]] = pin
    for bus in groups(cells[0], "bus"):
        for pin in groups(bus, "pin"):
            pin["attrs"].setdefault("direction", bus["attrs"].get("direction"))
            pins[pin["name"]] = pin
    return library, pins, templates


def clock_to_output(pins, templates, clocks):
    """{(pin, clock, early or late, table): (delay, index origin)} of every clock-to-output arc."""
    arcs = {}
    for name, pin in pins.items():
        if pin["attrs"].get("direction") != "output":
            continue
        for timing in groups(pin, "timing"):
            clock = timing["attrs"].get("related_pin")
            if clock not in clocks or timing["attrs"].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            side = "early" if "sdf_cond" in timing["attrs"] else "late"
            for table in timing["groups"]:
                if table["type"] in ("cell_rise", "cell_fall"):
                    arcs[(name, clock, side, table["type"])] = table_origin(table, templates)
    return arcs


def clock_figures(pins, templates, clocks):
    """{(clock, figure): ps} of each clock's minimum period and latest insertion delay."""
    figures = {}
    for clock in clocks & set(pins):
        for timing in groups(pins[clock], "timing"):
            kind = timing["attrs"].get("timing_type")
            for table in timing["groups"]:
                if kind == "minimum_period" and table["type"] == "rise_constraint":
                    figures[(clock, "minimum period")] = table_origin(table, templates)[0]
                elif kind == "max_clock_tree_path" and table["type"] == "cell_rise":
                    figures[(clock, "insertion delay")] = table_origin(table, templates)[0]
    return figures


# SPEF: design name and the nets that have a *D_NET

def spef_nets(path):
    design = None
    names = {}
    nets = set()
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*D_NET"):
                name = line.split()[1]
                nets.add(names.get(name, name).replace("\\", ""))
            elif line.startswith("*") and not nets:
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
    return design, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", required=True, help="fastest first, as ff tt ss")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--spef-sample", type=int, default=100, help="take every Nth inner net")
    args = parser.parse_args()
    folder, design = args.folder, args.design
    corners = args.corners.split()
    clocks = set(args.clocks.split())
    view = lambda suffix: os.path.join(folder, design + suffix)

    # Netlist
    print(f"views: reading {view('.v')}", flush=True)
    ports, wires = netlist_ports(view(".v"), design)
    report(bool(ports), f"netlist has {len(ports)} port bits and {len(wires)} inner nets with two pins or more")

    # LEF pins against the netlist ports, and the supply pins
    pins, obstructions = read_lef(view(".lef"), design)
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing, extra = set(ports) - set(signal), set(signal) - set(ports)
    report(not missing and not extra, f"LEF signal pins equal the netlist ports ({len(signal)})"
           + (f", missing {listed(missing)}" if missing else "") + (f", extra {listed(extra)}" if extra else ""))
    wrong = [name for name in set(ports) & set(signal) if signal[name]["direction"] != ports[name]]
    report(not wrong, f"LEF pin directions follow the netlist" + (f", not {listed(wrong)}" if wrong else ""))
    bare = [name for name, pin in pins.items() if not pin["layers"]]
    report(not bare, "every LEF pin has a shape" + (f", not {listed(bare)}" if bare else ""))
    for use in ("POWER", "GROUND"):
        supply = {name: pin["layers"] for name, pin in pins.items() if pin["use"] == use}
        top = [name for name, layers in supply.items() if layers & {"M8", "M9"}]
        report(bool(top), f"LEF {use.lower()} pin on M8 or M9: {listed(top) or 'none'}"
               + f" ({listed({layer for layers in supply.values() for layer in layers})})")
    report(bool(obstructions), f"LEF obstructions on {len(obstructions)} layers")

    # Liberty of every corner: ports, clocks, clock-to-output arcs, minimum periods and insertion delays
    arcs = {}
    figures = {}
    for corner in corners:
        path = view(f"_{corner}.lib")
        print(f"views: reading {path}", flush=True)
        library, lib_pins, templates = liberty_cell(path, design)
        report(library["name"] == f"{design}_{corner}", f"{corner} Liberty library is {library['name']}")
        missing, extra = set(ports) - set(lib_pins), set(lib_pins) - set(ports)
        report(not missing and not extra, f"{corner} Liberty pins equal the netlist ports ({len(lib_pins)})"
               + (f", missing {listed(missing)}" if missing else "") + (f", extra {listed(extra)}" if extra else ""))
        wrong = [name for name in set(ports) & set(lib_pins) if lib_pins[name]["attrs"].get("direction") != ports[name]]
        report(not wrong, f"{corner} Liberty pin directions follow the netlist"
               + (f", not {listed(wrong)}" if wrong else ""))
        marked = {name for name, pin in lib_pins.items() if pin["attrs"].get("clock") == "true"}
        report(marked == clocks, f"{corner} Liberty clock pins are {listed(marked) or 'none'}")
        arcs[corner] = clock_to_output(lib_pins, templates, clocks)
        figures[corner] = clock_figures(lib_pins, templates, clocks)
        report(len(figures[corner]) == 2 * len(clocks), f"{corner} Liberty gives " + ", ".join(
            f"{clock} {figure} {value:.1f} ps" for (clock, figure), value in sorted(figures[corner].items())))
        outputs = {key[0] for key in arcs[corner]}
        report(bool(arcs[corner]), f"{corner} Liberty has {len(arcs[corner])} clock-to-output tables on "
               f"{len(outputs)} outputs")

    # Clock-to-output delays in corner order and fastest against slowest, compared at the tables' first index point
    pairs = list(zip(corners, corners[1:]))
    if len(corners) > 2:
        pairs.append((corners[0], corners[-1]))
    for fast, slow in pairs:
        shared = set(arcs[fast]) & set(arcs[slow])
        unmatched = set(arcs[fast]) ^ set(arcs[slow])
        moved = [key for key in shared if arcs[fast][key][1] != arcs[slow][key][1]]
        report(shared and not unmatched and not moved,
               f"{fast} and {slow} clock-to-output tables pair up ({len(shared)})"
               + (f", unpaired {len(unmatched)}" if unmatched else "")
               + (f", different first index on {len(moved)}" if moved else ""))
        slower = [key for key in shared if arcs[fast][key][0] > NEAR * arcs[slow][key][0]]
        gaps = sorted(arcs[slow][key][0] - arcs[fast][key][0] for key in shared)
        detail = f"{len(slower)} of {len(shared)} not faster" if slower else \
            f"{gaps[0]:.1f} to {gaps[-1]:.1f} ps faster" if gaps else "none compared"
        report(bool(shared) and not slower, f"{fast} clock-to-output arcs faster than {slow}: {detail}")
        for key in sorted(slower)[:5]:
            print(f"views:   {'/'.join(key)} {fast} {arcs[fast][key][0]:.2f} ps, {slow} {arcs[slow][key][0]:.2f} ps")
        shared = set(figures[fast]) & set(figures[slow])
        slower = [" ".join(key) for key in shared if figures[fast][key] > NEAR * figures[slow][key]]
        report(bool(shared) and not slower, f"{fast} clock figures below {slow}"
               + (f", not {listed(slower)}" if slower else f" ({len(shared)})"))

    # SPEF of every corner: design name and a sample of nets
    sample = sorted(ports) + wires[::args.spef_sample]
    for corner in corners:
        path = view(f"_{corner}.spef")
        print(f"views: reading {path}", flush=True)
        spef_design, nets = spef_nets(path)
        report(spef_design == design, f"{corner} SPEF names design {spef_design}")
        absent = [name for name in sample if name not in nets]
        report(nets and not absent, f"{corner} SPEF has a *D_NET for {len(sample) - len(absent)} of {len(sample)} "
               f"sampled nets ({len(nets)} in all)" + (f", missing {listed(absent)}" if absent else ""))

    print(f"views: {results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"views: FAIL the check could not run: {error}")
        print(f"views: {results['passed']} passed, {results['failed'] + 1} failed")
        sys.exit(1)
