#!/usr/bin/env python3
import argparse
import os
import re
import sys

TILES = 16
SOURCE_PORTS = [("exchange_out_valid", 1), ("exchange_out_tile", 4), ("exchange_out_index", 4),
                ("exchange_out_round", 8), ("exchange_out_flip", 1), ("exchange_grant", 1)]
SOURCE_SIGNALS = ["source_valid", "source_tile", "source_index", "source_round", "source_flip", "source_grant"]
INPUT_SIGNALS = ["input_valid", "input_index", "input_round", "input_flip"]
CLEAR_NET = r"\exchange_centre/clear_now"

# flops of the tile's exchange input register, most significant bit first.
# Synthesis may name the index flops after the wider signal that they feed.
INPUT_REGISTER = [["message_valid"]] \
    + [[f"message_index[{bit}]", f"message_component[{bit}]"] for bit in reversed(range(4))] \
    + [[f"message_round[{bit}]"] for bit in reversed(range(8))] \
    + [["message_flip"]]

token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
physical_pattern = re.compile(r"^\s*[\w$]+\s+\S+\s*\(\s*\)\s*;\s*$")
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def fail(message):
    print(f"workload: FAIL {message}")
    sys.exit(1)


def read_statements(path):
    """Lines of a netlist without its physical-only cells, and each statement's first line and text."""
    lines = []
    statements = []
    first = None
    text = []
    for line in open(path):
        if physical_pattern.match(line):
            continue
        lines.append(line)
        if first is None:
            first = len(lines) - 1
        text.append(line)
        if line.rstrip().endswith(";") or line.strip() == "endmodule":
            statements.append((first, len(lines) - 1, "".join(text)))
            first = None
            text = []
    return lines, statements


def connections(text):
    """Pin connections of one instance statement, as Verilog text."""
    tokens = token_pattern.findall(text)
    result = {}
    position = tokens.index("(") + 1
    while position < len(tokens) and tokens[position] == ".":
        pin = tokens[position + 1]
        if tokens[position + 2] != "(":
            raise ValueError(f"pin {pin} has no connection list")
        depth = 1
        position += 3
        expression = []
        while depth > 0:
            token = tokens[position]
            depth += {"(": 1, ")": -1}.get(token, 0)
            if depth > 0:
                expression.append(token)
            position += 1
        # an escaped name ends at white space
        result[pin] = " ".join(expression) + " "
        if tokens[position] == ",":
            position += 1
    return result


def header_end(lines, module):
    """Index of the line that closes the port list of the module."""
    for index, line in enumerate(lines):
        if re.match(rf"^\s*module\s+{module}\b", line):
            for end in range(index, len(lines)):
                if lines[end].rstrip().endswith(");"):
                    return index, end
    fail(f"no module {module}")


def tile_copy(path, out):
    lines, statements = read_statements(path)
    found = {}
    for first, last, text in statements:
        match = instance_pattern.match(text)
        if not match:
            continue
        name = match.group(2)
        base = name[1:] if name.startswith("\\") else name
        register = base.split("$")[0]
        if "$" in base and any(register in names for names in INPUT_REGISTER):
            pins = connections(text)
            outputs = [pin for pin in ("Q", "QN") if pin in pins]
            if len(outputs) != 1:
                fail(f"{path}: flop {name} of the input register has pins {sorted(pins)}, expected one of Q and QN")
            found.setdefault(register, []).append((name, match.group(1), outputs[0], pins[outputs[0]]))

    bits = []
    for names in INPUT_REGISTER:
        matches = [entry for name in names for entry in found.get(name, [])]
        if len(matches) != 1:
            fail(f"{path}: {len(matches)} flops for input register bit {' or '.join(names)}, expected one")
        name, cell, pin, net = matches[0]
        bits.append(f"~{net}" if pin == "QN" else net)
        print(f"workload: tile input register {names[0]}, flop {name} ({cell}), pin {pin}, net {net}")

    start, end = header_end(lines, "fec_tile")
    lines[start] = lines[start].replace("(", "(workload_input,\n    ", 1)
    lines[end] += f" output [{len(bits) - 1}:0] workload_input;\n"
    closing = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
    lines.insert(closing, f" assign workload_input = {{{', '.join(bits)}}};\n")
    open(out, "w").write("".join(lines))


