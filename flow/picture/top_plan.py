import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

MODULES = ("ingress", "egress", "exchange_centre", "frame_control", "register_file", "apb_slave")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")

GROUPS = [
    ("tile", "fec_tile by index", 0xd5dee8, 0x6f849c),
    ("sram", "SRAM", 0xb08850, 0x6b4f28),
    ("ingress", "ingress", 0x1f77b4, None),
    ("egress", "egress", 0x2ca02c, None),
    ("exchange_centre", "exchange_centre", 0xd62728, None),
    ("frame_control", "frame_control", 0x9467bd, None),
    ("register_file", "register_file", 0xff7f0e, None),
    ("apb_slave", "apb_slave", 0xe377c2, None),
    ("clock", "clock buffers", 0x17becf, None),
    ("other", "other cells", 0x8c8c8c, None),
]

# the module groups lie over the unsorted cells, and the clock buffers over all
DRAWING = ("tile", "sram", "other", *MODULES, "clock")

WIDTH = 640
MARGIN = 8
ROW = 18
COLUMNS = 3


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                    name = None
    return sizes


def read_def(path):
    die = None
    components = []
    placement = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as definition:
        for line in definition:
            if line.startswith("UNITS DISTANCE MICRONS"):
                if line.split()[3] != "1000":
                    raise SystemExit(f"{path}: expected 1000 units per micron, found {line.strip()}")
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise SystemExit(f"{path}: die area is not a rectangle: {line.strip()}")
                die = db.Box(*numbers)
            elif line.startswith("COMPONENTS"):
                break
        else:
            raise SystemExit(f"{path}: no COMPONENTS section")

        # a component may run over several lines up to its semicolon
        statement = ""
        for line in definition:
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            master = text.split()[2]
            if master.startswith(PHYSICAL):
                continue
            match = placement.match(text)
            if not match:
                raise SystemExit(f"{path}: component without a placement: {text[:120]}")
            name, master, x, y, orientation = match.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y), orientation))
        else:
            raise SystemExit(f"{path}: COMPONENTS section not closed")
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return die, components


def group_of(name, master, macros):
    if master == "fec_tile":
        return "tile"
    if master in macros:
        return "sram"
    module = name.split("/", 1)[0] if "/" in name else None
    if module in MODULES:
        return module
    if name.startswith(("clk_", "clkbuf_")):
        return "clock"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition")
    parser.add_argument("picture")
    parser.add_argument("--lef", action="append", default=[], help="macro lef (tile, sram)")
    parser.add_argument("--run", default="", help="run name for the caption")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    cell_lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*.lef")))
    if not cell_lefs:
        raise SystemExit(f"no standard cell lefs under {platform}")
    macros = macro_sizes(arguments.lef)
    sizes = macro_sizes(cell_lefs)
    sizes.update(macros)

    die, components = read_def(arguments.definition)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("plan")
    layers = {key: layout.layer(number + 1, 0) for number, (key, *_rest) in enumerate(GROUPS)}
    outline = layout.layer(100, 0)
    labels = layout.layer(101, 0)
    numbers = layout.layer(102, 0)
    font = db.TextGenerator.default_generator()
    counts = dict.fromkeys(layers, 0)

    # boxes of every placed instance
    for name, master, x, y, orientation in components:
        if master not in sizes:
            raise SystemExit(f"no lef size for {master} ({name})")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        key = group_of(name, master, macros)
        top.shapes(layers[key]).insert(box)
        counts[key] += 1
        if key == "tile":
            number = re.match(r"tile\[(\d+)\]", name)
            if not number:
                raise SystemExit(f"tile instance without an index: {name}")
            glyphs = font.text(number.group(1), layout.dbu, 20)
            top.shapes(numbers).insert(glyphs.moved(box.center() - glyphs.bbox().center()))
    if counts["tile"] != 16 or counts["sram"] != 3:
        raise SystemExit(f"expected 16 tiles and 3 SRAMs, found {counts['tile']} and {counts['sram']}")
    top.shapes(outline).insert(die)

    # legend under the die, in pixel steps converted to layout units
    scale = die.width() / (WIDTH - 2 * MARGIN)
    legend_rows = -(-len(GROUPS) // COLUMNS) + 1
    height = round(die.height() / scale) + 2 * MARGIN + legend_rows * ROW + MARGIN
    column = (WIDTH - 2 * MARGIN) / COLUMNS
    swatch = 10 * scale
    caption = f"baddeck_fec{', run ' + arguments.run if arguments.run else ''}, " \
              f"die {die.width() / 1000:.1f} x {die.height() / 1000:.1f} um"
    baseline = die.bottom - (MARGIN + ROW / 2) * scale
    text = db.Text(caption, db.Trans(db.Vector(die.left, round(baseline))))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(labels).insert(text)
    for index, (key, title, *_colours) in enumerate(GROUPS):
        row, slot = divmod(index, COLUMNS)
        left = die.left + slot * column * scale
        middle = baseline - (row + 1) * ROW * scale
        top.shapes(layers[key]).insert(db.Box(round(left), round(middle - swatch / 2),
                                              round(left + swatch), round(middle + swatch / 2)))
        anchor = db.Vector(round(left + swatch + 5 * scale), round(middle))
        text = db.Text(f"{title} ({counts[key]:,})", db.Trans(anchor))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(labels).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)
    view.clear_layers()
    colours = {key: (fill, frame if frame is not None else fill) for key, _title, fill, frame in GROUPS}
    styles = [(layers[key], *colours[key], 0, 1) for key in DRAWING]

    # a label drawn with a frame carries a dot at its origin
    styles += [(outline, 0x000000, 0x000000, 1, 1), (numbers, 0x33445a, 0x33445a, 0, 0),
               (labels, 0x000000, 0x000000, 1, 0)]
    for layer, fill, frame, pattern, width in styles:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    pad = MARGIN * scale
    window = db.Box(round(die.left - pad), round(die.top + pad - height * scale),
                    round(die.right + pad), round(die.top + pad)).to_dtype(layout.dbu)

    # a resolution under 1 selects the next larger screen font for the legend
    view.save_image_with_options(arguments.picture, WIDTH, height, 0, 1, 0.75, window, False)


if __name__ == "__main__":
    main()
