#!/usr/bin/env python3
"""Write one flat netlist and one flat SPEF of the top and its tiles.

OpenSTA keeps the parasitics of each level on that level's own net, so a net
that crosses a tile's boundary would be timed with the wires of one side only.
The tiles are therefore inlined into the top, and every boundary net gets one
RC network: the top's part and the tile's part joined at the tile pin.
Fill and tap cells carry no signal and are left out.
"""

import argparse
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"(FILLER|TAPCELL)\w*$")
HEAD = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)
TILE_CELL = "fec_tile"


def statements(path):
    with open(path) as stream:
        text = stream.read()
    body = text[text.index("module"):]
    for statement in body.split(";"):
        yield statement


def identifier(text, position, raw=False):
    """The identifier at position, and the position after it."""
    if text[position] == "\\":
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[position + (0 if raw else 1):end], end
    match = re.compile(r"[A-Za-z_][\w$]*(\[\d+\])?").match(text, position)
    if not match:
        raise ValueError(f"no identifier at {text[position:position + 40]!r}")
    return match.group(0), match.end()


def expression(text, position, raw=False):
    """A connection: a list of identifiers, [] when open."""
    while text[position].isspace():
        position += 1
    if text[position] == ")":
        return [], position
    if text[position] == "{":
        names = []
        position += 1
        while True:
            while text[position] in " \n\t,":
                position += 1
            if text[position] == "}":
                return names, position + 1
            name, position = identifier(text, position, raw)
            names.append(name)
    name, position = identifier(text, position, raw)
    return [name], position


def connections(text, raw=False):
    pins = {}
    position = 0
    while True:
        position = text.find(".", position)
        if position < 0:
            return pins
        name, position = identifier(text, position + 1)
        while text[position].isspace():
            position += 1
        if text[position] != "(":
            raise ValueError(f"pin {name} without a connection")
        nets, position = expression(text, position + 1, raw)
        while text[position].isspace():
            position += 1
        if text[position] != ")":
            raise ValueError(f"pin {name}: unexpected {text[position:position + 40]!r}")
        pins[name] = nets
        position += 1


def declared_bits(kind_match):
    msb, lsb, names = kind_match.group(2), kind_match.group(3), kind_match.group(4)
    bits = {}
    for name in re.split(r"\s*,\s*", names.strip()):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        if msb is None:
            bits[name] = [name]
        else:
            step = -1 if int(msb) >= int(lsb) else 1
            bits[name] = [f"{name}[{i}]" for i in range(int(msb), int(lsb) + step, step)]
    return bits


def spef_name(net):
    """The SPEF name of a top net as the netlist writes it, escaped or plain."""
    if net.startswith("\\"):
        return re.sub(r"([\[\].])", r"\\\1", net[1:])
    return net


def escaped(name):
    return "\\" + name + " "


def read_tile(path):
    ports = {}
    wires = []
    cells = []
    physical = set()
    for statement in statements(path):
        text = statement.strip()
        if not text or text.startswith("module") or text.startswith("endmodule"):
            continue
        declaration = DECLARATION.match(text)
        if declaration:
            bits = declared_bits(declaration)
            if declaration.group(1) == "wire":
                for names in bits.values():
                    wires.extend(names)
            else:
                ports.update(bits)
            continue
        head = HEAD.match(text)
        if not head:
            raise ValueError(f"tile: unparsed statement {text[:80]!r}")
        cell, name = head.group(1), head.group(2).lstrip("\\")
        if PHYSICAL.match(cell):
            physical.add(name)
            continue
        cells.append((cell, name, connections(head.group(3))))
    return ports, wires, cells, physical


