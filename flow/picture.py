import argparse
import fnmatch
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a routed level's GDS as a picture for the documents.")
parser.add_argument("gds", help="stream of the level, as written by the stream rule")
parser.add_argument("output", help="PNG to write")
parser.add_argument("--tech", required=True, help="KLayout technology file whose LEF/DEF layer map names the GDS layers")
parser.add_argument("--lefs", nargs="*", default=[], help="LEFs of macros that the stream holds as empty cells")
parser.add_argument("--straps", nargs="*", default=[], help="metal layers whose power straps are drawn")
parser.add_argument("--routing", nargs="*", help="metal layers whose signal wires are drawn (default all)")
parser.add_argument("--strap-width", type=float, default=0.1, help="narrowest strap (um)")
parser.add_argument("--supplies", nargs="*", default=["VDD", "VSS"], help="nets whose pins are not marked")
parser.add_argument("--title", help="line drawn above the legend (default: cell name and die size)")
parser.add_argument("--width", type=int, default=1400, help="image width (pixels)")
parser.add_argument("--highlight", nargs=2, action="append", default=[], metavar=("PATTERN", "COLOUR"),
                    help="instances whose name matches the glob pattern, filled in the colour (#RRGGBB) over the picture")
args = parser.parse_args()

highlights = []
for pattern, colour in args.highlight:
    match = re.fullmatch(r"#?([0-9A-Fa-f]{6})", colour)
    if not match:
        parser.error(f"--highlight {pattern}: colour {colour} is not #RRGGBB")
    label = re.sub(r"[*?_\[\]]+$", "", pattern) or pattern
    highlights.append((pattern, int(match.group(1), 16), f"{label} cells"))

# layer names from the LEF/DEF layer map of the technology file
layer_map = {}
tech_text = open(args.tech).read()
for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", tech_text):
    layer_map[name] = (int(number), int(datatype))
if "DIEAREA" not in layer_map or "BOUNDARY" not in layer_map:
    parser.error(f"{args.tech} has no LEF/DEF layer map with DIEAREA and BOUNDARY")
metals = sorted((name for name in layer_map if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))
routing = metals if args.routing is None else args.routing
for name in args.straps + routing:
    if name not in metals:
        parser.error(f"{name} is not a metal of {args.tech}")

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu


def find(name):
    if name not in layer_map:
        return None
    return layout.find_layer(*layer_map[name])


die_layer = find("DIEAREA")
if die_layer is None or top.shapes(die_layer).is_empty():
    raise SystemExit(f"{args.gds}: no die area shape in {top.name}")
die = top.dbbox(die_layer)

# marker layers above the kit's numbers
markers = {}
for offset, name in enumerate(["cells", "macros", "blocks", "signal", "pins", "text"] + [f"strap {metal}" for metal in metals]):
    markers[name] = layout.layer(1000 + offset, 0)

# macro outlines from LEF
macro_sizes = {}
for lef in args.lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            macro_sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and len(words) >= 3 and words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            parser.error(f"{lef}: macro {macro} has an origin other than 0 0")

# mark every cell by kind
boundary = find("BOUNDARY")
physical_only = re.compile(r"^(FILLER|TAPCELL|DECAP)")
counts = {"macros": 0, "blocks": 0, "cells": 0}
unknown = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.bbox().empty() and cell.name not in macro_sizes:
        unknown.append(cell.name)
    if cell.name in macro_sizes:
        if not cell.bbox().empty():
            continue
        width, height = macro_sizes[cell.name]
        cell.shapes(markers["macros"]).insert(db.DBox(0, 0, width, height))
        counts["macros"] += 1
    elif not cell.shapes(die_layer).is_empty():
        cell.shapes(markers["blocks"]).insert(cell.bbox(die_layer))
        counts["blocks"] += 1
    elif boundary is not None and not cell.shapes(boundary).is_empty() and not physical_only.match(cell.name):
        cell.shapes(markers["cells"]).insert(cell.bbox(boundary))
        counts["cells"] += 1

