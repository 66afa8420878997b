#!/usr/bin/env python3
# Staging store and SRAM write queue occupancy over random slot plans, with the worst reader

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import softbit_vectors as vectors  # noqa: E402

model = vectors.model
WORD = 16
QUEUE_DEPTH = 4
STORE_ENTRIES = 32
CANDIDATES = 4


def slot_events(carriers, start, gap_rate, rng):
    """Completion cycle of each word in ring order, the slot's end and its peak of part words."""
    plan = model.plan_slot(carriers)
    cycle = start
    beat_cycle = []
    for _ in plan.beats:
        while rng.random() < gap_rate:
            cycle += 1
        beat_cycle.append(cycle)
        cycle += 1
    filled_by = {key: [0] * total for key, total in plan.totals.items()}
    prgs_of = {key: [None] * total for key, total in plan.totals.items()}
    for number, beat in enumerate(plan.beats):
        for re in beat.res:
            key = (re.prg.carrier, re.prg.occasion)
            order = carriers[re.prg.carrier].order
            filled_by[key][re.position:re.position + order] = [number] * order
            prgs_of[key][re.position:re.position + order] = [id(re.prg)] * order

    # words in ring order, each with the cycle of the beat that completes it
    words = []
    shared3 = 0
    for window in plan.windows:
        for occasion in (0, 1):
            if occasion not in window.owned:
                continue
            key = (window.carrier, occasion)
            total = plan.totals[key]
            for k in window.owned[occasion]:
                positions = range(WORD * k, min(WORD * k + WORD, total))
                words.append(beat_cycle[max(filled_by[key][p] for p in positions)])
                if len({prgs_of[key][p] for p in positions}) >= 3:
                    shared3 += 1

    # a word is a part word from its first beat until the beat before its last
    change = [0] * (len(plan.beats) + 1)
    for key, total in plan.totals.items():
        for k in range((total + WORD - 1) // WORD):
            beats = [filled_by[key][p] for p in range(WORD * k, min(WORD * k + WORD, total))]
            change[min(beats)] += 1
            change[max(beats)] -= 1
    part = 0
    peak = 0
    for delta in change:
        part += delta
        peak = max(peak, part)
    return words, cycle, peak, shared3


def worst_queue(arrivals, length):
    """Highest occupancy of one queue over every reader that takes the SRAM at most once in four cycles."""
    # state: cycles since the reader last took the SRAM (0 to 3, 3 meaning free to take it) -> occupancy
    states = {3: 0}
    peak = 0
    for cycle in range(length + 8):
        pushed = arrivals.get(cycle, 0)
        following = {}
        for since, occupancy in states.items():
            choices = [False, True] if since == 3 else [False]
            for blocked in choices:
                popped = 1 if occupancy > 0 and not blocked else 0
                after = occupancy - popped + pushed
                nxt = 0 if blocked else min(since + 1, 3)
                if after > following.get(nxt, -1):
                    following[nxt] = after
        states = following
        peak = max(peak, max(states.values()))
    return peak


def main():
    parser = argparse.ArgumentParser(description="Measure store and queue occupancy bounds.")
    parser.add_argument("--slots", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    store_peak = 0
    shared3 = 0
    completions = []
    cycle = 0
    for number in range(arguments.slots):
        count = rng.randint(1, 4)
        fixed = {}
        if number % 3 == 0:
            fixed = {"modulation": rng.choice((2, 3)), "prg_4rb": False, "ptrs_symbols": 0x3FFF,
                     "data_res": tuple(rng.choice((0, 4, 5)) for _ in range(14))}
        if number % 3 == 1:
            fixed = {"modulation": rng.randrange(2), "first_rbs": 1, "last_rbs": 1,
                     "num_prg": rng.randint(2, 20)}
        carriers = [vectors.fix(c) for c in vectors.slot(rng, count, **fixed)]
        gap_rate = 0.0 if number % 4 < 2 else 0.1
        words, cycle, peak, shared = slot_events(carriers, cycle, gap_rate, rng)
        completions += words
        shared3 += shared
        store_peak = max(store_peak, peak)

    # windows take the ring in order from address 0, so a word's ring address is its output index
    queue_peak = 0
    for sram in range(4):
        arrivals = {}
        for index, done in enumerate(completions):
            if index % 4 == sram:
                arrivals[done] = arrivals.get(done, 0) + 1
        queue_peak = max(queue_peak, worst_queue(arrivals, cycle))
        print(f"bounds: SRAM {sram} done, queue peak so far {queue_peak}")
    print(f"bounds: {arguments.slots} slots, {cycle} cycles, {len(completions)} words, "
          f"{shared3} words of three or more PRGs")
    print(f"bounds: store peak {store_peak} part words of {STORE_ENTRIES - 2 * CANDIDATES} usable entries")
    print(f"bounds: queue peak {queue_peak} words of {QUEUE_DEPTH} with the worst reader")
    ok = store_peak <= STORE_ENTRIES - 2 * CANDIDATES and queue_peak <= QUEUE_DEPTH
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