def write_netlist(top_path, tile_path, out_path):
    ports, tile_wires, tile_cells, tile_physical = read_tile(tile_path)
    port_bits = set()
    for names in ports.values():
        port_bits.update(names)
    top_vectors = {}
    top_port_bits = set()
    tiles = {}
    physical = set()
    lines = []
    for statement in statements(top_path):
        text = statement.strip()
        if not text:
            continue
        if text.startswith("endmodule"):
            break
        declaration = DECLARATION.match(text)
        if declaration:
            bits = declared_bits(declaration)
            top_vectors.update(bits)
            if declaration.group(1) != "wire":
                for names in bits.values():
                    top_port_bits.update(names)
            lines.append(statement + ";")
            continue
        head = HEAD.match(text)
        if head and PHYSICAL.match(head.group(1)):
            physical.add(head.group(2).lstrip("\\"))
            continue
        if head and head.group(1) == TILE_CELL:
            tiles[head.group(2).lstrip("\\")] = connections(head.group(3), raw=True)
            continue
        lines.append(statement + ";")

    # tile pin bit to top net, for every tile
    bound = {}
    for tile, pins in tiles.items():
        for port, nets in pins.items():
            flat = []
            for net in nets:
                flat.extend(top_vectors.get(net, [net]) if "[" not in net else [net])
            if not flat:
                continue
            if len(flat) != len(ports[port]):
                raise ValueError(f"{tile}.{port}: {len(flat)} nets for {len(ports[port])} bits")
            for bit, net in zip(ports[port], flat):
                bound[(tile, bit)] = net

    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
        for tile in sorted(tiles):
            prefix = tile + "/"
            for wire in tile_wires:
                if wire not in port_bits:
                    out.write(f" wire {escaped(prefix + wire)};\n")
            for bit in sorted(port_bits):
                if (tile, bit) not in bound:
                    out.write(f" wire {escaped(prefix + bit)};\n")
            for cell, name, pins in tile_cells:
                parts = []
                for pin, nets in pins.items():
                    if not nets:
                        parts.append(f".{pin}()")
                        continue
                    (net,) = nets
                    if net in port_bits and (tile, net) in bound:
                        target = bound[(tile, net)]
                        target = escaped(target[1:]) if target.startswith("\\") else target
                    else:
                        target = escaped(prefix + net)
                    parts.append(f".{pin}({target})")
                out.write(f" {cell} {escaped(prefix + name)} ({', '.join(parts)});\n")
        out.write("endmodule\n")
    return tiles, bound, (physical, tile_physical), top_port_bits


# SPEF

def spef_blocks(path):
    """Header lines, name map {index: name}, ports lines, and D_NET blocks."""
    header, name_map, ports, nets = [], {}, [], []
    section = "header"
    block = None
    with open(path) as stream:
        for line in stream:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "map"
                else:
                    header.append(line)
                continue
            if section == "map":
                if line.startswith("*PORTS"):
                    section = "ports"
                    continue
                elif line.startswith("*D_NET"):
                    section = "nets"
                elif line.strip():
                    index, name = line.split(None, 1)
                    name_map[index] = name.strip()
                    continue
                else:
                    continue
            if section == "ports":
                if line.startswith("*D_NET"):
                    section = "nets"
                else:
                    ports.append(line)
                    continue
            if line.startswith("*D_NET"):
                block = [line]
            elif block is not None:
                block.append(line)
                if line.startswith("*END"):
                    nets.append(block)
                    block = None
    return header, name_map, ports, nets


def net_parts(block):
    """{section: [fields]} of one D_NET."""
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    section = None
    for line in block[1:]:
        key = line.split(None, 1)[0] if line.strip() else ""
        if key in parts:
            section = key
            continue
        if key == "*END" or not key:
            continue
        parts[section].append(line.split())
    return parts


