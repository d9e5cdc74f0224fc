"""Compare the top's Liberty arcs at the stream and APB ports with flat timing
of the same ports, as written by flow/port_arcs.tcl."""

import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = {"SS": "slow", "FF": "fast"}
GROUPS = [
    ("s_axis_tdata", r"s_axis_tdata\["),
    ("s_axis_tuser", r"s_axis_tuser\["),
    ("s_axis_tvalid, tlast", r"s_axis_t(valid|last)$"),
    ("m_axis_tdata", r"m_axis_tdata\["),
    ("m_axis_tvalid, tlast", r"m_axis_t(valid|last)$"),
    ("APB inputs", r"(psel|penable|pwrite|paddr|pwdata)"),
    ("APB outputs", r"(prdata|pready|pslverr)"),
]


def fail(message):
    sys.exit(f"port_arcs: {message}")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def load_of(port):
    return 5.0 if port.startswith("m_axis_") else 10.0


def interpolate(loads, values, load):
    if len(values) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    low, high = loads[index - 1], loads[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def read_liberty(path):
    """{port: {check: ps}}, setup and hold as the worse of rise and fall, and
    the clock-to-output at the port's load."""
    arcs = defaultdict(dict)
    port = kind = table = None
    index = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if found := re.match(r'pin\("?([^")]+)"?\)\s*\{', line):
            port = found[1]
        elif found := re.match(r"timing_type\s*:\s*(\w+)", line):
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}.get(found[1])
        elif found := re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", line):
            table = found[1]
            index = []
        elif line.startswith("index_1") and table:
            index = numbers(line[len("index_1"):])
        elif line.startswith("values") and table and kind and port:
            values = numbers(line[len("values"):])
            if kind == "output":
                value = interpolate(index, values, load_of(port))
            elif len(values) == 1:
                value = values[0]
            else:
                fail(f"{path}: {port} has a {kind} table, not a scalar")
            arcs[port][kind] = max(arcs[port].get(kind, value), value)
            table = None
        elif line.startswith("timing()"):
            kind = None
    if not arcs:
        fail(f"{path} has no arcs")
    return arcs


def read_flat(path):
    if not path.is_file():
        fail(f"missing {path}")
    flat = defaultdict(dict)
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "port\tcheck\tps":
        fail(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"unparsed line of {path}: {line}")
        flat[fields[0]][fields[1]] = float(fields[2])
    return flat


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True, help="folder of the top's Liberty views")
    parser.add_argument("--flat", type=Path, required=True, help="folder of flat_SS.tsv and flat_FF.tsv")
    parser.add_argument("--design", default="baddeck_fec")
    arguments = parser.parse_args()

    rows = []
    for corner, role in CORNERS.items():
        liberty = read_liberty(arguments.views / f"{arguments.design}_{role}.lib")
        flat = read_flat(arguments.flat / f"flat_{corner}.tsv")
        for label, pattern in GROUPS:
            ports = sorted(port for port in flat if re.match(pattern, port))
            if not ports:
                fail(f"no port of {label} in the flat figures at {corner}")
            checks = ("setup", "hold") if "setup" in flat[ports[0]] else ("max", "min")
            for check in checks:
                arc = "output" if check in ("max", "min") else check
                missing = [port for port in ports if arc not in liberty.get(port, {})]
                if missing:
                    fail(f"the {role} view has no {arc} arc at {missing[0]}")
                pick = min if check == "min" else max
                model = pick(liberty[port][arc] for port in ports)
                measured = pick(flat[port][check] for port in ports)
                differences = [liberty[port][arc] - flat[port][check] for port in ports]
                rows.append((label, check, corner, len(ports), model, measured, min(differences), max(differences)))

    print(f"{'ports':<22} {'check':<6} {'corner':<6} {'count':>5} {'Liberty':>9} {'flat':>9} {'Liberty - flat':>18}")
    for label, check, corner, count, model, measured, low, high in rows:
        print(f"{label:<22} {check:<6} {corner:<6} {count:>5} {model:9.1f} {measured:9.1f} {low:8.1f} to {high:6.1f}")
    print()
    print("setup and hold: worst constraint at an input, ps from the clock edge at the clk or pclk pin")
    print("max and min: latest and earliest clock-to-output against the view's one arc, 5 fF on m_axis and 10 fF elsewhere")


if __name__ == "__main__":
    main()
