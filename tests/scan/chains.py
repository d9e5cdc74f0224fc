#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[\[\]():,.{}=;]|\S")
name_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
physical_pattern = re.compile(r"^\s*[\w$]+\s+\S+\s*\(\s*\)\s*;\s*$")

# bench connections of the ports that are not tied to zero
CLOCKS = ("clk", "pclk")
TIES = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "presetn": "1'b1", "reset": "1'b0"}

failures = []


def fail(message):
    failures.append(message)
    print(f"scan: FAIL {message}")


def stop():
    print(f"scan: {len(failures)} failures, the chains are not simulated")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []


def statements(path, stripped):
    """Statements of a netlist as token lists, with the physical-only cells left out."""
    pending = []
    for line in open(path):
        if physical_pattern.match(line):
            continue
        if stripped:
            stripped.write(line)
        tokens = token_pattern.findall(line)
        for token in tokens:
            pending.append(token)
            if token == ";" or token == "endmodule":
                yield pending
                pending = []
    if pending:
        yield pending


def bits(module, tokens, position):
    """Net bits of one expression, MSB first, and the position after it."""
    token = tokens[position]
    if token == "{":
        result = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = bits(module, tokens, position)
            result += part
        return result, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        width, value = token.split("'")
        radix = {"b": 2, "d": 10, "h": 16}[value[0].lower()]
        number = int(value[1:].replace("_", ""), radix)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    if not name_pattern.fullmatch(token):
        raise ValueError(f"unexpected {token!r}")
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{token}[{high}]"], position + 3
    if token in module.widths and module.widths[token]:
        high, low = module.widths[token]
        step = -1 if high >= low else 1
        return [f"{token}[{index}]" for index in range(high, low + step, step)], position
    return [token], position


def parse(path, stripped=None):
    modules = {}
    module = None
    for tokens in statements(path, stripped):
        try:
            module = parse_statement(tokens, modules, module)
        except (ValueError, IndexError, KeyError) as error:
            fail(f"{path}: cannot parse '{' '.join(tokens[:8])} ...' ({error})")
            stop()
    return modules


def parse_statement(tokens, modules, module):
    """The module that follows one statement of a netlist."""
    head = tokens[0]
    if head == "module":
        module = Module(tokens[1])
        modules[module.name] = module
        module.ports = [token for token in tokens[2:] if token not in {"(", ")", ",", ";"}]
    elif head == "endmodule":
        module = None
    elif module is None:
        raise ValueError("outside a module")
    elif head in ("input", "output", "inout", "wire"):
        width = None
        names = tokens[1:-1]
        if names[0] == "[":
            width = (int(names[1]), int(names[3]))
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            if not name_pattern.fullmatch(name):
                raise ValueError(f"unexpected {name!r}")
            module.widths[name] = width
            if head != "wire":
                module.directions[name] = head
    elif head == "assign":
        target, position = bits(module, tokens, 1)
        if tokens[position] != "=":
            raise ValueError("not an assignment")
        source, position = bits(module, tokens, position + 1)
        if tokens[position:] != [";"] or len(target) != len(source):
            raise ValueError("not a plain assignment")
        module.assigns += list(zip(target, source))
    else:
        cell, name = tokens[0], tokens[1]
        pins = {}
        position = 3
        while tokens[position] == ".":
            pin = tokens[position + 1]
            nets, position = bits(module, tokens, position + 3)
            pins[pin] = nets
            position += 1
            if tokens[position] == ",":
                position += 1
        if tokens[2] != "(" or tokens[position:] != [")", ";"]:
            raise ValueError("not an instance")
        module.instances[name] = (cell, pins)
    return module


