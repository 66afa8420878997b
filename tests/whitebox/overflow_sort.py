#!/usr/bin/env python3
"""Sort the words of an overflow run by the rows of the overflow table."""

import re
import sys


def main(log_path, *case_dirs):
    expected = []
    for case in case_dirs:
        expected += [int(line, 16) for line in open(f"{case}/expected.hex") if line.strip()]
    text = open(log_path).read()
    words = [(int(m.group(1), 16), int(m.group(2), 16), int(m.group(3), 16))
             for m in re.finditer(r"^TRACE word: (\w+) (\w+) (\w+)", text, re.M)]
    reads = [int(m.group(1)) for m in re.finditer(r"^TRACE read: (\d+)", text, re.M)]
    print(f"classify: {len(words)} words, {len(reads)} reads, {len(expected)} expected")
    last_at = {}
    counts = {"exact": 0, "zeroed": 0, "stale": 0, "never written": 0, "other": 0, "tag": 0}
    for index, (last, user, data) in enumerate(words):
        address = reads[index] if index < len(reads) else -1
        if index >= len(expected):
            print(f"classify: extra word {index}")
            counts["other"] += 1
            continue
        want = expected[index]
        want_data = want & ((1 << 128) - 1)
        want_user = (want >> 128) & 7
        want_last = (want >> 132) & 1
        kind = "exact"
        if (last, user) != (want_last, want_user):
            kind = "tag"
        elif data != want_data:
            zeroed = all(((data >> (8 * j)) & 255) in (0, (want_data >> (8 * j)) & 255) for j in range(16))
            if zeroed:
                kind = "zeroed"
            elif address in last_at and last_at[address] == data:
                kind = "stale"
            elif address not in last_at:
                kind = "never written"
            else:
                kind = "other"
            if kind in ("other", "never written") or "-v" in sys.argv:
                print(f"classify: word {index} at ring address {address}: {kind}\n  expected {want_data:032x}\n"
                      f"  got      {data:032x}\n  last read there {last_at.get(address, -1):032x}")
        counts[kind] += 1
        last_at[address] = data
    print("classify: " + ", ".join(f"{k} {v}" for k, v in counts.items()))


if __name__ == "__main__":
    main(sys.argv[1], *[a for a in sys.argv[2:] if a != "-v"])
