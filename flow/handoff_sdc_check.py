#!/usr/bin/env python3
"""Hoorn-DMP hand-off SDC check"""

import argparse
import os
import re
import sys

# Port groups of flow/port_slacks.tcl and the sides that each one has
GROUPS = {
    "re": ("input", "output"),
    "wgt": ("input", "output"),
    "cpe": ("input", "output"),
    "llr": ("input", "output"),
    "reg": ("input", "output"),
    "scan": ("input", "output"),
    "reset": ("input",),
}
CLOCKS = ("clk", "cfg_clk")
GROUP_CLOCKS = {"reg": ("cfg_clk",), "reset": ("clk", "cfg_clk")}
SLACK = re.compile(r"^(\w+) (\w+) (\w+) ((?:input|output)_(?:setup|hold)) (-?\d+\.\d+|none)$")
REFERENCE = re.compile(r"^(\w+) (\w+) reference (\w+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+)$")
END = re.compile(r"^end (\d+)$")


def read_reports(paths, errors):
    """Slacks by (mode, corner, group, side), and reference pins with their early and late clock arrival by
    (mode, corner, clock)"""
    slacks = {}
    references = {}
    for path in paths:
        if not os.path.isfile(path):
            errors.append(f"missing report {path}")
            continue
        lines = open(path).read().splitlines()
        end = END.match(lines[-1]) if lines else None
        if not end or int(end.group(1)) != len(lines) - 1:
            errors.append(f"{path} does not end with the count of its lines")
        for number, line in enumerate(lines, 1):
            if number == len(lines) and end:
                continue
            slack = SLACK.match(line)
            reference = REFERENCE.match(line)
            if slack:
                key = slack.groups()[:4]
                if key in slacks:
                    errors.append(f"{path}:{number} repeats {' '.join(key)}")
                slacks[key] = slack.group(5)
            elif reference:
                pin, early, late = reference.groups()[3:]
                references.setdefault(reference.groups()[:3], []).append((pin, float(early), float(late)))
            else:
                errors.append(f"{path}:{number} unparsed line: {line!r}")
    return slacks, references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--rounding", type=float, default=0.005, help="ps")
    parser.add_argument("--joint", nargs="+", required=True,
                        help="reports with the project's constraints, every corner in one session")
    parser.add_argument("--project", nargs="+", required=True,
                        help="reports with the project's constraints, one corner a session")
    parser.add_argument("--handoff", nargs="+", required=True,
                        help="reports with the hand-off SDC, one corner a session")
    parser.add_argument("--handoff-joint", nargs="+", required=True,
                        help="reports with the hand-off SDC, every corner in one session")
    args = parser.parse_args()
    modes = args.modes.split()
    corners = args.corners.split()

    errors = []
    joint, joint_pins = read_reports(args.joint, errors)
    project, project_pins = read_reports(args.project, errors)
    handoff, handoff_pins = read_reports(args.handoff, errors)
    handoff_joint, handoff_joint_pins = read_reports(args.handoff_joint, errors)

    # Name the reference pin of each clock. The hand-off file must name the pin that the helper chose with every
    # corner loaded, one pin for all corners. With one corner a session the helper may choose another, and the
    # slacks may then move by as much as the two pins' clock arrivals differ.
    bound = {}
    for mode in modes:
        for clock in CLOCKS:
            for corner in corners:
                key = (mode, corner, clock)
                for side, pins in (("joint", joint_pins), ("project", project_pins), ("hand-off", handoff_pins),
                                   ("hand-off joint", handoff_joint_pins)):
                    if len(pins.get(key, [])) != 1:
                        errors.append(f"{side} {mode} {corner} has {len(pins.get(key, []))} reference pins for {clock}")
                if not all(len(pins.get(key, [])) == 1
                           for pins in (joint_pins, project_pins, handoff_pins, handoff_joint_pins)):
                    continue
                (pin, early, late), = handoff_pins[key]
                (own, own_early, own_late), = project_pins[key]
                (helper, helper_early, helper_late), = joint_pins[key]
                (joint_pin, joint_early, joint_late), = handoff_joint_pins[key]
                if helper != pin or joint_pin != pin:
                    errors.append(f"hand-off {mode} {corner} names {pin} for {clock} alone and {joint_pin} with every "
                                  f"corner, the helper {helper}")
                elif max(abs(joint_early - helper_early), abs(joint_late - helper_late)) > args.rounding:
                    errors.append(f"hand-off {mode} {corner} {clock} arrival at {pin} {joint_early:.3f}:{joint_late:.3f} ps "
                                  f"with every corner, the helper's {helper_early:.3f}:{helper_late:.3f} ps")
                bound[key] = max(abs(own_early - early), abs(own_late - late))
                print(f"handoff-sdc: {mode:5} {corner:6} {clock:7} hand-off {pin} {early:.3f}:{late:.3f} ps, "
                      f"one corner {'the same' if own == pin else own} {own_early:.3f}:{own_late:.3f} ps")

    # Compare every group and side of each mode and corner: the hand-off file with every corner in one session
    # against the project's joint session to rounding, and the hand-off file one corner a session against the
    # project's one-corner session to the gap between the reference pins' arrivals
    expected = [(mode, corner, group, f"{direction}_{check}")
                for mode in modes for corner in corners
                for group, directions in GROUPS.items() for direction in directions for check in ("setup", "hold")]
    print(f"handoff-sdc: {'':4} {'mode':5} {'corner':6} {'group':5} {'side':12} {'hand-off':>10} {'joint':>10} "
          f"{'one corner':>10} {'bound':>6}")
    compared = 0
    failed = 0
    for key in expected:
        values = [table.get(key) for table in (handoff, handoff_joint, joint, project)]
        if None in values:
            missing = [name for name, value in zip(("hand-off", "hand-off joint", "joint", "project"), values)
                       if value is None]
            errors.append(f"no slack for {' '.join(key)} in the {', '.join(missing)} reports")
            continue
        limits = [bound.get((key[0], key[1], clock)) for clock in GROUP_CLOCKS.get(key[2], ("clk",))]
        if None in limits:
            errors.append(f"no reference pin bound for {' '.join(key)}")
            continue
        limit = max(limits) + args.rounding
        if "none" in values:
            same = len(set(values)) == 1
            gaps = ["", ""]
        else:
            right, right_joint, left, own = (float(value) for value in values)
            same = abs(left - right_joint) <= args.rounding and abs(own - right) <= limit
            gaps = [f"{right_joint - left:+.3f}", f"{right - own:+.3f}"]
            compared += 1
        failed += not same
        print(f"handoff-sdc: {'PASS' if same else 'FAIL'} {key[0]:5} {key[1]:6} {key[2]:5} {key[3]:12} "
              f"{values[0]:>10} {gaps[0]:>10} {gaps[1]:>10} {limit:6.3f}")
    for key in sorted(set(handoff) | set(handoff_joint) | set(joint) | set(project)):
        if key not in expected:
            errors.append(f"unexpected slack for {' '.join(key)}")

    for error in errors:
        print(f"handoff-sdc: FAIL {error}")
    if errors or failed or not compared:
        print(f"handoff-sdc-check: FAIL, {failed} slacks differ, {len(errors)} other faults")
        return 1
    print(f"handoff-sdc-check: PASS, {compared} port slacks of the hand-off SDC equal the project's within "
          f"{args.rounding} ps with every corner in one session, and sign-off's one corner a session within the gap "
          f"between the reference pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
