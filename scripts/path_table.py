#!/usr/bin/env python3
"""Hoorn-DMP worst path table"""

import argparse
import re
import sys

NUMBER = r"-?\d+\.\d+"
CELL_LINE = re.compile(rf"^(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([v^])\s+(\S+)\s+\((\S+)\)$")
WIRE_LINE = re.compile(rf"^({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([v^])\s+(\S+)\s+\((\S+)\)$")
STEP_LINE = re.compile(rf"^({NUMBER})\s+({NUMBER})\s+(?:[v^]\s+)?(.+)$")
TOTAL_LINE = re.compile(rf"^({NUMBER})\s+(data required time|data arrival time)$")
CLOCK_PIN_LINE = re.compile(rf"^({NUMBER})\s+([v^])\s+(\S+)\s+\((\S+)\)$")
SLACK_LINE = re.compile(rf"^({NUMBER})\s+slack \((MET|VIOLATED)\)$")
STEPS = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)|clock source latency|"
                   r"input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|"
                   r"library (setup|hold|recovery|removal) time|max_delay|min_delay|time borrowed from endpoint|"
                   r"time given to startpoint|open edge clock latency)$")
REPEATER = re.compile(r"^(BUF|INV|HB)")


class ReportError(Exception):
    pass


def unit_of(point):
    if "(input port" in point or "(output port" in point:
        return "port"
    name = point.split()[0]
    return name.split(".", 1)[0] if "." in name else "top level"


def parse_path(lines, where):
    """Read one path block of report_checks into its figures."""
    path = {"lines": lines, "points": []}
    index = 0
    fields = {}
    while index < len(lines) and not lines[index].startswith("Fanout"):
        line = lines[index]
        match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$", line)
        if match:
            fields[match.group(1)] = match.group(2).strip()
            last = match.group(1)
        elif line.startswith(" ") and line.strip().startswith("(") and last in ("Startpoint", "Endpoint"):
            fields[last] += " " + line.strip()
        elif line.strip():
            raise ReportError(f"{where}: unparsed header line: {line}")
        index += 1
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in fields:
            raise ReportError(f"{where}: path without {key}")
    path["start"] = fields["Startpoint"]
    path["end"] = fields["Endpoint"]
    path["group"] = fields["Path Group"]

    phase = "arrival"
    borrowing = False
    origin = None
    latencies = []
    for line in lines[index + 1:]:
        text = line.strip()
        if not text or set(text) == {"-"}:
            continue
        if "slack" in path and (text == "Time Borrowing Information" or borrowing):
            if not borrowing:
                borrowing = True
                continue
            if not re.match(rf"^[A-Za-z_ ]+\s+{NUMBER}$", text):
                raise ReportError(f"{where}: unparsed time borrowing line: {line}")
            continue
        cell = CELL_LINE.match(text)
        wire = WIRE_LINE.match(text)
        total = TOTAL_LINE.match(text)
        slack = SLACK_LINE.match(text)
        step = STEP_LINE.match(text)
        if cell or wire:
            if phase != "arrival":
                continue
            if cell:
                delay, time, pin, master, kind = float(cell[4]), float(cell[5]), cell[7], cell[8], "cell"
            else:
                delay, time, pin, master, kind = float(wire[2]), float(wire[3]), wire[5], wire[6], "wire"
            if origin is None:
                # A path of set_max_delay -ignore_clock_latency starts at its pin with no clock line
                if path["group"] != "path delay":
                    raise ReportError(f"{where}: data path starts before its clock or input delay: {line}")
                origin = time - delay
            path["points"].append({"kind": kind, "delay": delay, "time": time, "pin": pin, "master": master})
        elif total:
            if total[2] == "data arrival time" and phase == "arrival":
                path["arrival"] = float(total[1])
                phase = "required"
            elif total[2] == "data required time":
                path["required"] = float(total[1])
        elif CLOCK_PIN_LINE.match(text) and phase == "required":
            continue
        elif slack:
            path["slack"] = float(slack[1])
        elif step and STEPS.match(step[3]):
            label = step[3]
            if label.startswith("clock network delay"):
                latencies.append(float(step[1]))
            if phase == "arrival" and label in ("clock network delay (propagated)", "clock network delay (ideal)",
                                               "input external delay"):
                origin = float(step[2])
        else:
            raise ReportError(f"{where}: unparsed line: {line}")
    for key in ("arrival", "required", "slack"):
        if key not in path:
            raise ReportError(f"{where}: path to {path['end']} has no {key}")
    if not path["points"]:
        raise ReportError(f"{where}: path to {path['end']} has no data path")

    # The first cell of the data path is the launching register or the port's driver
    cells = [point for point in path["points"] if point["kind"] == "cell"]
    path["data_delay"] = path["arrival"] - origin
    path["cell_delay"] = sum(point["delay"] for point in cells)
    path["wire_delay"] = sum(point["delay"] for point in path["points"] if point["kind"] == "wire")
    if abs(path["cell_delay"] + path["wire_delay"] - path["data_delay"]) > 0.01 * len(path["points"]) + 0.01:
        raise ReportError(f"{where}: steps of the path to {path['end']} do not add up to its arrival")
    path["depth"] = len(cells) - 1
    path["repeaters"] = sum(1 for point in cells[1:] if REPEATER.match(point["master"]))
    path["skew"] = latencies[1] - latencies[0] if len(latencies) == 2 else None
    path["start_unit"] = unit_of(path["start"])
    path["end_unit"] = unit_of(path["end"])
    return path


