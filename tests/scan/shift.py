#!/usr/bin/env python3
import argparse
import json
import sys

import numpy

MARKER = [int(bit) for bit in format(0xB4C3E1F5, "032b")]
MARGIN = 64


def bit_columns(path, chains):
    """One row a cycle, one column a chain, from a file of hex words."""
    rows = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        try:
            word = int(text, 16)
        except ValueError:
            print(f"scan: FAIL {path} line {number} is not a hex word: {text!r}")
            sys.exit(1)
        rows.append([(word >> chain) & 1 for chain in range(chains)])
    return numpy.array(rows, dtype=numpy.uint8).reshape(-1, chains)


def pattern(args):
    summary = json.load(open(args.chains))
    chains = len(summary["chains"])
    longest = max(chain["length"] for chain in summary["chains"])

    # marker and random bits that pass through the longest chain twice,
    # then zeros until the last of them has left it
    generator = numpy.random.default_rng(args.seed)
    length = len(MARKER) + 2 * longest
    bits = numpy.zeros((length + longest + MARGIN, chains), dtype=numpy.uint8)
    for chain in range(chains):
        bits[:len(MARKER), chain] = MARKER
        bits[len(MARKER):length, chain] = generator.integers(0, 2, 2 * longest)
    with open(args.stimulus, "w") as stream:
        for row in bits:
            stream.write(f"{sum(int(bit) << chain for chain, bit in enumerate(row)):x}\n")
    summary["pattern"] = length
    summary["cycles"] = len(bits)
    summary["seed"] = args.seed
    json.dump(summary, open(args.chains, "w"), indent=1)
    print(f"scan: {summary['design']}, pattern of {length} bits a chain, {len(bits)} shift cycles, seed {args.seed}")


def check(args):
    summary = json.load(open(args.chains))
    chains = len(summary["chains"])
    length = summary["pattern"]
    stimulus = bit_columns(args.stimulus, chains)
    response = bit_columns(args.response, chains)
    if len(response) != len(stimulus):
        print(f"scan: FAIL {len(response)} cycles of scan_out for {len(stimulus)} shifted in")
        sys.exit(1)

    failures = 0
    for expected in summary["chains"]:
        chain = expected["chain"]
        sent = stimulus[:length, chain]
        received = response[:, chain]

        # every delay at which the whole pattern comes out, true or inverted
        found = []
        for delay in range(len(received) - length + 1):
            window = received[delay:delay + length]
            if numpy.array_equal(window, sent):
                found.append((delay, 0))
            elif numpy.array_equal(window, 1 - sent):
                found.append((delay, 1))

        polarity = "inverted" if expected["inverted"] else "true"
        label = f"{summary['design']} chain {chain}, {expected['length']} flops in the netlist"
        if len(found) != 1:
            delay = expected["length"]
            window = received[delay:delay + length] ^ expected["inverted"]
            wrong = int(numpy.count_nonzero(window != sent[:len(window)]))
            where = "at no delay" if not found else f"at {len(found)} delays"
            print(f"scan: FAIL {label}, the {length} bit pattern comes out intact {where}, "
                  f"{wrong} bits differ at a delay of {delay}")
            failures += 1
            continue
        delay, inverted = found[0]
        seen = "inverted" if inverted else "true"
        if delay != expected["length"] or inverted != expected["inverted"]:
            print(f"scan: FAIL {label} ({polarity}), {delay} seen at scan_out ({seen})")
            failures += 1
            continue
        print(f"scan: {label}, {delay} seen at scan_out, {length} bits intact, {seen} as expected")

    if failures:
        print(f"scan: FAIL {failures} of {chains} chains of {summary['design']} do not shift")
        sys.exit(1)
    print(f"scan: pass, {chains} chains of {summary['design']} shift")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
making = commands.add_parser("pattern")
making.add_argument("--chains", required=True)
making.add_argument("--stimulus", required=True)
making.add_argument("--seed", type=int, default=1)
checking = commands.add_parser("check")
checking.add_argument("--chains", required=True)
checking.add_argument("--stimulus", required=True)
checking.add_argument("--response", required=True)
args = parser.parse_args()
{"pattern": pattern, "check": check}[args.command](args)
