#!/usr/bin/env python3
"""Hoorn-DMP clock sinks that set the clock skew, the port skew and the clock slew of a layout.

Reads the clock arrival and slew of every register clock pin and the port-path registers that sign-off's timing
check wrote for each mode and corner (timing/MODE/CORNER/sta.tsv and audit.tsv under a sign-off run's folder), and
the layout's DEF for each sink's leaf net, leaf driver, clock gate, the leaf's sink count and the distance from the
leaf driver to the pin. A second DEF, the layout that an ECO started from, marks the registers that the ECO added.
Writes a reStructuredText table and fails on any input that it cannot read in full.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

CLOCK_PINS = {"CLK"}
GATE_CELLS = re.compile(r"^ICG")


def fail(message):
    print(f"clock sinks: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Components (cell, x, y) and nets (list of (instance, pin)) of a DEF, and its database units."""
    components, nets, units = {}, {}, None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("END COMPONENTS"):
                section = None
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END NETS"):
                section = None
                current = None
            elif section == "components" and text.startswith("- "):
                fields = text.split()
                name, cell = fields[1], fields[2]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if not match:
                    following = next(handle).strip()
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", following)
                if not match:
                    fail(f"{path}: component {name} has no place")
                components[name.replace("\\", "")] = (cell, int(match.group(1)), int(match.group(2)))
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1].replace("\\", "")
                    nets[current] = []
                    text = text[2 + len(text.split()[1]):]
                if current is None:
                    continue
                if text.startswith("+") or text.startswith("NEW"):
                    current = None if text.startswith("+ ROUTED") or text.startswith("NEW") else current
                    continue
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    nets[current].append((instance.replace("\\", ""), pin))
                if text.endswith(";"):
                    current = None
    if units is None or not components or not nets:
        fail(f"{path}: no units, components or nets")
    return components, nets, units


def read_timing(folder, mode, corner):
    """Arrivals {clock: {pin: ns}} and port-path register pins of one mode and corner."""
    arrivals, slews, ports = defaultdict(dict), {}, set()
    base = f"{folder}/timing/{mode}/{corner}"
    try:
        for line in open(f"{base}/sta.tsv"):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                arrivals[fields[1]][fields[2]] = float(fields[3])
    except OSError as error:
        fail(str(error))
    if not arrivals:
        fail(f"{base}/sta.tsv holds no clock sinks")
    return arrivals, slews


def read_port_registers(folder, mode):
    """Port-path registers of a mode, which the timing check lists in the first corner's audit."""
    for corner in ("SS", "TT", "FF"):
        try:
            lines = open(f"{folder}/timing/{mode}/{corner}/audit.tsv").readlines()
        except OSError:
            continue
        ports = {line.split("\t")[1].strip() for line in lines if line.startswith("port_register\t")}
        if ports:
            return ports
    fail(f"{folder}: no port registers for mode {mode}")


