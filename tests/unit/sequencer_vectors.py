#!/usr/bin/env python3
# Sequencer test vectors from the reference model's slot plan

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import dmp_model as model  # noqa: E402


def carrier(**fields):
    cfg = model.CarrierConfig(active=True, **fields)
    cfg.check()
    return cfg


def symbols(default, **changes):
    values = [default] * model.SYMBOLS
    for name, value in changes.items():
        values[int(name[1:])] = value
    return tuple(values)


def directed():
    """Slots that cover the planner's corner cases, as (carriers, LLR count offsets)."""
    idle = model.CarrierConfig()
    slots = []

    # 66 RBs in 4-RB PRGs (last PRG of 2 RBs), a DMRS symbol with 4 data REs per RB,
    # 33 PRGs in scheme B, and an odd first PRG in a carrier that ends a symbol early
    slots.append(([
        carrier(modulation=1, prg_4rb=True, num_prg=17, first_rbs=4, last_rbs=2,
                ptrs_k4=True, ptrs_symbols=0x1248, ptrs_offset=(1, 3),
                data_res=symbols(12, s0=0, s1=0, s2=4), weight_base=(10, 200)),
        carrier(scheme_b=True, modulation=0, num_prg=33, first_rbs=2, last_rbs=2,
                ptrs_symbols=0x3FF8, ptrs_offset=(0, 1), data_res=symbols(12, s2=6),
                weight_base=(250, 3)),
        idle,
        carrier(modulation=3, num_prg=5, first_rbs=1, last_rbs=1, ptrs_k4=True,
                ptrs_symbols=0x0020, ptrs_offset=(2, 0), data_res=symbols(12, s13=0),
                first_prg=254),
    ], {}))

    # scheme B with K = 4 per-TRP offsets, and a carrier of one 1-RB PRG whose
    # windows hold three REs each
    slots.append(([
        carrier(scheme_b=True, modulation=2, prg_4rb=True, num_prg=17, first_rbs=4,
                last_rbs=2, ptrs_k4=True, ptrs_symbols=0x2AA8, ptrs_offset=(0, 2),
                data_res=symbols(12, s2=4, s11=4), weight_base=(100, 120), first_prg=3),
        idle,
        carrier(modulation=1, num_prg=1, first_rbs=1, last_rbs=1, ptrs_symbols=0x3FFF,
                data_res=symbols(4), weight_base=(7, 9)),
        idle,
    ], {}))

    # an allocation that starts on an odd RB with PT-RS at K = 4, a short scheme B
    # carrier, and one LLR count off by one
    slots.append(([
        idle,
        carrier(modulation=0, num_prg=33, first_rbs=1, last_rbs=1, ptrs_k4=True,
                ptrs_symbols=0x0110, ptrs_offset=(1, 3), data_res=symbols(12, s0=0)),
        idle,
        carrier(scheme_b=True, modulation=3, num_prg=2, first_rbs=2, last_rbs=2,
                data_res=symbols(8), weight_base=(60, 61)),
    ], {(3, 1): 1}))

    # windows of one short PRG back to back, three or four REs each
    slots.append(([
        carrier(modulation=3, num_prg=1, first_rbs=1, last_rbs=1, ptrs_symbols=0x3FFF,
                data_res=symbols(4)),
        carrier(modulation=0, num_prg=1, first_rbs=1, last_rbs=1, data_res=symbols(4)),
        carrier(scheme_b=True, modulation=2, num_prg=2, first_rbs=1, last_rbs=1,
                ptrs_symbols=0x3FFF, data_res=symbols(4), weight_base=(30, 40)),
        carrier(modulation=1, num_prg=17, first_rbs=1, last_rbs=1, data_res=symbols(4),
                ptrs_k4=True, ptrs_symbols=0x0F0F, ptrs_offset=(3, 1)),
    ], {}))

    # the shortest full windows, 2-RB PRGs of seven REs, each followed by a window of one PRG
    slots.append(([
        carrier(modulation=0, num_prg=17, first_rbs=2, last_rbs=2, ptrs_symbols=0x3FFF,
                data_res=symbols(4)),
        carrier(scheme_b=True, modulation=1, num_prg=17, first_rbs=1, last_rbs=1,
                ptrs_symbols=0x3FFF, ptrs_offset=(1, 0), data_res=symbols(4)),
        model.CarrierConfig(),
        model.CarrierConfig(),
    ], {}))
    return slots


