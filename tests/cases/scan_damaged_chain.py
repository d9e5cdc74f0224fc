#!/usr/bin/env python3
# A copy of a final netlist with one scan flop damaged, which the scan shift
# check must refuse. "bypass" feeds the flop's successor from the flop's own
# scan input and ties that input low, so the chain is one flop short and
# the flop is on no chain.
# "enable" ties the flop's SE low, so it captures D instead of shifting.
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--damage", choices=("bypass", "enable"), required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
flop_pattern = re.compile(r"^ (SDF\w+) (\S+) +\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\((.*?)\)(?:,|$)", re.S)

flops = []
for match in flop_pattern.finditer(text):
    pins = dict(pin_pattern.findall(match.group(3)))
    flops.append((match, pins))
by_scan_input = {pins["SI"].strip(): (match, pins) for match, pins in flops}
outputs = {pins["QN"].strip() for _, pins in flops}

# a flop in mid chain, between two other flops
middle = [(match, pins) for match, pins in flops if pins["SI"].strip() in outputs and pins["QN"].strip() in by_scan_input]
victim, victim_pins = middle[len(middle) // 2]

edits = []
if args.damage == "bypass":
    successor, _ = by_scan_input[victim_pins["QN"].strip()]
    edits.append((successor.group(0), f".SI({victim_pins['QN']})", f".SI({victim_pins['SI']})"))
    edits.append((victim.group(0), f".SI({victim_pins['SI']})", ".SI(1'b0)"))
else:
    edits.append((victim.group(0), f".SE({victim_pins['SE']})", ".SE(1'b0)"))
for block, old, new in edits:
    edited = block.replace(old, new)
    if edited == block or text.count(block) != 1:
        raise SystemExit(f"scan_damaged_chain: could not edit {victim.group(2)}")
    text = text.replace(block, edited)

with open(args.out, "w") as stream:
    stream.write(text)
print(f"scan_damaged_chain: {args.damage} at {victim.group(2)}")
