#!/usr/bin/env python3
import argparse
import re
import sys

# figure, bar and limit, with no bar for a figure that is only reported
BARS = [
    ("throughput_gbps", "min", 106.25),
    ("latency_cycles", "max", 280),
    ("latency_spread_cycles", "max", 0),
    ("exchange_uncontended_max_cycles", "max", 3),
    ("exchange_uncontended_spread_cycles", None, None),
    ("exchange_uncontended_messages", "min", None),
    ("exchange_contended_messages", None, None),
    ("exchange_contended_min_cycles", None, None),
    ("exchange_contended_max_cycles", None, None),
    ("exchange_contended_mean_cycles", None, None),
    ("exchange_contended_spread_cycles", None, None),
    ("exchange_wait_max_cycles", None, None),
    ("exchange_granted_max_cycles", "max", 3),
    ("exchange_messages", None, None),
    ("exchange_delivered", None, None),
    ("exchange_dropped", None, None),
    ("exchange_errors", "max", 0),
]

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--minimum", type=int, required=True)
parser.add_argument("--run", action="append", default=[])
args = parser.parse_args()

failures = []
figures = {}
histogram = []
bench_pass = False
try:
    lines = open(args.log).read().splitlines()
except OSError as error:
    print(f"workload: FAIL cannot read {args.log}: {error}")
    sys.exit(1)

for line in lines:
    if line.startswith("FIGURE "):
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)", line)
        if not match:
            failures.append(f"unparsed figure line: {line}")
        elif match.group(1) in figures:
            failures.append(f"figure {match.group(1)} printed twice")
        else:
            figures[match.group(1)] = float(match.group(2))
    elif line.startswith("HISTOGRAM "):
        match = re.fullmatch(r"HISTOGRAM (\d+\+?) (\d+) (\d+)", line)
        if not match:
            failures.append(f"unparsed histogram line: {line}")
        else:
            histogram.append(match.groups())
    elif line.startswith("BENCH PASS"):
        bench_pass = True
    elif line.startswith("BENCH FAIL"):
        failures.append(f"the testbench failed: {line[len('BENCH FAIL '):]}")
    elif line.startswith("exchange error: "):
        failures.append(line)
if not bench_pass:
    failures.append("the testbench did not print BENCH PASS")

rows = []
for name, bar, limit in BARS:
    if name == "exchange_uncontended_messages":
        limit = args.minimum
    value = figures.get(name)
    if value is None:
        failures.append(f"no figure {name} in {args.log}")
        rows.append((name, "missing", bar or "", "" if limit is None else limit, "FAIL"))
        continue
    verdict = ""
    if bar == "min":
        verdict = "pass" if value >= limit else "FAIL"
    elif bar == "max":
        verdict = "pass" if value <= limit else "FAIL"
    if verdict == "FAIL":
        failures.append(f"{name} is {value:g}, the bar is {bar} {limit:g}")
    rows.append((name, f"{value:g}", bar or "", "" if limit is None else f"{limit:g}", verdict))

table = [f"{'figure':<36} {'value':>10} {'bar':>4} {'limit':>8}  verdict"]
table += [f"{name:<36} {value:>10} {bar:>4} {limit:>8}  {verdict}" for name, value, bar, limit, verdict in rows]
table += ["", "exchange latency (cycles)  uncontended  contended"]
table += [f"{cycles:>25}  {first:>11}  {waited:>9}" for cycles, first, waited in histogram]

with open(args.out, "w") as stream:
    for run in args.run:
        stream.write(f"{run}\n")
    stream.write("\n" + "\n".join(table) + "\n\n")
    stream.write("\n".join(f"FAIL {failure}" for failure in failures) or "PASS")
    stream.write("\n")

print("\n".join(table))
if failures:
    for failure in failures[:20]:
        print(f"workload: FAIL {failure}")
    sys.exit(1)
print("workload: PASS every figure meets its bar")