class Netlist:
    """Connections of one module, by net bit."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.loads = {}
        self.outputs = {}
        for name, (cell, pins) in module.instances.items():
            if cell in cells:
                directions = cells[cell]["directions"]
                for pin, nets in pins.items():
                    if not nets:
                        continue
                    if pin not in directions:
                        fail(f"{module.name}: {name} ({cell}) has no pin {pin}")
                        continue
                    self.connect(name, pin, nets[0], directions[pin])
            elif cell in blocks:
                block = blocks[cell].module
                for pin, nets in pins.items():
                    width = block.widths.get(pin)
                    if width is None:
                        names = [pin]
                    else:
                        high, low = width
                        step = -1 if high >= low else 1
                        names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                    if len(names) != len(nets):
                        fail(f"{module.name}: {name} connects {len(nets)} bits to {pin} of {len(names)}")
                        continue
                    for bit, net in zip(names, nets):
                        self.connect(name, bit, net, block.directions.get(pin))
            elif cell.startswith("fakeram"):
                continue
            else:
                fail(f"{module.name}: {name} is a {cell}, which has no model")
        for index, (target, source) in enumerate(module.assigns):
            self.loads.setdefault(source, []).append((f"assign {index}", "A"))
            self.outputs.setdefault(f"assign {index}", {})["Y"] = target

    def connect(self, instance, pin, net, direction):
        if direction == "output":
            self.outputs.setdefault(instance, {})[pin] = net
        else:
            self.loads.setdefault(net, []).append((instance, pin))

    def kind(self, instance):
        if instance.startswith("assign "):
            return "buffer"
        cell = self.module.instances[instance][0]
        if cell in self.cells:
            if cell.startswith("SDF"):
                return "scan"
            return self.cells[cell]["repeater"]
        if cell in self.blocks:
            return "block"
        return None

    def successors(self, net):
        """Chain elements that a net reaches through buffers and inverters, with their polarity."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match and self.module.directions.get("scan_out") == "output":
                found.append(("port", int(match.group(1)), inverted))
            for instance, pin in self.loads.get(net, []):
                kind = self.kind(instance)
                if kind in ("buffer", "invert"):
                    output = next(iter(self.outputs.get(instance, {}).values()), None)
                    if output is not None:
                        pending.append((output, inverted ^ (kind == "invert")))
                elif kind == "scan" and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif kind == "block":
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        found.append(("segment", (instance, int(match.group(1))), inverted))
        return found

    def trace(self, chain):
        """Length, polarity and contents of one chain, from scan_in to scan_out."""
        net = f"scan_in[{chain}]"
        length = 0
        inverted = 0
        flops = []
        segments = []
        visited = set()
        while True:
            found = self.successors(net)
            if len(found) != 1:
                where = "ends" if not found else f"forks into {len(found)}"
                fail(f"{self.module.name} chain {chain} {where} at net {net} after {length} flops")
                return None
            kind, element, polarity = found[0]
            inverted ^= polarity
            if kind == "port":
                if element != chain:
                    fail(f"{self.module.name} chain {chain} ends on scan_out[{element}]")
                    return None
                if length == 0:
                    fail(f"{self.module.name} chain {chain} holds no scan flop")
                    return None
                return {"chain": chain, "length": length, "inverted": inverted,
                        "flops": flops, "segments": segments}
            if element in visited:
                fail(f"{self.module.name} chain {chain} loops back to {element}")
                return None
            visited.add(element)
            if kind == "flop":
                cell = self.module.instances[element][0]
                outputs = self.outputs.get(element, {})
                if "QN" in outputs:
                    inverted ^= 1
                    net = outputs["QN"]
                elif "Q" in outputs:
                    net = outputs["Q"]
                else:
                    fail(f"{self.module.name} chain {chain} stops at {element} ({cell}), whose output is open")
                    return None
                length += 1
                flops.append(element)
            else:
                instance, segment = element
                cell = self.module.instances[instance][0]
                inner = self.blocks[cell].chains.get(segment)
                net = self.outputs.get(instance, {}).get(f"scan_out[{segment}]")
                if inner is None or net is None:
                    fail(f"{self.module.name} chain {chain} stops at {instance} scan_out[{segment}]")
                    return None
                length += inner["length"]
                inverted ^= inner["inverted"]
                segments.append(f"{instance}:{segment}")


class Traced:
    def __init__(self, module, chains):
        self.module = module
        self.chains = chains


