"""Split the sign-off power of the top into tiles, SRAMs, the top's own units
and its clock tree, and the tile's into clock tree, registers and logic."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

CONTROL = ("register_file", "frame_control", "apb_slave", "core_reset_sync", "apb_reset_sync", "apb_clk_reset_sync")


def fail(message):
    sys.exit(f"power_split: {message}")


def read_run(folder):
    report_file = folder / "report.json"
    table_file = folder / "power" / "instances.tsv"
    groups_file = folder / "power" / "clocks.log"
    for path in (report_file, table_file, groups_file):
        if not path.is_file():
            fail(f"missing {path}")
    figures = json.loads(report_file.read_text())["figures"]
    if "power_mw" not in figures:
        fail(f"{report_file} has no power figure")
    groups = dict((name, group) for group, name in re.findall(r"^GROUP (\w+) (\S+)$", groups_file.read_text(), re.M))
    if not groups:
        fail(f"{groups_file} has no instance groups")
    rows = []
    with table_file.open() as table:
        if next(table).split("\t")[:2] != ["instance", "cell"]:
            fail(f"{table_file} has no header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line of {table_file}: {line.strip()}")
            rows.append((fields[0], fields[1], float(fields[5]) * 1e3))
    return figures, groups, rows


def unit_of(name):
    if "/" not in name:
        return "repair, hold and port buffers"
    head = name.split("/")[0]
    if head in CONTROL:
        return "control and APB"
    if head.endswith(".frame_buffer"):
        return "frame buffer wrappers"
    return head.replace("_", " ")


def print_table(title, lines, total):
    print(title)
    for label, milliwatts in lines:
        print(f"  {label:<44} {milliwatts:9.2f} mW {100 * milliwatts / total:6.1f}%")
    print(f"  {'total':<44} {total:9.2f} mW")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="sign-off folder of the top")
    parser.add_argument("--tile", type=Path, required=True, help="sign-off folder of the tile")
    parser.add_argument("--limits", type=Path, default=Path("signoff/baddeck_fec.limits.toml"))
    parser.add_argument("--tiles", type=int, default=16)
    arguments = parser.parse_args()

    # tile
    tile_figures, tile_groups, tile_rows = read_run(arguments.tile)
    tile_total = tile_figures["power_mw"]
    parts = defaultdict(float)
    for name, cell, milliwatts in tile_rows:
        parts[tile_groups.get(name, "combinational")] += milliwatts
    if abs(sum(parts.values()) - tile_total) > 1e-3 * tile_total:
        fail(f"the tile's instances add up to {sum(parts.values()):.3f} mW, its report says {tile_total:.3f} mW")
    print(f"fec_tile, workload activity, run {arguments.tile}")
    print_table("", [("clock tree (buffers and clock gates)", parts["clock"]),
                     ("registers", parts["sequential"]),
                     ("logic", parts["combinational"])], tile_total)

    # top
    top_figures, top_groups, top_rows = read_run(arguments.top)
    top_total = top_figures["power_mw"]
    added = tomllib.loads(arguments.limits.read_text()).get("power", {}).get("macro_mw", {})
    tiles = 0
    sram_liberty = 0.0
    srams = 0
    clock_tree = 0.0
    units = defaultdict(float)
    for name, cell, milliwatts in top_rows:
        if cell == "fec_tile":
            tiles += 1
        elif cell in added:
            srams += 1
            sram_liberty += milliwatts
        elif top_groups.get(name) == "clock":
            clock_tree += milliwatts
        else:
            units[unit_of(name)] += milliwatts
    if tiles != arguments.tiles or srams == 0:
        fail(f"the top holds {tiles} tiles and {srams} SRAMs")
    sram_added = srams * sum(added.values())
    lines = [(f"tiles, {tiles} x {tile_total:.3f} mW", tiles * tile_total),
             (f"SRAMs, Liberty, {srams} x {sram_liberty / srams:.3f} mW (estimate)", sram_liberty),
             (f"SRAMs, added, {srams} x {sum(added.values()):.1f} mW (estimate)", sram_added),
             ("top clock tree (buffers and clock gates)", clock_tree)]
    lines += [(f"top {unit}", milliwatts) for unit, milliwatts in sorted(units.items(), key=lambda item: -item[1])]
    if abs(sum(milliwatts for _, milliwatts in lines) - top_total) > 1e-3 * top_total:
        fail(f"the parts add up to {sum(milliwatts for _, milliwatts in lines):.3f} mW, the top's report says {top_total:.3f} mW")
    print(f"baddeck_fec, workload activity, run {arguments.top}")
    print_table("", lines, top_total)


if __name__ == "__main__":
    main()