def read_slew(folder, mode):
    """Slowest clock pin at typical, as the timing check's item slew/MODE/TT names it."""
    try:
        report = json.load(open(f"{folder}/report.json"))
        items = report["checks"]["clocks"]["items"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{folder}/report.json: no clocks check ({error})")
    for item in items:
        if item["name"] == f"slew/{mode}/TT":
            match = re.match(r"([\d.]+) ps .*?; (\S+);", item["text"]) or \
                re.match(r"([\d.]+) ps \(at most [\d.]+\), (\S+);", item["text"])
            if not match:
                fail(f"cannot read the slew item {item['text']}")
            return match.group(2), float(match.group(1))
    fail(f"{folder}: no slew item for mode {mode}")


class Tree:
    def __init__(self, components, nets, units):
        self.components, self.units = components, units
        self.net_of_pin, self.driver, self.sinks = {}, {}, defaultdict(int)
        for net, pins in nets.items():
            for instance, pin in pins:
                self.net_of_pin[(instance, pin)] = net
                if instance == "PIN":
                    continue
                cell = components.get(instance, ("", 0, 0))[0]
                if pin in ("Y", "GCLK"):
                    self.driver[net] = instance
                elif pin in CLOCK_PINS and not cell.startswith("ICG"):
                    self.sinks[net] += 1

    def describe(self, pin_name):
        instance, pin = pin_name.rsplit("/", 1)
        net = self.net_of_pin.get((instance, pin))
        if net is None:
            fail(f"no net on {pin_name}")
        driver = self.driver.get(net)
        cell, x, y = self.components[instance]
        if driver:
            driver_cell, dx, dy = self.components[driver]
            distance = (abs(dx - x) + abs(dy - y)) / self.units
        else:
            driver_cell, distance = "port", float("nan")
        # Walk up to the clock gate or the port
        gate, hops, walk = "none", 0, driver
        while walk and hops < 40:
            walk_cell = self.components[walk][0]
            if GATE_CELLS.match(walk_cell):
                gate = walk
                break
            upstream = self.net_of_pin.get((walk, "A")) or self.net_of_pin.get((walk, "CLK"))
            walk = self.driver.get(upstream) if upstream else None
            hops += 1
        return {"net": net, "driver": driver or "port", "driver_cell": driver_cell, "sinks": self.sinks[net],
                "distance": distance, "gate": gate, "cell": cell}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--start-def", help="layout that an ECO started from: registers not in it are new")
    parser.add_argument("--label", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--spread", help="sign-off run of the released layout: count sinks outside its spread")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    components, nets, units = read_def(args.layout)
    tree = Tree(components, nets, units)
    released = set(read_def(args.start_def)[0]) if args.start_def else None

    rows, notes = [], []
    for mode in args.modes:
        ports = read_port_registers(args.run, mode)
        for corner in args.corners:
            arrivals, slews = read_timing(args.run, mode, corner)
            spread = None
            if args.spread:
                spread = read_timing(args.spread, mode, corner)[0]
            for clock, sinks in sorted(arrivals.items()):
                mean = sum(sinks.values()) / len(sinks)
                early = min(sinks, key=sinks.get)
                late = max(sinks, key=sinks.get)
                on_port = [pin for pin in sinks if pin in ports]
                worst_port = max(on_port, key=lambda pin: abs(sinks[pin] - mean)) if on_port else None
                for role, pin in (("earliest", early), ("latest", late), ("port", worst_port)):
                    if pin is None:
                        continue
                    info = tree.describe(pin)
                    instance = pin.rsplit("/", 1)[0]
                    new = "n/a" if released is None else ("yes" if instance not in released else "no")
                    rows.append([mode, corner, clock, role, instance, new, info["net"], info["gate"],
                                 info["driver_cell"], str(info["sinks"]), f"{info['distance']:.1f}",
                                 f"{sinks[pin] * 1000:.1f}", f"{(sinks[pin] - mean) * 1000:+.1f}"])
                line = (f"{mode} {corner} {clock}: {len(sinks)} sinks, earliest {sinks[early] * 1000:.1f} ps, "
                        f"mean {mean * 1000:.1f} ps, latest {sinks[late] * 1000:.1f} ps, "
                        f"skew {(sinks[late] - sinks[early]) * 1000:.1f} ps")
                if worst_port:
                    line += f", port skew {abs(sinks[worst_port] - mean) * 1000:.1f} ps over {len(on_port)} registers"
                if spread and clock in spread:
                    low, high = min(spread[clock].values()), max(spread[clock].values())
                    outside = [pin for pin in sinks if not low <= sinks[pin] <= high]
                    outside_new = [pin for pin in outside if released is not None
                                   and pin.rsplit("/", 1)[0] not in released]
                    line += (f"; {len(outside)} sinks outside the released spread {low * 1000:.1f} to "
                             f"{high * 1000:.1f} ps, {len(outside_new)} of them added by the ECO")
                notes.append(line)
            if corner == "TT":
                worst, slew = read_slew(args.run, mode)
                if worst:
                    info = tree.describe(worst)
                    instance = worst.rsplit("/", 1)[0]
                    new = "n/a" if released is None else ("yes" if instance not in released else "no")
                    rows.append([mode, corner, "slew", "slowest", instance, new, info["net"], info["gate"],
                                 info["driver_cell"], str(info["sinks"]), f"{info['distance']:.1f}",
                                 f"{slew:.1f} (slew)", ""])

    header = ["mode", "corner", "clock", "sets", "instance", "new", "leaf net", "clock gate", "leaf driver",
              "leaf sinks", "wire um", "arrival ps", "from mean ps"]
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(args.out, "w") as out:
        out.write(f"Clock sinks of {args.label} (generated by scripts/clock_sinks.py from {args.run} and "
                  f"{args.layout})\n\n")
        for line in notes:
            out.write(f"- {line}\n")
        out.write("\n" + rule + "\n" + "  ".join(h.ljust(w) for h, w in zip(header, widths)) + "\n" + rule + "\n")
        for row in rows:
            out.write("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")
    print(f"clock sinks: wrote {args.out}, {len(rows)} rows")


if __name__ == "__main__":
    main()
