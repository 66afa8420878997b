#!/usr/bin/env python3
# Soft-bit path vectors from the reference model's slot plan

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import dmp_model as model  # noqa: E402

ORDERS = (2, 4, 6, 8)
WORD = 16


def carrier(rng, **fixed):
    """A random active carrier context; keyword arguments pin fields."""
    cfg = model.CarrierConfig(active=True)
    cfg.scheme_b = rng.random() < 0.4
    cfg.modulation = rng.randrange(4)
    cfg.prg_4rb = rng.random() < 0.4
    cfg.ptrs_k4 = rng.random() < 0.5
    cfg.first_prg = rng.randrange(256)
    cfg.num_prg = rng.randint(2, 40)
    size = 4 if cfg.prg_4rb else 2
    cfg.first_rbs = rng.randint(1, size)
    cfg.last_rbs = rng.randint(1, size)
    cfg.ptrs_symbols = rng.getrandbits(14)
    k = 4 if cfg.ptrs_k4 else 2
    cfg.ptrs_offset = (rng.randrange(k), rng.randrange(k))
    symbols = rng.sample(range(model.SYMBOLS), rng.randint(1, 3))
    cfg.data_res = tuple(rng.randint(4, 12) if s in symbols else 0 for s in range(model.SYMBOLS))
    for name, value in fixed.items():
        setattr(cfg, name, value)
    size = 4 if cfg.prg_4rb else 2
    cfg.first_rbs = min(cfg.first_rbs, size)
    cfg.last_rbs = min(cfg.last_rbs, size)
    k = 4 if cfg.ptrs_k4 else 2
    cfg.ptrs_offset = tuple(o % k for o in cfg.ptrs_offset)
    return cfg


def idle():
    return model.CarrierConfig(active=False)


def slot(rng, count=None, **fixed):
    """Four carrier contexts with at least one active."""
    active = rng.sample(range(4), count or rng.randint(1, 4))
    return [carrier(rng, **fixed) if c in active else idle() for c in range(4)]


def segments(rng):
    """Named groups of slots, each aimed at one feature of the soft-bit path."""
    groups = []

    # scheme A, TRP 0's PRGs ahead of TRP 1's in every window
    groups.append(("scheme A", [slot(rng, scheme_b=False) for _ in range(3)]))

    # scheme B, odd and even PRG counts
    groups.append(("scheme B", [slot(rng, scheme_b=True, num_prg=n) for n in (33, 18, 5)]))

    # words shared by three PRGs: 1-RB end PRGs of three REs and short middle PRGs
    short = []
    for _ in range(4):
        short.append(slot(rng, 2, modulation=rng.randrange(2), num_prg=rng.randint(2, 5),
                          prg_4rb=False, first_rbs=1, last_rbs=1, ptrs_symbols=0x3FFF,
                          data_res=tuple(4 if rng.random() < 0.6 else 0 for _ in range(14))))
    groups.append(("three-PRG words", [s for s in short if any(c.active and any(c.data_res) for c in s)]))

    # windows that own no word: a last window of one short PRG inside a word
    zero = []
    for n in (17, 18, 33, 17):
        zero.append(slot(rng, 1, modulation=0, num_prg=n, prg_4rb=False, last_rbs=1,
                         ptrs_symbols=0x3FFF, scheme_b=(n != 17),
                         data_res=tuple(rng.choice((0, 4)) for _ in range(13)) + (4,)))
    groups.append(("zero-word windows", zero))

    # back-to-back slots of one tiny codeword, so that word 0 comes back at once
    tiny = []
    for _ in range(8):
        data = [0] * 14
        data[rng.randrange(14)] = 4
        tiny.append([carrier(rng, num_prg=1, first_rbs=1, last_rbs=1, scheme_b=False,
                             modulation=rng.randrange(4), data_res=tuple(data))] + [idle()] * 3)
    groups.append(("tiny slots", tiny))

    # 64QAM and 256QAM with short PRGs: two words for one SRAM in a cycle
    dense = []
    for _ in range(4):
        dense.append(slot(rng, 2, modulation=rng.choice((2, 3)), scheme_b=False, prg_4rb=False,
                          num_prg=rng.randint(20, 48), ptrs_symbols=0x3FFF,
                          data_res=tuple(rng.choice((0, 4, 5, 6)) for _ in range(14))))
    groups.append(("dense", [s for s in dense if any(any(c.data_res) for c in s if c.active)]))

    # a long 256QAM run that wraps the ring several times
    groups.append(("ring wrap", [slot(rng, 4, modulation=3, num_prg=40) for _ in range(2)]))
    return groups


def fix(cfg):
    """Make a context legal: a carrier needs one data symbol."""
    if cfg.active and not any(cfg.data_res):
        data = list(cfg.data_res)
        data[0] = 4
        cfg.data_res = tuple(data)
    return cfg


def pack_meta(valid, carrier, occasion, position, modulation, final, window):
    # lane_meta_t: valid, zero, carrier, occasion, position, modulation, final_re, window
    value = valid
    value = (value << 1) | 0
    value = (value << 2) | carrier
    value = (value << 1) | occasion
    value = (value << 20) | position
    value = (value << 2) | modulation
    value = (value << 1) | final
    value = (value << 3) | window
    return value