if unknown:
    raise SystemExit(f"{args.gds}: empty cells with no LEF outline: {' '.join(sorted(unknown))}")

# highlighted instances by the name that the stream keeps as property 1 of
# each placed cell, marked in the cell that places them so that a partition's
# own highlights repeat with every copy of it
highlighted = []
if highlights:
    instances = [(cell, inst, inst.property(1)) for cell in layout.each_cell() for inst in cell.each_inst()]
    if not any(name is not None for cell, inst, name in instances):
        raise SystemExit(f"{args.gds}: no instance names in the stream to match --highlight against")
    for index, (pattern, colour, label) in enumerate(highlights):
        layer = layout.layer(1100 + index, 0)
        found = 0
        for cell, inst, name in instances:
            if name is None or not fnmatch.fnmatchcase(str(name), pattern):
                continue
            box = inst.bbox(boundary) if boundary is not None else db.Box()
            cell.shapes(layer).insert(inst.bbox() if box.empty() else box)
            found += 1
        if not found:
            raise SystemExit(f"{args.gds}: no instance matches --highlight {pattern}")
        highlighted.append((layer, found))

# wires of the level itself, told from its straps by their width
strap_limit = int(round(args.strap_width / dbu))
strap_widths = {}
for metal in metals:
    source = find(metal)
    if source is None or (metal not in routing and metal not in args.straps):
        continue
    for shape in top.shapes(source).each():
        box = shape.bbox()
        narrow = min(box.width(), box.height())
        if narrow < strap_limit:
            if metal in routing:
                top.shapes(markers["signal"]).insert(shape)
        elif metal in args.straps:
            top.shapes(markers[f"strap {metal}"]).insert(shape)
            strap_widths[metal] = max(strap_widths.get(metal, 0), narrow * dbu)
missing = [metal for metal in args.straps if metal not in strap_widths]
if missing:
    raise SystemExit(f"{args.gds}: no straps of {args.strap_width} um or wider on {' '.join(missing)} in {top.name}")

# signal pins, drawn larger than they are to be seen at this scale
pins = 0
mark = max(die.width(), die.height()) / 300
supplies = set(args.supplies)
for metal in metals:
    pin_layer = find(f"{metal}.PIN")
    label_layer = find(f"{metal}.LABEL")
    if pin_layer is None or label_layer is None:
        continue
    labels = [(shape.text.trans.disp, shape.text.string) for shape in top.shapes(label_layer).each() if shape.is_text()]
    for shape in top.shapes(pin_layer).each():
        box = shape.bbox()
        names = {name for point, name in labels if box.contains(point)}
        if names and not names & supplies:
            center = shape.dbbox().center()
            top.shapes(markers["pins"]).insert(db.DBox(center.x - mark, center.y - mark, center.x + mark, center.y + mark))
            pins += 1

# drawing order, bottom first: legend label, layer, hierarchy levels, fill, frame, dither, line width
hollow = 1
coarse_dots = 3
deepest = 20


