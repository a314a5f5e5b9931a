# ============================================================================
# gds_merge.py: routed DEF and the cells' layouts as one GDS
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--bondpad", help="GDS of the bond pad, one over each pad cell")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
config.lef_files = args.lef
config.read_lef_with_def = False

# Cells come from their own layouts, never from the LEF abstracts, so that
# the GDS holds every shape that the kit's decks check.
config.macro_resolution_mode = 2
config.macro_layout_files = args.gds
options.lefdef_config = config

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: the DEF has no cell {args.top}")

# A cell that the DEF places but no layout supplies would leave a hole in
# the GDS that only LVS finds. Some SRAM subcells are empty in the kit's own
# layouts, so only the cells that the DEF places are held to it.
empty = []
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    sys.exit("gds_merge: no layout for " + ", ".join(sorted(empty)[:20]))

# ----------------------------------------------------------------------------
# Bond pads
# ----------------------------------------------------------------------------

# The layout database holds no bond pads, because the kit gives them only
# as a layout. Each pad cell gets one, centred on its pad pin (5 to 75 um
# along the cell's outer edge). The kit's design rules recommend that metal
# leave a bond pad for at least 7 um (rule Pad.fR, section 6.9), and the pad
# cell's own metal at its outer edge is 3 um deep, so each bond pad stands
# 8 um out from the cell's edge and a strip of that length joins the two on
# every metal layer of the bond pad.
EXIT_UM = 8.0
METAL_LAYERS = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]
if args.bondpad:
    cells_before = {cell.cell_index() for cell in layout.each_cell()}
    layout.read(args.bondpad)
    bondpads = [cell for cell in layout.top_cells()
                if cell.cell_index() not in cells_before and cell.name != args.top]
    if len(bondpads) != 1:
        sys.exit(f"gds_merge: {args.bondpad} must hold one top cell")
    bondpad = bondpads[0]
    half = bondpad.bbox().height() / 2
    width = bondpad.bbox().width()
    exit_dbu = int(round(EXIT_UM / layout.dbu))
    centre_x = int(round(40.0 / layout.dbu))
    exit_layers = []
    for number, datatype in METAL_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is not None and not bondpad.bbox_per_layer(index).empty():
            exit_layers.append(index)
    if not exit_layers:
        sys.exit("gds_merge: the bond pad holds no metal layer")
    strip = db.Box(centre_x - width // 2, -exit_dbu, centre_x + width // 2, 0)
    pads = [instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_IOPad")]
    for instance in pads:
        centre = instance.trans * db.Point(centre_x, -half - exit_dbu)
        top.insert(db.CellInstArray(bondpad.cell_index(), db.Trans(db.Vector(centre.x, centre.y))))
        for index in exit_layers:
            top.shapes(index).insert(instance.trans * strip)
    print(f"GDS: {len(pads)} bond pads, {EXIT_UM} um exit strips on {len(exit_layers)} metal layers")

tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"gds_merge: top cells {tops}, expected only {args.top}")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(args.out, save)
print(f"GDS: {args.top} with {len(list(top.called_cells()))} cells written to {args.out}")
