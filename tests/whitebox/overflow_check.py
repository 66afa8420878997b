#!/usr/bin/env python3
"""Judge a testbench log of a soft-bit overflow run."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import overflow_words  # noqa: E402

# the store's and the queue's own overflow assertions are expected here, every other one is a fault
EXPECTED_ASSERTIONS = ("staging store overflow", "completion queue overflow",
                       "pieces of a word with lost LLRs freed at its window end",
                       "open word with lost LLRs completed at its window end",
                       "completed without all its words")


def judge(log_path, run, overflow_case, next_case, words=True, reset=False, same_keys=False,
          cases=overflow_words.CASES):
    try:
        text = open(log_path).read()
    except OSError as error:
        print(f"WHITEBOX overflow {run}: cannot read {log_path}: {error}: FAIL")
        return False
    verdicts = []

    def verdict(what, passed):
        print(f"WHITEBOX overflow {run}: {what}: {'PASS' if passed else 'FAIL'}")
        verdicts.append(passed)

    # find the words each case expects and what came out
    loaded = {m.group(1): int(m.group(2))
              for m in re.finditer(r"^case (\w+): \d+ slots, .*?, (\d+) words, status", text, re.M)}
    done = {m.group(1): (int(m.group(2)), int(m.group(3)))
            for m in re.finditer(r"^case (\w+): \d+ beats, .*?, (\d+) words, (\d+) mismatches", text, re.M)}
    # a case that a core reset of the resets test cuts stops without a hang
    hang = re.search(r"watchdog|stalled for" if reset else r"watchdog|stalled for|stopped at beat", text)
    if hang:
        print(f"WHITEBOX overflow {run}: hang seen: {hang.group(0)}")

    # the overflow case: every word out, STATUS[7] and a carrier's error bit set
    if overflow_case not in loaded or overflow_case not in done:
        verdict(f"case {overflow_case} did not complete (no hang allowed)", False)
    else:
        words, mismatches = done[overflow_case]
        verdict(f"case {overflow_case}: {words} of {loaded[overflow_case]} words out, {mismatches} differ, "
                f"re_tready and llr_tlast kept going", words == loaded[overflow_case] and not hang)
    # the probe's view: overflow cycles, every STATUS value, the words with llr_tlast
    seen = 0
    for m in re.finditer(r"^WHITEBOX probe: STATUS ([0-9a-f]{2})", text, re.M):
        seen |= int(m.group(1), 16)
    summary = re.search(r"^WHITEBOX probe: (\d+) overflow cycles, .*; (\d+) words with llr_tlast", text, re.M)
    if not summary:
        verdict("no probe summary in the log", False)
    else:
        print(f"WHITEBOX overflow {run}: {summary.group(1)} overflow cycles, {summary.group(2)} words with llr_tlast")
        verdict("the store or queue overflowed", int(summary.group(1)) > 0)
    verdict(f"STATUS bits seen {seen:02x}, overflow bit 7 set", bool(seen & 0x80))
    verdict(f"STATUS bits seen {seen:02x}, carrier error bits {seen & 0xF:04b}", bool(seen & 0xF))

    # the next case: bit-exact, and its STATUS as the model expects
    if next_case not in done:
        verdict(f"next case {next_case} did not complete", False)
    else:
        words, mismatches = done[next_case]
        clean = words == loaded.get(next_case, -1) and mismatches == 0
        verdict(f"next case {next_case}: {words} words, {mismatches} mismatches against the model", clean)
        ok_status = re.search(rf"^case {next_case}: final STATUS [0-9a-f]{{8}} as expected", text, re.M)
        verdict(f"next case {next_case}: final STATUS as the model expects", bool(ok_status))

    # no other assertion may fire
    others = [line for line in re.findall(r"%Error.*", text)
              if not any(name in line for name in EXPECTED_ASSERTIONS)]
    for line in others[:5]:
        print(f"  {line}")
    verdict(f"other assertion messages: {len(others)}", not others)

    # every word against the overflow table
    if words:
        verdicts.append(overflow_words.judge(log_path, run, cases, reset, same_keys))
    else:
        print(f"WHITEBOX overflow {run}: words not judged one by one, the RTL has no trace signals")

    passed = bool(verdicts) and all(verdicts)
    print(f"WHITEBOX overflow {run}: {'PASS' if passed else 'FAIL'}")
    return passed


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("run")
    parser.add_argument("overflow_case")
    parser.add_argument("next_case")
    parser.add_argument("--no-words", action="store_true", help="judge the counts and STATUS only")
    parser.add_argument("--reset", action="store_true", help="expect a core reset inside a slot with losses")
    parser.add_argument("--same-keys", action="store_true", help="expect a next slot with the same word keys")
    parser.add_argument("--cases", default=overflow_words.CASES, help="folder of the expected words")
    args = parser.parse_args()
    sys.exit(0 if judge(args.log, args.run, args.overflow_case, args.next_case, not args.no_words, args.reset,
                        args.same_keys, args.cases) else 1)
