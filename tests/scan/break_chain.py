#!/usr/bin/env python3
# Broken scan chain netlist

import argparse
import re
import sys


def read_order(path):
    chains = {}
    chain = None
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            chain = int(words[1])
            chains[chain] = []
        elif len(words) == 2 and chain is not None:
            chains[chain].append(tuple(words))
        elif words:
            sys.exit(f"break: cannot parse '{line.rstrip()}' in {path}")
    return chains


def instance_span(text, name):
    match = re.search(r"^\s*\S+\s+" + re.escape(name) + r"\s+\(", text, re.M)
    if not match:
        sys.exit(f"break: instance {name} not found")
    end = text.index(";", match.end())
    return match.start(), end


def si_span(text, name):
    start, end = instance_span(text, name)
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
    if not pin:
        sys.exit(f"break: {name} has no SI pin")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain broken")
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain order written by the tracer")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=["tie", "swap"], required=True)
    parser.add_argument("--chain", type=int, required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    flops = [name for kind, name in read_order(arguments.order)[arguments.chain] if kind == "flop"]
    middle = len(flops) // 2

    # Tie one SI pin low, or swap the SI nets of two neighbouring flops, which takes the first into a loop of
    # its own and shortens the chain by one
    if arguments.mode == "tie":
        start, end = si_span(text, flops[middle])
        print(f"break: chain {arguments.chain}, SI of flop {middle} ({flops[middle]}) tied low, was {text[start:end].strip()}")
        text = text[:start] + "1'b0" + text[end:]
    else:
        first, second = flops[middle], flops[middle + 1]
        first_span = si_span(text, first)
        second_span = si_span(text, second)
        first_net = text[first_span[0]:first_span[1]]
        second_net = text[second_span[0]:second_span[1]]
        print(f"break: chain {arguments.chain}, SI of flops {middle} and {middle + 1} swapped ({first}, {second})")
        for (start, end), net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
            text = text[:start] + net + text[end:]

    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