def top_copy(path, out, include):
    lines, statements = read_statements(path)
    if not any(re.match(rf"^\s*wire\s+{re.escape(CLEAR_NET)}\s*;", line) for line in lines):
        fail(f"{path}: no wire {CLEAR_NET}")

    tiles = {}
    for first, last, text in statements:
        match = instance_pattern.match(text)
        if not match or match.group(1) != "fec_tile":
            continue
        index = re.fullmatch(r"\\tile\[(\d+)\]\.fec_tile", match.group(2))
        if not index:
            fail(f"{path}: fec_tile instance {match.group(2)} is not named after its tile")
        tile = int(index.group(1))
        pins = connections(text)
        missing = [port for port, width in SOURCE_PORTS if port not in pins]
        if missing:
            fail(f"{path}: {match.group(2)} leaves {', '.join(missing)} unconnected")
        tiles[tile] = [pins[port] for port, width in SOURCE_PORTS]
        if not lines[last].rstrip().endswith(");"):
            fail(f"{path}: cannot extend the connections of {match.group(2)}")
        lines[last] = lines[last].rstrip()[:-2] + f",\n    .workload_input(workload_input_{tile}));\n"
    if sorted(tiles) != list(range(TILES)):
        fail(f"{path}: fec_tile instances {sorted(tiles)}, expected tiles 0 to {TILES - 1}")

    width = sum(width for port, width in SOURCE_PORTS)
    declarations = []
    assigns = []
    for tile, expressions in sorted(tiles.items()):
        declarations.append(f" wire [{width - 1}:0] workload_source_{tile};\n")
        declarations.append(f" wire [13:0] workload_input_{tile};\n")
        assigns.append(f" assign workload_source_{tile} = {{{', '.join(expressions)}}};\n")
    declarations.append(" wire workload_clear;\n")
    assigns.append(f" assign workload_clear = {CLEAR_NET} ;\n")
    start, end = header_end(lines, "baddeck_fec")
    lines[end] += "".join(declarations)
    closing = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
    lines[closing:closing] = assigns
    open(out, "w").write("".join(lines))

    with open(include, "w") as stream:
        for tile in range(TILES):
            sources = ", ".join(f"{name}[{tile}]" for name in SOURCE_SIGNALS)
            inputs = ", ".join(f"{name}[{tile}]" for name in INPUT_SIGNALS)
            stream.write(f"assign {{{sources}}} = bench.dut.workload_source_{tile};\n")
            stream.write(f"assign {{{inputs}}} = bench.dut.workload_input_{tile};\n")
        stream.write("assign clear = bench.dut.workload_clear;\n")
    print(f"workload: top netlist, {len(tiles)} fec_tile instances observed at their exchange ports")


def rtl_include(include):
    with open(include, "w") as stream:
        stream.write("for (genvar t = 0; t < TILES; t++) begin : probe\n")
        for signal, port in zip(SOURCE_SIGNALS, [port for port, width in SOURCE_PORTS]):
            stream.write(f"  assign {signal}[t] = bench.dut.tile[t].fec_tile.{port};\n")
        for signal, register in zip(INPUT_SIGNALS, ["message_valid", "message_index", "message_round", "message_flip"]):
            stream.write(f"  assign {signal}[t] = bench.dut.tile[t].fec_tile.{register};\n")
        stream.write("end\n")
        stream.write("assign clear = bench.dut.exchange_centre.clear_now;\n")


parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["rtl", "netlist"])
parser.add_argument("--out", required=True)
parser.add_argument("--tile")
parser.add_argument("--top")
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
include = os.path.join(args.out, "probes.svh")
if args.mode == "rtl":
    rtl_include(include)
else:
    for path in (args.tile, args.top):
        if not path or not os.path.isfile(path):
            fail(f"no netlist {path}")
    tile_copy(args.tile, os.path.join(args.out, "fec_tile.v"))
    top_copy(args.top, os.path.join(args.out, "baddeck_fec.v"), include)
