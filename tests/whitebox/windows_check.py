#!/usr/bin/env python3
"""Judge a testbench log of the window probe."""

import argparse
import re
import sys

FIGURES = {
    "table": r"^WHITEBOX windows table: (\d+) windows accepted, (\d+) left, at most (\d+) of (\d+) slots held",
    "walker": r"^WHITEBOX windows walker: (\d+) cycles waiting only for a window that the table refused "
              r"\(slot held (\d+), ring short (\d+)\)",
    "landing": r"^WHITEBOX windows landing: (\d+) windows measured, at most (-?\d+) cycles",
    "ready": r"^WHITEBOX windows output: llr_tready low in (\d+) cycles",
    "verdict": r"^WHITEBOX windows verdict: .*: (PASS|FAIL)$",
}
QUEUE = r"^WHITEBOX windows queue: at most (\d+) of (\d+) windows"
NO_QUEUE = r"^WHITEBOX windows queue: none in this design"
RATE = r"^case (\w+): \d+ beats, (\d+) REs in (\d+) cycles .*, ([0-9.]+) REs a cycle, (\d+) words, (\d+) mismatches"


def main():
    parser = argparse.ArgumentParser(description="Judge a testbench log of the window probe.")
    parser.add_argument("log")
    parser.add_argument("name", help="run name for the summary line")
    parser.add_argument("--expect", choices=("PASS", "FAIL"), default="PASS",
                        help="the probe's verdict that this run must give")
    parser.add_argument("--cause", choices=("walker", "queue"),
                        help="with --expect FAIL, the figure that must have failed")
    parser.add_argument("--queue-bound", type=int, default=279)
    arguments = parser.parse_args()

    try:
        text = open(arguments.log).read()
    except OSError as error:
        print(f"FAIL  {arguments.name}: cannot read {arguments.log}: {error}")
        return 1

    # Read every figure, and fail on one that is missing
    found = {}
    missing = []
    for key, pattern in FIGURES.items():
        lines = re.findall(pattern, text, re.M)
        if len(lines) != 1:
            missing.append(key)
        else:
            found[key] = lines[0]
    queue = re.findall(QUEUE, text, re.M)
    has_queue = len(queue) == 1
    if not has_queue and len(re.findall(NO_QUEUE, text, re.M)) != 1:
        missing.append("queue")
    rates = re.findall(RATE, text, re.M)
    if len(rates) != 1:
        missing.append("case line")

    # Take the bench's own result
    bench_pass = re.search(r"^BENCH PASS$", text, re.M) is not None and "BENCH FAIL" not in text
    faults = re.findall(r"^(%Error.*|ERROR.*|watchdog:.*)$", text, re.M)
    bench_ended = re.search(r"^\d+ errors at [0-9.]+ ns, cycle \d+$", text, re.M) is not None

    if missing:
        print(f"FAIL  {arguments.name}: no {', '.join(missing)} in {arguments.log}")
        for line in faults[:3]:
            print(f"      {line}")
        return 1

    accepted, left, table_most, slots = (int(v) for v in found["table"])
    waits, held, short = (int(v) for v in found["walker"])
    measured, landing = (int(v) for v in found["landing"])
    ready_low = int(found["ready"])
    verdict = found["verdict"]
    case, res, cycles, rate, words, mismatches = rates[0]
    queue_text = f"{queue[0][0]} of {queue[0][1]}" if has_queue else "none"
    summary = (f"{arguments.name}: table {table_most} of {slots}, walker window waits {waits} (slot held {held}, "
               f"ring short {short}), queue {queue_text}, landing {landing} cycles, {rate} REs a cycle, "
               f"{accepted} windows, llr_tready low {ready_low}, bench {'PASS' if bench_pass else 'FAIL'}, "
               f"probe {verdict}")

    # Judge the run
    reasons = []
    if arguments.expect == "PASS":
        if not bench_pass:
            reasons.append("the bench did not pass")
        if verdict != "PASS":
            reasons.append("the probe failed")
        if accepted != left:
            reasons.append(f"{accepted - left} windows never left the table")
    else:
        if not bench_ended:
            reasons.append("the bench did not reach its end")
        if verdict != "FAIL":
            reasons.append("the probe passed a bad input")
        if arguments.cause == "walker" and not (waits > 0 and ready_low == 0):
            reasons.append("the walker never waited for a window with llr_tready high")
        if arguments.cause == "queue" and not (has_queue and int(queue[0][0]) > arguments.queue_bound):
            reasons.append(f"the queue did not pass {arguments.queue_bound} windows")
    print(f"{'FAIL' if reasons else 'PASS'}  {summary}")
    for reason in reasons:
        print(f"      {reason}, see {arguments.log}")
    for line in faults[:3] if reasons else []:
        print(f"      {line}")
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