def pale(color, share):
    channels = [(color >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [int(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


blocks_present = any(not cell.shapes(markers["blocks"]).is_empty() for cell in layout.each_cell())
styles = []
if blocks_present:
    styles += [
        (None, markers["blocks"], (1, 1), 0xEEF1F5, 0xEEF1F5, 0, 1),
        ("partition cells", markers["cells"], (2, 2), 0xD3D9E2, 0xD3D9E2, 0, 1),
    ]
styles += [
    ("standard cells", markers["cells"], (1, 1), 0xDDB064, 0xDDB064, 0, 1),
    ("SRAM macro", markers["macros"], (1, deepest), 0x8C8C8C, 0x333333, 0, 2),
]
signal_label = "signal routing"
if routing != metals:
    signal_label = f"{routing[0]}-{routing[-1]} signal routing"
styles.append((signal_label, markers["signal"], (0, 0), 0xB9C3D3, 0xB9C3D3, 0, 1))
strap_colors = {"M5": 0x2E8B57, "M6": 0xC0392B, "M7": 0x138D75, "M8": 0x7D3C98, "M9": 0x1F77B4}
pixels_per_um = args.width / die.width()
for metal in args.straps:
    color = strap_colors.get(metal, 0x404040)
    # straps wider than a few pixels are dotted and pale edged, so that what lies below them stays visible
    if strap_widths.get(metal, 0) * pixels_per_um > 3:
        styles.append((f"{metal} strap", markers[f"strap {metal}"], (0, 0), color, pale(color, 0.6), coarse_dots, 1))
    else:
        styles.append((f"{metal} strap", markers[f"strap {metal}"], (0, 0), color, color, 0, 1))
if blocks_present:
    styles.append(("partition", markers["blocks"], (1, 1), 0x1B3A5C, 0x1B3A5C, hollow, 6))
for (pattern, colour, label), (layer, found) in zip(highlights, highlighted):
    styles.append((label, layer, (0, deepest), colour, colour, 0, 1))
styles += [
    ("signal pin", markers["pins"], (0, 0), 0xE0115F, 0x900C3F, 0, 1),
    (None, die_layer, (0, 0), 0x000000, 0x000000, hollow, 3),
    (None, markers["text"], (0, 0), 0x000000, 0x000000, 0, 1),
]

# legend under the die, one swatch a style, with the title above it
generator = db.TextGenerator.default_generator()
text_height = 22 * die.width() / args.width
margin = 2 * text_height
row_pitch = 2 * text_height


def write(string, x, y):
    region = generator.text(string, dbu, text_height / generator.dheight())
    top.shapes(markers["text"]).insert(region.moved(int(round(x / dbu)), int(round(y / dbu))))
    return region.bbox().width() * dbu


def swatch(layer, level, box):
    # a swatch sits as deep in the hierarchy as the shapes it stands for
    holder = top
    for depth in range(level):
        child = layout.create_cell(f"legend_{layer}_{depth}")
        holder.insert(db.CellInstArray(child.cell_index(), db.Trans()))
        holder = child
    holder.shapes(layer).insert(box)


x = die.left
y = die.bottom - margin - text_height
title = args.title or f"{top.name}  {die.width():.1f} x {die.height():.1f} um"
write(title, x, y)
y -= row_pitch
for label, layer, levels, fill, frame, dither, line in styles:
    if label is None:
        continue
    width = text_height * 1.6 + generator.dwidth() * len(label) * text_height / generator.dheight()
    if x + width > die.right and x > die.left:
        x = die.left
        y -= row_pitch
    swatch(layer, levels[0], db.DBox(x, y, x + text_height, y + text_height))
    x += text_height * 1.6
    x += write(label, x, y) + 2 * text_height
picture = db.DBox(die.left - margin, y - margin, die.right + margin, die.top + margin)

# render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.clear_layers()
for label, layer, levels, fill, frame, dither, line in styles:
    info = layout.get_info(layer)
    properties = lay.LayerPropertiesNode()
    # the upper end of a source's level range is exclusive
    properties.source = f"{info.layer}/{info.datatype}@1 #{levels[0]}..{levels[1] + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height = int(round(args.width * picture.height() / picture.width()))

# three times oversampled with one-pixel lines, so that dense routing averages
# out to a light tint and does not cover the cells below it
view.save_image_with_options(args.output, args.width, height, 1, 3, 0, picture, False)
print(f"{args.output}: {top.name}, {args.width} x {height} pixels, {counts['macros']} macro and "
      f"{counts['blocks']} partition masters, {counts['cells']} cell masters, {pins} signal pins")
for (pattern, colour, label), (layer, found) in zip(highlights, highlighted):
    print(f"{args.output}: {found} instances named {pattern}, a partition counted once")
