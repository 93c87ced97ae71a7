#!/usr/bin/env python3
"""Layout picture with the cells coloured by unit."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Units in data-flow order, west to east, then the cells that belong to none
UNITS = [
    ("ingress", "ingress dispatcher", 0x1f5fbf),
    ("stack", "stack sequencer", 0x17a3a3),
    ("context_sequencers", "context sequencers", 0x7fd3c8),
    ("round_sequencer", "round sequencer", 0xf28e1c),
    ("round_constants", "round constants", 0xf2c81c),
    ("linear_layer", "linear layer", 0xd62728),
    ("lane_0", "S-box lane 0", 0x7b3fbf),
    ("lane_1", "S-box lane 1", 0xd64fb0),
    ("lane_2", "S-box lane 2", 0x9c6b4e),
    ("egress", "egress formatter", 0x2ca02c),
    ("config", "AHB configuration", 0x8c564b),
    ("other", "other", 0x404040),
    ("repair_buffers", "repair buffers", 0xc8c8c8),
    ("clock_tree", "clock tree", 0x909090),
]
SPARE_COLOURS = [0x17becf, 0xbcbd22, 0xff9896, 0x98df8a]
FONT_HEIGHT = 4.0


def fail(message):
    print(f"unit picture: ERROR {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: unit_picture.py UNIT_MAP PICTURE [WIDTH]")
unit_map, picture = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
if not os.path.isfile(unit_map):
    fail(f"no unit map {unit_map}")

# Read the unit map
FIELDS = {"design": 3, "die": 5, "core": 5, "macro": 7, "cell": 7}
design = ("design", "")
die = None
macros = []
cells = {}
with open(unit_map) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if len(fields) != FIELDS.get(fields[0]):
                raise ValueError(fields[0])
            if fields[0] == "design":
                design = (fields[1], fields[2])
            elif fields[0] in ("die", "core"):
                box = db.DBox(*map(float, fields[1:5]))
                if fields[0] == "die":
                    die = box
            elif fields[0] == "macro":
                macros.append((fields[1], db.DBox(*map(float, fields[3:7]))))
            elif fields[0] == "cell":
                unit = "repair_buffers" if fields[2] == "buffer" else fields[1]
                cells.setdefault(unit, []).append(db.DBox(*map(float, fields[3:7])))
        except (IndexError, ValueError):
            fail(f"{unit_map}:{number}: cannot read '{line.strip()}'")
if die is None or die.empty():
    fail(f"{unit_map} gives no die area")
if not any(unit not in ("other", "repair_buffers", "clock_tree") for unit in cells):
    fail(f"{unit_map} is empty: no cell belongs to a unit")
print(f"unit picture: read {unit_map} ({sum(map(len, cells.values()))} cells, {len(macros)} macros)")

# Give units not in the table a spare colour
units = [entry for entry in UNITS if entry[0] in cells]
for index, unit in enumerate(sorted(set(cells) - {entry[0] for entry in UNITS})):
    units.insert(-3, (unit, unit.replace("_", " "), SPARE_COLOURS[index % len(SPARE_COLOURS)]))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design[0])
generator = db.TextGenerator.default_generator()


def add_text(layer, label, x, y, height=FONT_HEIGHT, centre=False, vertical=False):
    region = generator.text(label, layout.dbu, height / generator.dheight())
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    if centre:
        x -= box.width() * layout.dbu / 2
        y -= box.height() * layout.dbu / 2
    region.move(round(x / layout.dbu) - box.left, round(y / layout.dbu) - box.bottom)
    top.shapes(layer).insert(region)


# Draw the cells, one layer per unit
styles = []
for number, (unit, _, colour) in enumerate(units, 1):
    layer = layout.layer(number, 0, unit)
    for box in cells[unit]:
        top.shapes(layer).insert(box)
    styles.append((number, colour, 0, 0))

# Outline the die and the macros, and name each macro
outline_layer = layout.layer(100, 0, "outline")
macro_layer = layout.layer(101, 0, "macro")
text_layer = layout.layer(102, 0, "text")
top.shapes(outline_layer).insert(die)
for label, box in macros:
    top.shapes(macro_layer).insert(box)
    vertical = box.height() > 2 * box.width()
    length = box.height() if vertical else box.width()
    add_text(text_layer, label, box.center().x, box.center().y, min(FONT_HEIGHT, length / (0.75 * len(label) + 1)), True, vertical)
print(f"unit picture: drew {len(units)} unit layers and {len(macros)} macros")

# Place the legend and title under the die
columns = 4
pitch = die.width() / columns
row_height = 2.2 * FONT_HEIGHT
legend_top = die.bottom - row_height
for index, (unit, name, _) in enumerate(units):
    x = die.left + (index % columns) * pitch
    y = legend_top - (index // columns) * row_height
    top.shapes(layout.layer(1 + index, 0)).insert(db.DBox(x, y, x + 1.5 * FONT_HEIGHT, y + FONT_HEIGHT))
    add_text(text_layer, name, x + 2.2 * FONT_HEIGHT, y)
title_y = legend_top - ((len(units) - 1) // columns + 1) * row_height - 0.5 * FONT_HEIGHT
add_text(text_layer, f"{design[0]} {design[1]}   ingress west, egress east", die.left, title_y)

# Render with solid fills, the macros light with a black frame
# Layers later in the list are drawn on top, so the text comes last.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles += [(100, 0x000000, 1, 1), (101, 0xeeeeee, 0, 2), (102, 0x000000, 0, 0)]
for number, colour, pattern, frame_width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = 0x000000 if frame_width else colour
    properties.dither_pattern = pattern
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = 2 * FONT_HEIGHT
target = db.DBox(die.left - margin, title_y - margin, die.right + margin, die.top + margin)
height = round(width * target.height() / target.width())
view.save_image_with_options(picture, width, height, 0, 1, 0, target, False)
size = os.path.getsize(picture)
print(f"unit picture: wrote {picture} ({width} x {height} pixels, {size // 1024} kB)")
if size > 300 * 1024:
    print(f"unit picture: WARNING {picture} is over 300 kB")
