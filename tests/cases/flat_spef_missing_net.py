#!/usr/bin/env python3
# A copy of the flat SPEF whose first coupling capacitor points at a net that
# the design does not have, which the flat timing check must refuse.
import argparse
import sys

MISSING = "flat_missing_net"
SECTIONS = ("*NAME_MAP", "*PORTS", "*D_NET", "*CONN", "*CAP", "*RES", "*END")

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

section = None
edited = None
with open(args.spef) as source, open(args.out, "w") as out:
    for number, line in enumerate(source, 1):
        fields = line.split()
        if fields and fields[0] in SECTIONS:
            section = fields[0]
        elif section == "*NAME_MAP" and len(fields) == 2 and fields[1] == MISSING:
            sys.exit(f"{args.spef} already names {MISSING}")
        elif edited is None and section == "*CAP" and len(fields) == 4 and fields[0].isdigit():
            line = " ".join([fields[0], fields[1], f"{MISSING}:1", fields[3]]) + "\n"
            edited = (number, " ".join(fields), line.strip())
        out.write(line)

if edited is None:
    sys.exit(f"{args.spef} has no coupling capacitor")
print(f"flat_spef_missing_net: line {edited[0]}, '{edited[1]}' now '{edited[2]}'")
