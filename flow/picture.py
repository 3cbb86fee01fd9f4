"""Layout picture of a placed or routed level: die, macros, signal pins and standard-cell density.

Run with the Python that carries KLayout's modules:
    python picture.py OUT.png DEF LEF...
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

TILE_UM = 5.0
SHADES = 6
SKIPPED = ("FILLER", "TAPCELL", "DECAP")

output, def_file, *lef_files = sys.argv[1:]

# sizes and classes from the LEFs
sizes = {}
blocks = set()
for lef in lef_files:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
        elif name and words[:2] == ["CLASS", "BLOCK"]:
            blocks.add(name)

# die, components and signal pins from the DEF
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_numbers = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
die = db.DBox(*die_numbers)

components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placed = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
columns = int(die.width() / TILE_UM) + 1
rows = int(die.height() / TILE_UM) + 1
area = [[0.0] * columns for _ in range(rows)]
macros = []
for entry in components.split(";"):
    found = placed.search(entry)
    if not found:
        continue
    instance, master, x, y, orient = found.groups()
    if master.startswith(SKIPPED) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = float(x) / units
    bottom = float(y) / units
    box = db.DBox(left, bottom, left + width, bottom + height)
    if master in blocks:
        macros.append(box)
        continue
    center = box.center()
    column = min(columns - 1, int((center.x - die.left) / TILE_UM))
    row = min(rows - 1, int((center.y - die.bottom) / TILE_UM))
    area[row][column] += width * height

pins = []
pin_section = text[text.index("\nPINS"):text.index("\nEND PINS")]
for entry in pin_section.split(";"):
    if "USE POWER" in entry or "USE GROUND" in entry:
        continue
    found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
    if found:
        pins.append(db.DPoint(float(found.group(1)) / units, float(found.group(2)) / units))

# picture layout: one layer a kind
picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell("picture")
outline = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
pin_layer = picture.layer(3, 0)
shade_layers = [picture.layer(10 + shade, 0) for shade in range(SHADES)]

cell.shapes(outline).insert(die)
for box in macros:
    cell.shapes(macro_layer).insert(box)
for row in range(rows):
    for column in range(columns):
        if area[row][column] <= 0:
            continue
        density = min(1.0, area[row][column] / (TILE_UM * TILE_UM))
        shade = min(SHADES - 1, int(density * SHADES))
        left = die.left + column * TILE_UM
        bottom = die.bottom + row * TILE_UM
        cell.shapes(shade_layers[shade]).insert(db.DBox(left, bottom, left + TILE_UM, bottom + TILE_UM))

# pins are drawn larger than they are, to be seen at this scale
mark = max(die.width(), die.height()) / 250
for point in pins:
    cell.shapes(pin_layer).insert(db.DBox(point.x - mark, point.y - mark, point.x + mark, point.y + mark))

# render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()


def show(layer_index, fill, frame, dither):
    info = picture.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


# light to dark blue with the share of each tile that cells cover
for shade, layer_index in enumerate(shade_layers):
    level = int(230 - 200 * shade / (SHADES - 1))
    color = (level << 16) | (level << 8) | 255
    show(layer_index, color, color, 0)
show(macro_layer, 0xA0A0A0, 0x303030, 0)
show(pin_layer, 0xD02020, 0xD02020, 0)
show(outline, 0x000000, 0x000000, 1)
view.max_hier()
view.zoom_fit()
width = 1000
view.save_image(output, width, int(width * die.height() / die.width()) + 10)
