#!/usr/bin/env python3
# Lane test vectors from the reference model

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import dmp_model as model  # noqa: E402

ORDERS = (2, 4, 6, 8)


def expected_llrs(w0, w1, scale, x0, x1, modulation, zero):
    if zero:
        return 0
    y = model.combine(w0, w1, x0, x1)
    values = model.demap(y, scale, ORDERS[modulation])
    packed = 0
    for index, value in enumerate(values):
        packed |= (value & 0xFF) << (8 * index)
    return packed


def vector(rng, w0, w1, scale, x0, x1, modulation, zero=False):
    """One RE: the entry that it uses goes to the port that use_next selects."""
    entry = model.pack_weight(w0, w1, scale)
    other = rng.getrandbits(64)
    use_next = rng.getrandbits(1)
    current, following = (other, entry) if use_next else (entry, other)
    meta = {
        "zero": int(zero),
        "carrier": rng.getrandbits(2),
        "occasion": rng.getrandbits(1),
        "position": rng.getrandbits(20),
        "modulation": modulation,
        "final": rng.getrandbits(1),
        "window": rng.getrandbits(3),
    }
    llr = expected_llrs(w0, w1, scale, x0, x1, modulation, zero)
    return (meta, model.pack_re(x0, x1), use_next, current, following, llr)


def directed(rng):
    cases = []
    # the specification's example: 256 times 1024 gives y = 256
    for modulation in range(4):
        cases.append(vector(rng, (1024, 0), (0, 0), 4096, (256, 0), (0, 0), modulation))
        cases.append(vector(rng, (0, 1024), (0, 0), 4096, (0, 0), (0, 0), modulation))
        cases.append(vector(rng, (0, 0), (1024, 0), 4096, (0, 0), (0, 256), modulation))
    # ties of the rounding to 12 bits: acc of +512 and -512
    for modulation in range(4):
        cases.append(vector(rng, (2, 0), (0, 0), 32768, (256, 0), (0, 0), modulation))
        cases.append(vector(rng, (-2, 0), (0, 0), 32768, (256, 0), (0, 0), modulation))
        cases.append(vector(rng, (0, 2), (0, 0), 32768, (256, 0), (0, 0), modulation))
    # ties of the LLR rounding: z = 4*y*g of +2^17 and -2^17
    for modulation in range(4):
        for sign in (1, -1):
            cases.append(vector(rng, (sign * 1024, 0), (0, 0), 32768, (1, 0), (0, 0), modulation))
    # saturation of y, both signs, on I and Q
    for modulation in range(4):
        for scale in (1, 300, 65535):
            cases.append(vector(rng, (2047, -2048), (2047, -2048), scale, (511, -512), (511, -512),
                                modulation))
            cases.append(vector(rng, (-2048, 2047), (-2048, 2047), scale, (511, -512),
                                (511, -512), modulation))
            cases.append(vector(rng, (2047, 2047), (2047, 2047), scale, (511, 511), (511, 511),
                                modulation))
            cases.append(vector(rng, (-2048, -2048), (-2048, -2048), scale, (-512, 511),
                                (-512, 511), modulation))
    # saturation of the LLRs at the largest scale
    for modulation in range(4):
        for value in (2047, -2048, 1200, -700, 90, -3, 0):
            cases.append(vector(rng, (2047, 0), (0, 0), 65535, (value // 4, 0), (0, 0), modulation))
    # zero REs
    for modulation in range(4):
        cases.append(vector(rng, (2047, 0), (2047, 0), 65535, (511, 0), (511, 0), modulation,
                            zero=True))
    return cases


def random_vectors(rng, count):
    cases = []
    for number in range(count):
        modulation = rng.randrange(4)
        w = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(2)]
        x = [(rng.randrange(-512, 512), rng.randrange(-512, 512)) for _ in range(2)]
        # every tenth RE has strong aligned antennas, which saturates y on I or Q
        if number % 10 == 0:
            w = [tuple(rng.randrange(1000, 2048) * rng.choice((1, -1)) for _ in range(2))] * 2
            x = [tuple(rng.randrange(250, 512) * rng.choice((1, -1)) for _ in range(2))] * 2
        # mostly scales that keep the LLRs in range, some at full range
        scale = rng.choice((rng.randrange(1 << 16), rng.randrange(1 << 12), rng.randrange(1 << 10)))
        cases.append(vector(rng, w[0], w[1], scale, x[0], x[1], modulation,
                            zero=rng.random() < 0.05))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = directed(rng) + random_vectors(rng, args.count)
    with open(args.output, "w") as out:
        for meta, samples, use_next, current, following, llr in cases:
            out.write(f"{meta['zero']:x} {meta['carrier']:x} {meta['occasion']:x} "
                      f"{meta['position']:05x} {meta['modulation']:x} {meta['final']:x} "
                      f"{meta['window']:x} {samples:010x} {use_next:x} {current:016x} "
                      f"{following:016x} {llr:016x}\n")
    print(f"lane vectors: {len(cases)} REs written to {args.output}")


if __name__ == "__main__":
    main()
