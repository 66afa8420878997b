#!/usr/bin/env python3
# Rotator test vectors from the reference model

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import dmp_model as model  # noqa: E402

REGION = 128

# weight words and phases at the corners of the rotation's rounding and saturation
SPECIAL_WEIGHTS = [
    ((-2048, -2048), (-2048, 2047)),
    ((2047, 2047), (2047, -2048)),
    ((1, -1), (3, -3)),
    ((0, 1), (0, -3)),
    ((-2048, 0), (0, -2048)),
    ((1023, -1024), (5, -5)),
]
SPECIAL_PHASES = [
    (-2048, 2047),
    (2047, 2047),
    (-2048, -2048),
    (1024, 0),
    (0, 1024),
    (2047, -2048),
    (1024, 1024),
    (-1024, -1024),
]


def random_weight(rng):
    w = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(2)]
    return model.pack_weight(w[0], w[1], rng.randrange(1 << 16))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--units", type=int, default=120)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    lines = []

    # weights: stage 1 fills the lower region, stage 2 the upper one while stage 1 jobs run
    weights = [[0] * 256, [0] * 256]
    for stage, base in ((1, 0), (2, REGION)):
        loads = []
        for trp in range(2):
            for offset in range(REGION):
                address = base + offset
                if offset < len(SPECIAL_WEIGHTS):
                    w0, w1 = SPECIAL_WEIGHTS[offset]
                    word = model.pack_weight(w0, w1, rng.randrange(1 << 16))
                else:
                    word = random_weight(rng)
                weights[trp][address] = word
                loads.append((trp, address, word))
        rng.shuffle(loads)
        for trp, address, word in loads:
            lines.append(f"W {stage} {trp} {address:02x} {word:016x}")

    # units of (carrier, symbol) per TRP in arrival order, each with its phase input
    errors = 0
    for trp in range(2):
        symbol, carrier = 0, 0
        for unit in range(args.units):
            stage = 1 if unit < args.units // 2 else 2
            if unit < len(SPECIAL_PHASES):
                cos, sin = SPECIAL_PHASES[unit]
            else:
                cos, sin = rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)
            phase = model.pack_phase(cos, sin)
            # some inputs name the wrong carrier or symbol, and are used anyway
            tag_carrier, tag_symbol = carrier, symbol
            if rng.random() < 0.05:
                tag_symbol = (symbol + 1) % 14
                errors += 1
            lines.append(f"P {unit} {trp} {tag_carrier} {tag_symbol:x} {phase:06x}")
            count = rng.choice((1, 1, 2, 3, 8, 8, 12, 20))
            for index in range(count):
                base = 0 if stage == 1 else REGION
                if unit < len(SPECIAL_PHASES) and index < len(SPECIAL_WEIGHTS):
                    address = base + index
                else:
                    address = base + rng.randrange(REGION)
                word = weights[trp][address]
                w0, w1, scale = model.unpack_weight(word)
                rotated = model.pack_weight(model.rotate(w0, (cos, sin)),
                                            model.rotate(w1, (cos, sin)), scale)
                lines.append(f"J {stage} {trp} {address:02x} {int(index == 0)} {carrier} "
                             f"{symbol:x} {rotated:016x}")
            carrier = (carrier + 1) % 4
            if carrier == 0:
                symbol = (symbol + 1) % 14
    lines.append(f"E {errors}")

    # phase inputs of the two TRPs interleave in arrival order
    phases = sorted((line for line in lines if line.startswith("P")),
                    key=lambda line: (int(line.split()[1]), int(line.split()[2])))
    others = [line for line in lines if not line.startswith("P")]
    with open(args.output, "w") as out:
        for line in others + phases:
            out.write(line + "\n")
    print(f"rotator vectors: {len(lines)} lines, {errors} phase errors, written to {args.output}")


if __name__ == "__main__":
    main()