def main():
    parser = argparse.ArgumentParser(description="Write soft-bit path vectors.")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.folder, exist_ok=True)

    beats, windows, words = [], [], []
    window_base = 0
    zero_windows = 0
    shared3 = 0
    carried = 0
    for name, slots in segments(rng):
        group_beats = len(beats)
        group_words = len(words)
        for carriers in slots:
            carriers = [fix(c) for c in carriers]
            plan = model.plan_slot(carriers)
            window_number = {id(w): window_base + n for n, w in enumerate(plan.windows)}

            # LLRs of every RE, and the beat that fills each position
            values = {key: [0] * total for key, total in plan.totals.items()}
            filled_by = {key: [0] * total for key, total in plan.totals.items()}
            prgs_of = {key: [None] * total for key, total in plan.totals.items()}
            windows_of = {key: [None] * total for key, total in plan.totals.items()}
            for planned in plan.beats:
                number = len(beats)
                lanes = []
                needed = 0
                for re in planned.res:
                    prg = re.prg
                    cfg = carriers[prg.carrier]
                    order = cfg.order
                    key = (prg.carrier, prg.occasion)
                    llrs = [rng.randrange(256) for _ in range(8)]
                    values[key][re.position:re.position + order] = llrs[:order]
                    filled_by[key][re.position:re.position + order] = [number] * order
                    prgs_of[key][re.position:re.position + order] = [id(prg)] * order
                    windows_of[key][re.position:re.position + order] = [prg.window] * order
                    final = int(re.position + order == plan.totals[key])
                    window = window_number[id(plan.windows[prg.window])]
                    needed = max(needed, window)
                    meta = pack_meta(1, prg.carrier, prg.occasion, re.position, cfg.modulation,
                                     final, window % 8)
                    llr = sum(v << (8 * b) for b, v in enumerate(llrs))
                    lanes.append((meta, llr))
                if len(lanes) == 1:
                    junk = pack_meta(0, rng.randrange(4), rng.randrange(2), rng.getrandbits(20),
                                     rng.randrange(4), rng.randrange(2), rng.randrange(8))
                    lanes.append((junk, rng.getrandbits(64)))
                beats.append((needed, lanes))

            # window descriptors and the words they own, in output order
            for n, window in enumerate(plan.windows):
                fields = {}
                for occasion in (0, 1):
                    if occasion in window.ranges:
                        start, end = window.ranges[occasion]
                        total = plan.totals[(window.carrier, occasion)]
                        final = int(end > start and end == total)
                        owned = window.owned[occasion]
                        fields[occasion] = (start // WORD, len(owned), final)
                        for k in owned:
                            key = (window.carrier, occasion)
                            data = 0
                            done = 0
                            for j in range(WORD):
                                position = WORD * k + j
                                if position < total:
                                    data |= values[key][position] << (8 * j)
                                    done = max(done, filled_by[key][position])
                                else:
                                    done = max(done, filled_by[key][total - 1])
                            last = int(k == (total - 1) // WORD)
                            positions = range(WORD * k, min(WORD * k + WORD, total))
                            if len({prgs_of[key][p] for p in positions}) >= 3:
                                shared3 += 1
                            if len({windows_of[key][p] for p in positions}) >= 2:
                                carried += 1
                            words.append((last, (window.carrier << 1) | occasion, data, done))
                    else:
                        fields[occasion] = (0, 0, 0)
                if fields[0][1] + fields[1][1] == 0:
                    zero_windows += 1
                # window_desc_t: carrier, final1, final0, words1, words0, first_word1, first_word0
                desc = window.carrier
                desc = (desc << 1) | fields[1][2]
                desc = (desc << 1) | fields[0][2]
                desc = (desc << 10) | fields[1][1]
                desc = (desc << 10) | fields[0][1]
                desc = (desc << 16) | fields[1][0]
                desc = (desc << 16) | fields[0][0]
                windows.append(desc)
            window_base += len(plan.windows)
        print(f"{name}: {len(beats) - group_beats} beats, {len(words) - group_words} words")

    with open(os.path.join(arguments.folder, "beats.txt"), "w") as handle:
        for needed, lanes in beats:
            handle.write(f"{needed:x} {lanes[0][0]:x} {lanes[0][1]:x} {lanes[1][0]:x} {lanes[1][1]:x}\n")
    with open(os.path.join(arguments.folder, "windows.txt"), "w") as handle:
        for desc in windows:
            handle.write(f"{desc:x}\n")
    with open(os.path.join(arguments.folder, "words.txt"), "w") as handle:
        for last, user, data, done in words:
            handle.write(f"{last:x} {user:x} {data:x} {done:x}\n")
    print(f"total: {len(beats)} beats, {len(windows)} windows ({zero_windows} without words), "
          f"{len(words)} words ({shared3} of three or more PRGs, {carried} carried between windows)")
    if shared3 == 0 or carried == 0 or zero_windows == 0:
        print("FAIL: the vectors miss words of three PRGs, carry words or windows without words")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
