# ============================================================================
# unit_picture.py: placed cells coloured by unit, with SRAMs and pads
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=860)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Groups and colours
# ----------------------------------------------------------------------------

# Cells are sorted by the first pattern that matches their instance name.
# The SRAM wrappers' capture registers go with the collars and the BIST
# controller, as in the table of units of Chitinar-DPD Specification,
# section 9.1.
units = [
    ("Pixel front end",  "u_fe",           "#e69f00", [r"u_core\.u_fe\."]),
    ("Blob extractor",   "u_blob",         "#56b4e9", [r"u_core\.u_blob\."]),
    ("Grid fitter",      "u_gfit",         "#009e73", [r"u_core\.u_gfit\."]),
    ("Symbol reader",    "u_sym",          "#f0e442", [r"u_core\.u_sym\."]),
    ("Sequence decoder", "u_seqd",         "#0072b2", [r"u_core\.u_seqd\."]),
    ("Host interface",   "u_spi, u_regs",  "#d55e00", [r"u_core\.u_spi\.", r"u_core\.u_regs\."]),
    ("Memory BIST",      "u_mbist, collars, wrappers", "#cc79a7",
     [r"u_core\.u_mbist\.", r"u_core\.u_\w+_collar\.", r"u_core\.u_\w+_ram\."]),
]
other_colour   = "#8c8c8c"
fill_colour    = "#ececec"
sram_colour    = "#d9dee6"
pad_colour     = "#4d4d4d"
spacer_colour  = "#b3b3b3"
die_colour     = "#f4f4f4"
text_colour    = "#000000"
fill_masters   = re.compile(r"sg13g2_(fill|decap)_\d+$")

patterns = [(index, re.compile(pattern))
            for index, unit in enumerate(units) for pattern in unit[3]]

# ----------------------------------------------------------------------------
# Cell outlines from the LEF
# ----------------------------------------------------------------------------

sizes = {}
classes = {}
for lef in args.lef:
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SITE" or (words[0] == "END" and macro and words[1:] == [macro]):
                macro = None
            elif macro and words[0] == "SIZE" and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = words[1].rstrip(";")

# ----------------------------------------------------------------------------
# Placed components from the DEF
# ----------------------------------------------------------------------------

def read_components(path):
    with open(path) as stream:
        text = stream.read()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die_match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units_match and die_match and section):
        sys.exit(f"unit_picture: no units, die area or components in {path}")
    scale = int(units_match.group(1))
    die = [int(value) / scale for value in die_match.groups()]
    components = []
    placement = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        found = placement.search(statement)
        if found is None:
            sys.exit(f"unit_picture: component {words[1]} is not placed")
        x, y, orientation = found.groups()
        components.append((words[1].replace("\\", ""), words[2],
                           int(x) / scale, int(y) / scale, orientation))
    return die, components

die, components = read_components(args.def_file)

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")

def layer(number):
    return layout.layer(number, 0)

die_layer    = layer(1)
fill_layer   = layer(2)
other_layer  = layer(3)
unit_layers  = [layer(10 + index) for index in range(len(units))]
sram_layer   = layer(30)
spacer_layer = layer(31)
pad_layer    = layer(32)
text_layer   = layer(40)

top.shapes(die_layer).insert(db.DBox(*die))

counts = [0] * len(units)
other_count = 0
fill_count = 0
srams = []
for name, master, x, y, orientation in components:
    if master not in sizes:
        sys.exit(f"unit_picture: no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    kind = classes.get(master, "CORE")
    if kind == "BLOCK":
        top.shapes(sram_layer).insert(box)
        srams.append((name, box))
    elif kind == "PAD":
        spacer = "Filler" in master or "Corner" in master
        top.shapes(spacer_layer if spacer else pad_layer).insert(box)
    elif fill_masters.match(master):
        top.shapes(fill_layer).insert(box)
        fill_count += 1
    else:
        for index, pattern in patterns:
            if pattern.match(name):
                top.shapes(unit_layers[index]).insert(box)
                counts[index] += 1
                break
        else:
            top.shapes(other_layer).insert(box)
            other_count += 1

for (title, prefix, _, _), count in zip(units, counts):
    print(f"Picture: {count:6d} cells  {title} ({prefix})")
print(f"Picture: {other_count:6d} cells  other (clocks, repair, spares, core level)")
print(f"Picture: {fill_count:6d} cells  fill and decap")
print(f"Picture: {len(srams):6d} SRAMs")
if 0 in counts or not srams:
    sys.exit("unit_picture: a unit or the SRAMs matched no instance")

# ----------------------------------------------------------------------------
# Labels and legend
# ----------------------------------------------------------------------------

# Text is drawn in the viewer's own bitmap font, whose size is set in pixels,
# so the legend is laid out in pixels of the finished picture.
side = die[2] - die[0]
margin = side * 0.01
pixel = (side + 2 * margin) / args.width

def write(text, x, y, centred=False):
    trans = db.DTrans(db.DVector(x, y))
    label = db.DText(text, trans)
    label.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)

# Each SRAM is labelled with the instance name of its wrapper.
for name, box in srams:
    label = name.split(".")[-2] if name.count(".") >= 2 else name
    write(label, box.center().x, box.center().y, centred=True)

entries = [(title, prefix, unit_layers[index]) for index, (title, prefix, _, _) in enumerate(units)]
entries += [("Other", "clocks, repair, spares, core level", other_layer),
            ("Fill and decap", "", fill_layer),
            ("Pads", "", pad_layer),
            ("Pad fillers and corners", "", spacer_layer)]
columns = 2
column_width = side / columns
row_height = 22 * pixel
swatch = 12 * pixel
legend_top = die[1] - 10 * pixel
for number, (title, prefix, entry_layer) in enumerate(entries):
    x = die[0] + (number % columns) * column_width
    y = legend_top - (number // columns + 1) * row_height
    top.shapes(entry_layer).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    write(f"{title} ({prefix})" if prefix else title, x + 2 * swatch, y)
legend_bottom = legend_top - ((len(entries) + columns - 1) // columns + 0.5) * row_height

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()

def paint(layer_index, colour):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

paint(die_layer, die_colour)
paint(fill_layer, fill_colour)
paint(other_layer, other_colour)
for unit_layer, unit in zip(unit_layers, units):
    paint(unit_layer, unit[2])
paint(sram_layer, sram_colour)
paint(spacer_layer, spacer_colour)
paint(pad_layer, pad_colour)
paint(text_layer, text_colour)
view.max_hier()

# A resolution of 2/3 makes the viewer take its larger bitmap font, which
# stays readable at this width.
target = db.DBox(die[0] - margin, legend_bottom - margin, die[2] + margin, die[3] + margin)
height = int(round(args.width * target.height() / target.width()))
view.save_image_with_options(args.out, args.width, height, 0, 1, 0.667, target, False)
print(f"Picture: {args.out}, {args.width} x {height} pixels")
