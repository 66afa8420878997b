#!/usr/bin/env python3
# Staging store trace replay against the cycle model

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "unit"))
import softbit_bounds as bounds  # noqa: E402


def parse(line):
    fields = line.split()
    cycle = int(fields[0])
    used = [int(v) for v in fields[1:4]]
    queue = int(fields[4])
    read = int(fields[5])
    fragments = []
    for text in fields[6:10]:
        if text == "-":
            fragments.append(None)
            continue
        carrier, occasion, word, mask, address = text.split(":")
        fragments.append(bounds.Fragment(0, int(carrier), int(occasion), int(word), int(mask, 16), 0,
                                         address=int(address)))
    return cycle, used, queue, None if read < 0 else read, fragments


def main():
    parser = argparse.ArgumentParser(description="Replay a store trace of the RTL through the cycle model.")
    parser.add_argument("trace")
    arguments = parser.parse_args()

    store = bounds.Store()
    lines = 0
    mismatches = 0
    peaks = {"store": 0, "bank": [0, 0, 0], "queue": 0}
    with open(arguments.trace) as handle:
        for line in handle:
            cycle, used, queue, read, fragments = parse(line)
            model_used = [sum(1 for e in range(b * bounds.BANK_ENTRIES, (b + 1) * bounds.BANK_ENTRIES)
                              if store.entries[e]) for b in range(bounds.BANKS)]
            model_queue = len(store.completions)
            if model_used != used or model_queue != queue:
                mismatches += 1
                if mismatches <= 5:
                    print(f"replay: cycle {cycle}: RTL banks {used} queue {queue}, model banks {model_used} "
                          f"queue {model_queue}")
            peaks["store"] = max(peaks["store"], sum(used))
            peaks["queue"] = max(peaks["queue"], queue)
            peaks["bank"] = [max(p, u) for p, u in zip(peaks["bank"], used)]
            store.step(fragments, read)
            lines += 1
            if lines % 20000 == 0:
                print(f"replay: {lines} cycles, {mismatches} mismatches")

    print(f"replay: {lines} cycles, {mismatches} cycles where the model differs from the RTL")
    print(f"replay: RTL peaks: store {peaks['store']}, banks {peaks['bank']}, queue {peaks['queue']}")
    print(f"replay: model peaks: store {store.peak_entries}, banks {store.peak_banks}, "
          f"queue {store.peak_completions}")
    ok = lines > 0 and mismatches == 0
    print("REPLAY PASS" if ok else "REPLAY FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