def parse_report(file_name, check):
    """Return the mode, corner, worst slack and paths of one check in one report."""
    try:
        with open(file_name) as report:
            lines = report.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {file_name}: {error}")

    # Drop the timer's note that clk and cfg_clk have no common period, which the constraints expect
    lines = [line for line in lines if not line.startswith("[WARNING STA-1010] No common period")]
    where = file_name
    if not lines or not re.match(r"^worst paths: mode \S+ corner \S+$", lines[0]):
        raise ReportError(f"{where}: no title line")
    mode, corner = lines[0].split()[3], lines[0].split()[5]
    if " time 1ps" not in lines:
        raise ReportError(f"{where}: time unit is not 1ps")
    annotation = [line for line in lines if re.match(r"^unannotated drivers: \d+, with a load: \d+$", line)]
    if len(annotation) != 1:
        raise ReportError(f"{where}: no parasitic annotation count")
    if not annotation[0].endswith(" with a load: 0"):
        raise ReportError(f"{where}: {annotation[0]}")
    if "== end" not in lines:
        raise ReportError(f"{where}: report ends early")
    worst_line = f"worst {check} slack "
    worst = [float(line[len(worst_line):]) for line in lines if line.startswith(worst_line)]
    if len(worst) != 1:
        raise ReportError(f"{where}: no worst {check} slack")
    try:
        first = lines.index(f"== {check} paths") + 1
    except ValueError:
        raise ReportError(f"{where}: no {check} section")
    last = next(number for number in range(first, len(lines)) if lines[number].startswith("== ")
                or lines[number].startswith("worst "))
    blocks, block = [], None
    for line in lines[first:last]:
        if line.startswith("Startpoint:"):
            block = [line]
            blocks.append(block)
        elif block is not None:
            block.append(line)
        elif line.strip():
            raise ReportError(f"{where}: unparsed line before the first path: {line}")
    paths = [parse_path(block, f"{where} {check} path {number + 1}") for number, block in enumerate(blocks)]
    paths.sort(key=lambda path: path["slack"])
    return mode, corner, worst[0], paths


def excerpt(path):
    """Give the slack and the path's three largest delay steps."""
    largest = sorted(path["points"][1:], key=lambda point: -point["delay"])[:3]
    lines = [f"{path['start'].split()[0]} -> {path['end'].split()[0]}  slack {path['slack']:.1f} ps"]
    for point in largest:
        lines.append(f"  {point['delay']:7.1f} ps {point['kind']:4s} {point['pin']} ({point['master']})")
    return lines


def short(name):
    """Give a point's name without its description and the register suffix of synthesis."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.split()[0])


def table(paths):
    header = ("Slack ps", "Start", "End", "Units", "Depth", "Path ps", "Wire %", "Skew ps")
    rows = []
    for path in paths:
        units = path["start_unit"] if path["start_unit"] == path["end_unit"] else \
            f"{path['start_unit']} to {path['end_unit']}"
        wire_share = 100 * path["wire_delay"] / path["data_delay"] if path["data_delay"] > 0 else 0.0
        skew = f"{path['skew']:.1f}" if path["skew"] is not None else ""
        rows.append((f"{path['slack']:.1f}", f"``{short(path['start'])}``", f"``{short(path['end'])}``", units,
                     f"{path['depth']} ({path['repeaters']})", f"{path['data_delay']:.1f}", f"{wire_share:.0f}", skew))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Tabulate the worst setup and hold paths of the timing reports")
    parser.add_argument("--setup", nargs="+", default=[], help="reports whose setup paths are listed")
    parser.add_argument("--hold", nargs="+", default=[], help="reports whose hold paths are listed")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not arguments.setup and not arguments.hold:
        sys.exit("worst paths: FAIL: no report given")

    output = [".. Generated by scripts/path_table.py from the reports of scripts/worst_paths.tcl", ""]
    try:
        for check, files in (("setup", arguments.setup), ("hold", arguments.hold)):
            for file_name in files:
                mode, corner, worst, paths = parse_report(file_name, check)
                if len(paths) < arguments.count:
                    raise ReportError(f"{file_name}: {len(paths)} {check} paths, {arguments.count} asked for")
                if abs(paths[0]["slack"] - worst) > 0.05:
                    raise ReportError(f"{file_name}: worst {check} slack {worst} ps but the worst path has "
                                      f"{paths[0]['slack']} ps")
                paths = paths[:arguments.count]
                print(f"worst paths: {check} {mode} {corner}: worst slack {worst:.1f} ps, "
                      f"{short(paths[0]['start'])} -> {short(paths[0]['end'])}")
                output += [f"{check.capitalize()}, {mode} at {corner}", "", *table(paths), "", "::", ""]
                for path in paths:
                    output += ["   " + line for line in excerpt(path)]
                output.append("")
    except ReportError as error:
        sys.exit(f"worst paths: FAIL: {error}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(output))
    print(f"worst paths: PASS, table in {arguments.out}")


if __name__ == "__main__":
    main()