def write_spef(top_path, tile_path, out_path, tiles, bound, top_port_bits, physical):
    top_header, top_map, top_ports, top_nets = spef_blocks(top_path)
    tile_header, tile_map, _, tile_nets = spef_blocks(tile_path)

    def number(index):
        return int(index[1:])

    offset_step = max(number(i) for i in tile_map) + 1
    base = max(number(i) for i in top_map) + 1
    tile_order = sorted(tiles)
    offsets = {tile: base + n * offset_step for n, tile in enumerate(tile_order)}
    spef_prefix = {tile: re.sub(r"([\[\].])", r"\\\1", tile) + "/" for tile in tile_order}

    # the top's index of each tile instance
    tile_of_index = {}
    unescaped = {re.sub(r"\\(.)", r"\1", name): index for index, name in top_map.items()}
    for tile in tile_order:
        if tile not in unescaped:
            raise ValueError(f"top SPEF: no name for {tile}")
        tile_of_index[unescaped[tile]] = tile

    # the tile's net of each port
    port_net = {}
    tile_blocks = {}
    for block in tile_nets:
        index = block[0].split()[1]
        tile_blocks[index] = block
        for line in block:
            if line.startswith("*P "):
                port_net[line.split()[1]] = index
            elif line.startswith("*CAP"):
                break

    # junction nodes: a tile pin inside the top's net, or a node of the tile's own net
    junction = {}
    merged = {}
    for block in top_nets:
        index = block[0].split()[1]
        for line in block:
            if line.startswith("*I "):
                pin = line.split()[1]
                owner, _, port = pin.partition(":")
                if owner in tile_of_index:
                    tile = tile_of_index[owner]
                    junction[(tile, port)] = f"{index}:{900000000 + len(junction)}"
                    merged.setdefault(index, []).append((tile, port))
            elif line.startswith("*CAP"):
                break

    # internal nodes of a tile's port net move to the flat net that takes it in
    owner_net = {}
    for index, items in merged.items():
        for tile, port in items:
            if port in port_net:
                owner_net[(tile, port_net[port])] = index
    for (tile, port), top_net in bound.items():
        if port in port_net and (tile, port_net[port]) not in owner_net:
            owner_net[(tile, port_net[port])] = (
                spef_name(top_net))
    shift = {tile: 1000000 * (n + 1) for n, tile in enumerate(tile_order)}
    for tile in tile_order:
        for port, index in port_net.items():
            if (tile, port) not in junction:
                owner = owner_net.get((tile, index), f"*{number(index) + offsets[tile]}")
                junction[(tile, port)] = f"{owner}:{900000000 + len(junction)}"

    def tile_node(token, tile):
        if token.startswith("*"):
            index, colon, rest = token.partition(":")
            if colon and (tile, index) in owner_net:
                return f"{owner_net[(tile, index)]}:{int(rest) + shift[tile]}"
            return f"*{number(index) + offsets[tile]}{colon}{rest}"
        return junction[(tile, token)]

    def top_node(token):
        owner, colon, port = token.partition(":")
        if colon and owner in tile_of_index:
            return junction[(tile_of_index[owner], port)]
        return token

    def tile_lines(parts, tile, conn, cap, res):
        for fields in parts["*CONN"]:
            if fields[0] == "*P":
                continue
            conn.append(" ".join([fields[0], tile_node(fields[1], tile)] + fields[2:]))
        for fields in parts["*CAP"]:
            nodes = [tile_node(token, tile) for token in fields[1:-1]]
            cap.append(nodes + [fields[-1]])
        for fields in parts["*RES"]:
            res.append([tile_node(fields[1], tile), tile_node(fields[2], tile), fields[3]])

    def write_net(out, name, total, conn, cap, res):
        out.write(f"*D_NET {name} {total:g}\n*CONN\n")
        for line in conn:
            out.write(line + "\n")
        out.write("*CAP\n")
        for n, fields in enumerate(cap, 1):
            out.write(f"{n} {' '.join(fields)}\n")
        out.write("*RES\n")
        for n, fields in enumerate(res, 1):
            out.write(f"{n} {' '.join(fields)}\n")
        out.write("*END\n\n")

    ports_of = defaultdict(list)
    for port, index in port_net.items():
        ports_of[index].append(port)
    used_ports = set()
    counts = defaultdict(int)
    with open(out_path, "w") as out:
        out.writelines(top_header)
        out.write("*NAME_MAP\n")
        # names of fill and tap cells only cost memory in the reader
        for index, name in top_map.items():
            if re.sub(r"\\(.)", r"\1", name) not in physical[0]:
                out.write(f"{index} {name}\n")
        tile_names = [(index, name) for index, name in tile_map.items()
                      if re.sub(r"\\(.)", r"\1", name) not in physical[1]]
        for tile in tile_order:
            offset = offsets[tile]
            for index, name in tile_names:
                out.write(f"*{number(index) + offset} {spef_prefix[tile]}{name}\n")
        out.write("\n*PORTS\n")
        out.writelines(top_ports)
        out.write("\n")

        for block in top_nets:
            fields = block[0].split()
            index = fields[1]
            if index not in merged:
                if any(line.startswith("*I ") and line.split()[1].partition(":")[0] in tile_of_index
                       for line in block):
                    raise ValueError(f"top net {index} missed in the merge")
                # The extractor writes a coupling with either net's node first, so
                # a tile pin is moved to its junction node in both places.
                for line in block:
                    fields = line.split()
                    if len(fields) == 4 and fields[0].isdigit():
                        nodes = [top_node(token) for token in fields[1:3]]
                        if nodes != fields[1:3]:
                            line = " ".join([fields[0]] + nodes + [fields[3]]) + "\n"
                            counts["coupling"] += 1
                    out.write(line)
                counts["top"] += 1
                continue
            parts = net_parts(block)
            total = float(fields[2])
            conn, cap, res = [], [], []
            for item in parts["*CONN"]:
                if item[0] == "*I" and item[1].partition(":")[0] in tile_of_index:
                    continue
                conn.append(" ".join(item))
            for item in parts["*CAP"]:
                cap.append([top_node(token) for token in item[1:-1]] + [item[-1]])
            for item in parts["*RES"]:
                res.append([top_node(item[1]), top_node(item[2]), item[3]])
            for tile, port in merged[index]:
                # a port that reaches no cell in the tile (test_mode) ends the top's wire
                if port not in port_net:
                    counts["dead"] += 1
                    continue
                tile_block = tile_blocks[port_net[port]]
                total += float(tile_block[0].split()[2])
                tile_lines(net_parts(tile_block), tile, conn, cap, res)
                used_ports.add((tile, port))
            write_net(out, index, total, conn, cap, res)
            counts["joined"] += 1

        for tile in tile_order:
            offset = offsets[tile]
            for block in tile_nets:
                index = block[0].split()[1]
                ports_here = ports_of.get(index, [])
                if not ports_here:
                    out.write(re.sub(r"\*(\d+)", lambda m: f"*{int(m.group(1)) + offset}", block[0]))
                    for line in block[1:]:
                        fields = line.split()
                        if not fields:
                            out.write(line)
                        elif fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                            out.write(line)
                        elif fields[0] == "*I":
                            out.write(" ".join([fields[0], tile_node(fields[1], tile)] + fields[2:]) + "\n")
                        elif fields[0] == "*P":
                            raise ValueError("port inside an internal net")
                        else:
                            out.write(" ".join([fields[0]] + [tile_node(t, tile) for t in fields[1:-1]] + [fields[-1]]) + "\n")
                    counts["tile"] += 1
                    continue
                if all((tile, p) in used_ports for p in ports_here):
                    continue
                if any((tile, p) in used_ports for p in ports_here):
                    raise ValueError(f"{tile}: net {index} joined on some ports only")
                # a port that the top leaves open, or that the top's SPEF misses
                conn, cap, res = [], [], []
                tile_lines(net_parts(block), tile, conn, cap, res)
                name = f"*{number(index) + offset}"
                for p in ports_here:
                    if (tile, p) in bound:
                        # a top net with no wire, so the tile's part is all of it
                        top_net = bound[(tile, p)]
                        name = spef_name(top_net)
                        counts["tile only"] += 1
                write_net(out, name, float(block[0].split()[2]), conn, cap, res)
                if name.startswith("*"):
                    counts["open"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tiles, bound, physical, top_port_bits = write_netlist(args.top_netlist, args.tile_netlist, args.out + ".v")
    print(f"flat_merge: {len(tiles)} tiles inlined, {len(bound)} tile pins bound, {len(physical[0]) + 16 * len(physical[1])} fill and tap cells left out")
    counts = write_spef(args.top_spef, args.tile_spef, args.out + ".spef", tiles, bound, top_port_bits, physical)
    print(f"flat_merge: {counts['joined']} nets joined across a tile pin, {counts['top']} top nets, "
          f"{counts['tile']} tile nets, {counts['open']} tile port nets open at the top, "
          f"{counts['tile only']} top nets with the tile's wire only, "
          f"{counts['dead']} tile pins that reach no cell, "
          f"{counts['coupling']} couplings of top nets moved to a junction node")


if __name__ == "__main__":
    main()