def random_slot(rng):
    carriers = []
    for c in range(model.CARRIERS):
        if rng.random() < 0.35 and c != 0:
            carriers.append(model.CarrierConfig())
            continue
        prg_4rb = rng.random() < 0.5
        size = 4 if prg_4rb else 2
        scheme_b = rng.random() < 0.5
        k4 = rng.random() < 0.5
        data = [rng.choice((0, 4, 6, 8, 9, 10, 12, 12, 12)) for _ in range(model.SYMBOLS)]
        if not any(data):
            data[rng.randrange(model.SYMBOLS)] = 12
        carriers.append(carrier(
            scheme_b=scheme_b, modulation=rng.randrange(4), prg_4rb=prg_4rb,
            ptrs_k4=k4, first_prg=rng.randrange(256),
            num_prg=rng.randint(2 if scheme_b else 1, 40),
            first_rbs=rng.randint(1, size), last_rbs=rng.randint(1, size),
            ptrs_symbols=rng.getrandbits(14),
            ptrs_offset=(rng.randrange(4 if k4 else 2), rng.randrange(4 if k4 else 2)),
            data_res=tuple(data), weight_base=(rng.randrange(256), rng.randrange(256))))
    return carriers, {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=16)
    parser.add_argument("--random-slots", type=int, default=3)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    half = args.depth // 2

    slots = directed() + [random_slot(rng) for _ in range(args.random_slots)]
    lines = []
    prgs = []
    beats = []
    windows = 0
    mismatches = 0
    for number, (carriers, offsets) in enumerate(slots):
        plan = model.plan_slot(carriers)

        # LLR counts as planned, some off on purpose
        for (c, occasion), total in plan.totals.items():
            counts = list(carriers[c].llr_count)
            counts[occasion] = (total + offsets.get((c, occasion), 0)) % (1 << 20)
            carriers[c].llr_count = tuple(counts)
        mismatches += int(bool(offsets))
        registers = [value for cfg in carriers for value in cfg.registers()]
        lines.append("S " + " ".join(f"{value:x}" for value in [number % 2] + registers))
        print(f"slot {number}: {len(plan.prgs)} PRGs, {len(plan.windows)} windows, "
              f"{len(plan.beats)} beats")

        # descriptors
        for window in plan.windows:
            fields = [window.carrier]
            for occasion in (0, 1):
                if occasion in window.ranges:
                    start, end = window.ranges[occasion]
                    total = plan.totals[(window.carrier, occasion)]
                    owned = window.owned[occasion]
                    fields += [owned.start, len(owned), int(end == total and end > start)]
                else:
                    fields += [0, 0, 0]
            lines.append("W " + " ".join(f"{value:x}" for value in fields))

        # jobs and PRGs in arrival order
        first = len(prgs)
        for prg in plan.prgs:
            lines.append(f"J {prg.trp:x} {prg.weight_address:x} {int(prg.new_phase):x} "
                         f"{prg.carrier:x} {prg.symbol:x}")
            prgs.append(prg)
        finals = {}
        for re in plan.res:
            key = (re.prg.carrier, re.prg.occasion)
            if key not in finals or re.position > finals[key].position:
                finals[key] = re
        index = {id(prg): first + n for n, prg in enumerate(plan.prgs)}
        for beat in plan.beats:
            beats.append((beat, [(re, index[id(re.prg)], re is finals[(re.prg.carrier,
                                                                        re.prg.occasion)],
                                  (windows + re.prg.window) % 8) for re in beat.res],
                          carriers, beat is plan.beats[-1]))
        windows += len(plan.windows)

    # entries of each PRG, ring of half the register file per TRP
    entries = []
    counts = [0, 0]
    for prg in prgs:
        entries.append(prg.trp * half + counts[prg.trp] % half)
        counts[prg.trp] += 1

    # expected beats, each lane following its own previous RE's PRG
    previous = [0, 0]
    for beat, res, carriers, slot_last in beats:
        fields = [int(beat.last), int(slot_last)]
        for lane in (0, 1):
            if lane < len(res):
                re, prg, final, window = res[lane]
                follow = entries[previous[lane] + 1] if previous[lane] + 1 < len(prgs) else 0x3F
                fields += [1, re.tag, re.position, re.prg.occasion, int(final), window,
                           carriers[re.prg.carrier].modulation, entries[previous[lane]], follow,
                           int(prg != previous[lane])]
                previous[lane] = prg
            else:
                fields += [0] * 10
        lines.append("B " + " ".join(f"{value:x}" for value in fields))
    lines.append(f"M {mismatches:x} {len(slots):x} {counts[0]:x} {counts[1]:x}")
    lines.append("E")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(slots)} slots, {len(beats)} beats, {len(prgs)} PRGs written to {args.output}")


if __name__ == "__main__":
    main()