def trace_module(module, cells, blocks):
    netlist = Netlist(module, cells, blocks)
    width = module.widths.get("scan_in")
    if width is None or module.widths.get("scan_out") != width:
        fail(f"{module.name}: scan_in and scan_out are missing or differ in width")
        return None
    count = abs(width[0] - width[1]) + 1
    chains = {}
    for chain in range(count):
        result = netlist.trace(chain)
        if result is not None:
            chains[chain] = result

    # every scan flop and every block chain on exactly one chain
    scan_flops = {name for name in module.instances if netlist.kind(name) == "scan"}
    if len(chains) == count:
        placed = [flop for result in chains.values() for flop in result["flops"]]
        stray = sorted(scan_flops - set(placed))
        if stray:
            fail(f"{module.name}: {len(stray)} of {len(scan_flops)} scan flops are on no chain "
                 f"({', '.join(stray[:4])})")
        segments = [segment for result in chains.values() for segment in result["segments"]]
        expected = {f"{name}:{segment}" for name, (cell, _) in module.instances.items() if cell in blocks
                    for segment in blocks[cell].chains}
        if len(segments) != len(set(segments)) or set(segments) != expected:
            fail(f"{module.name}: {len(set(segments))} of {len(expected)} block chains are on a chain once")

    others = sorted(name for name, (cell, _) in module.instances.items()
                    if cell in cells and re.match(r"(DFF|DHL|DLL)", cell))
    print(f"scan: {module.name}, {len(scan_flops)} scan flops, {len(others)} other flops off the chains"
          + (f" ({', '.join(others)})" if others else ""))
    for chain, result in sorted(chains.items()):
        grouped = {}
        for segment in result["segments"]:
            name, number = segment.rsplit(":", 1)
            grouped.setdefault(name, []).append(number)
        blocks_on = ", ".join(f"{name} {' '.join(numbers)}" for name, numbers in grouped.items()) or "none"
        print(f"scan: {module.name} chain {chain}, {result['length']} flops "
              f"({len(result['flops'])} own), {'inverting' if result['inverted'] else 'not inverting'}, "
              f"block chains {blocks_on}")
    return Traced(module, chains)


def instance(module):
    lines = [f"localparam int CHAINS = {module.widths['scan_in'][0] + 1};", f"{module.name} dut ("]
    connections = []
    tied = []
    for port in module.ports:
        direction = module.directions[port]
        if port == "scan_in":
            connections.append(f"  .{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f"  .{port}(scan_out)")
        elif direction == "output":
            connections.append(f"  .{port}()")
        elif port in CLOCKS:
            connections.append(f"  .{port}(clock)")
        elif port in TIES:
            connections.append(f"  .{port}({TIES[port]})")
        else:
            connections.append(f"  .{port}('0)")
            tied.append(port)
    lines.append(",\n".join(connections))
    lines.append(");")
    print(f"scan: {module.name} bench, clocks {', '.join(p for p in module.ports if p in CLOCKS)}, "
          + ", ".join(f"{p} = {TIES[p][-1]}" for p in module.ports if p in TIES)
          + f", {len(tied)} other inputs at 0")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="pins.json of the cell models")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlists, blocks first and the design last")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = json.load(open(args.cells))
    os.makedirs(args.out, exist_ok=True)
    blocks = {}
    traced = None
    for index, path in enumerate(args.netlist):
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
            stop()
        with open(os.path.join(args.out, f"netlist_{index}.v"), "w") as stripped:
            modules = parse(path, stripped)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, expected one")
            stop()
        module = next(iter(modules.values()))
        traced = trace_module(module, cells, blocks)
        if traced is None or failures:
            stop()
        blocks[module.name] = traced

    design = traced.module
    with open(os.path.join(args.out, "dut.svh"), "w") as stream:
        stream.write(instance(design))
    summary = {
        "design": design.name,
        "chains": [{key: result[key] for key in ("chain", "length", "inverted")}
                   | {"own": len(result["flops"]), "segments": result["segments"]}
                   for _, result in sorted(traced.chains.items())],
    }
    with open(os.path.join(args.out, "chains.json"), "w") as stream:
        json.dump(summary, stream, indent=1)


if __name__ == "__main__":
    main()
