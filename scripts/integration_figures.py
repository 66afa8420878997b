#!/usr/bin/env python3
"""Hoorn-DMP integration figures from a sign-off run"""

import argparse
import json
import re
import sys
from pathlib import Path

CLOCKS = ("clk", "cfg_clk")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# Output groups by interface, by port name prefix
OUTPUT_GROUPS = (("re", ("re_",)), ("wgt", ("wgt_",)), ("cpe", ("cpe_",)), ("llr", ("llr_",)),
                 ("reg", ("reg_",)), ("scan", ("scan_",)))


class FigureError(Exception):
    pass


def read_facts(path):
    """Clock arrivals at register clock pins and each output's worst hold slack, from one timing session."""
    if not path.is_file():
        raise FigureError(f"missing {path}")
    arrivals = {clock: [] for clock in CLOCKS}
    output_hold = {}
    directions = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "sink":
                if fields[1] not in arrivals:
                    raise FigureError(f"{path}:{number}: sink of unknown clock {fields[1]}")
                arrivals[fields[1]].append(float(fields[3]))
            elif fields[0] == "slack" and fields[1] == "min" and fields[2] == "output hold":
                output_hold[fields[5]] = (float(fields[4]), fields[6])
            elif fields[0] == "port":
                directions[fields[1]] = fields[2]
        except (IndexError, ValueError) as error:
            raise FigureError(f"{path}:{number}: cannot read '{line[:80]}': {error}")
    for clock, values in arrivals.items():
        if not values:
            raise FigureError(f"{path}: no register clock pin of {clock}")
    outputs = {name for name, direction in directions.items() if direction == "output"}
    if not outputs:
        raise FigureError(f"{path}: no output port listed")
    unreported = sorted(outputs - set(output_hold))
    if unreported:
        raise FigureError(f"{path}: no output hold slack for {len(unreported)} outputs, first {unreported[0]}")
    return arrivals, output_hold


def south_pins(lef_path, order_path):
    """South-edge pins of the abstract, west to east, against the pin-order file."""
    for path in (lef_path, order_path):
        if not path.is_file():
            raise FigureError(f"missing {path}")
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", lef_path.read_text(), re.S | re.M):
        shape = re.search(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if shape is None:
            if "USE POWER" in body or "USE GROUND" in body:
                continue
            raise FigureError(f"{lef_path}: pin {name} has no shape")
        layer, left, bottom, right, _ = shape.groups()
        if float(bottom) == 0:
            pins.append(((float(left) + float(right)) / 2, name, layer))
    pins.sort()
    order = [line.strip() for line in order_path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if [name for _, name, _ in pins] != order:
        raise FigureError(f"the south pins of {lef_path} are not in the order of {order_path}")
    return pins


def figure(figures, name):
    if name not in figures:
        raise FigureError(f"report.json has no figure {name}")
    return figures[name]


def main():
    parser = argparse.ArgumentParser(description="Print the integration figures of one sign-off run")
    parser.add_argument("run", help="sign-off output folder, with report.json and timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--lef", required=True, help="the macro's LEF abstract")
    parser.add_argument("--pin-order", required=True, help="the south-edge pin-order file")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    try:
        # Verdict and figures
        report_path = run / "report.json"
        if not report_path.is_file():
            raise FigureError(f"missing {report_path}")
        report = json.loads(report_path.read_text())
        figures = report.get("figures")
        if not figures:
            raise FigureError(f"{report_path} holds no figures")
        print(f"figures: run {run}, verdict {report.get('verdict')}", flush=True)

        # Clock latency from each clock pin to the registers, and skew, in func at every corner
        print("figures: clock latency at the macro's clock pins to the register clock pins, func, ps")
        print("figures:   clock    corner  earliest  mean  latest  skew")
        for corner in CORNERS:
            arrivals, _ = read_facts(run / "timing" / "func" / corner / "sta.tsv")
            for clock in CLOCKS:
                values = arrivals[clock]
                mean = sum(values) / len(values)
                recorded = figure(figures, f"clock_arrival_{clock}_func_{corner}_ns")
                if abs(recorded - mean) > 0.0005:
                    raise FigureError(f"mean arrival of {clock} at {corner}: {mean:.4f} ns from the sinks, "
                                      f"{recorded:.4f} ns in report.json")
                print(f"figures:   {clock:<8} {corner:<7} {1000 * min(values):8.1f}  {1000 * mean:4.1f}  "
                      f"{1000 * max(values):6.1f}  {1000 * (max(values) - min(values)):4.1f}")
        print(f"figures: sign-off clock skew {1000 * figure(figures, 'clock_skew_ns'):.1f} ps, "
              f"port register skew {1000 * figure(figures, 'port_skew_ns'):.1f} ps, "
              f"clock slew {figure(figures, 'clock_slew_ps'):.1f} ps")

        # Hold margin at the outputs, by interface, in each mode and corner
        print("figures: worst output hold slack by interface, ps")
        for mode in MODES:
            for corner in CORNERS:
                _, output_hold = read_facts(run / "timing" / mode / corner / "sta.tsv")
                cells = []
                for group, prefixes in OUTPUT_GROUPS:
                    slacks = [(slack, port) for port, (slack, _) in output_hold.items() if port.startswith(prefixes)]
                    if not slacks:
                        raise FigureError(f"no output of group {group} in {mode} {corner}")
                    cells.append(f"{group} {1000 * min(slacks)[0]:.1f}")
                print(f"figures:   {mode:<5} {corner}  " + ", ".join(cells))
        for mode in MODES:
            for corner in CORNERS:
                print(f"figures: {mode} {corner} worst hold {1000 * figure(figures, f'hold_slack_{mode}_{corner}_ns'):.1f} ps, "
                      f"setup {1000 * figure(figures, f'setup_slack_{mode}_{corner}_ns'):.1f} ps")

        # Static IR drop and the power that it was computed with
        rail_mv = figure(figures, "ir_drop_mv") / figure(figures, "ir_drop_pct") * 100
        ir_items = report["checks"]["ir"]["items"]
        drops = {item["name"]: item["text"].split(",")[0] for item in ir_items if item["name"].startswith("drop/")}
        if set(drops) != {"drop/VDD", "drop/VSS"}:
            raise FigureError(f"report.json ir items are {sorted(drops)}, not drop/VDD and drop/VSS")
        print(f"figures: IR drop on a {rail_mv:.0f} mV rail: " + ", ".join(f"{name[5:]} {text}" for name, text in sorted(drops.items())))
        power = figure(figures, "power_mw")
        parts = ("clock", "sequential", "combinational", "macro", "leakage")
        print(f"figures: power {power:.2f} mW (" + ", ".join(
            f"{part} {figure(figures, f'{part}_power_mw'):.2f}" for part in parts) + "), "
              f"current {power / rail_mv * 1000:.0f} mA")

        # South-edge pins in the stream switch's order
        pins = south_pins(Path(arguments.lef), Path(arguments.pin_order))
        steps = [east[0] - west[0] for west, east in zip(pins, pins[1:])]
        layers = sorted({layer for _, _, layer in pins})
        print(f"figures: {len(pins)} south pins in the pin-order file's order, {pins[0][1]} at x {pins[0][0]:.3f} um "
              f"to {pins[-1][1]} at x {pins[-1][0]:.3f} um, {min(steps):.3f} to {max(steps):.3f} um apart, "
              f"on {' and '.join(layers)}")
    except FigureError as error:
        print(f"figures: FAIL {error}")
        return 1
    except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
        print(f"figures: FAIL cannot read the run: {error!r}")
        return 1
    print("figures: PASS, every figure read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
