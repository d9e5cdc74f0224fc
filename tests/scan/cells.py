#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

THRESHOLDS = ("R", "L", "SL")

# the edge-triggered primitive of the kit, with a nonblocking update
STORAGE = """`timescale 1ns/10ps
module asap7_flop_storage (output reg q, input clk, input d);
  always @(posedge clk) q <= d;
endmodule
"""

module_pattern = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
declaration_pattern = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
gate_pattern = re.compile(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.M)
storage_pattern = re.compile(r"^(\s*)altos_dff \((\w+), notifier, (\w+), (\w+), xcr_0\);", re.M)
check_pattern = re.compile(r"^\s*altos_dff_err \(xcr_0, \w+, \w+\);\n", re.M)


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
if len(sources) != 5:
    fail(f"expected the five RVT model files under {args.kit}, found {len(sources)}")

models = []
pins = {}
for source in sources:
    text = open(source).read()
    last = 0
    for match in module_pattern.finditer(text):
        models.append(text[last:match.start()])
        base, body = match.group(1), match.group(3)

        # Verilator updates a sequential table primitive at once, so a flop on
        # a later branch of the zero-delay clock tree would take its
        # neighbour's new state. The storage is swapped for a nonblocking flop,
        # and the X check that only feeds that primitive goes with it.
        if "altos_dff (" in body:
            body, count = storage_pattern.subn(r"\1asap7_flop_storage storage (\2, \3, \4);", body)
            body, checks = check_pattern.subn("", body)
            if count != 1 or checks != 1:
                fail(f"{base}: expected one flop primitive and its check, found {count} and {checks}")

        directions = {}
        for kind, names in declaration_pattern.findall(body):
            for name in names.split(","):
                directions[name.strip()] = kind
        gates = gate_pattern.findall(body)
        inputs = [name for name, kind in directions.items() if kind == "input"]
        outputs = [name for name, kind in directions.items() if kind == "output"]
        repeater = None
        if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 \
                and gates[0][1:] == (outputs[0], inputs[0]):
            repeater = "invert" if gates[0][0] == "not" else "buffer"

        for threshold in THRESHOLDS:
            name = f"{base}_ASAP7_75t_{threshold}"
            models.append(f"module {name} ({match.group(2)});{body}endmodule\n")
            pins[name] = {"directions": directions, "repeater": repeater}
        last = match.end()
    models.append(text[last:])

os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "asap7sc7p5t.v"), "w") as stream:
    stream.write(STORAGE + "".join(models))
with open(os.path.join(args.out, "pins.json"), "w") as stream:
    json.dump(pins, stream, indent=1, sort_keys=True)
print(f"scan: {len(pins) // len(THRESHOLDS)} cell models in {len(THRESHOLDS)} thresholds")
