# ============================================================================
# fill.py: front-end and lower-metal density fill
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"fill: no cell {args.top} in {args.input}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def mm2(region):
    return region.area() * dbu * dbu / 1e6


def shapes(number, datatype=0):
    region = db.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
    region.merge()
    return region


def fill_cell(name, boxes):
    cell = layout.create_cell(name)
    for number, datatype, (lx, ly, ux, uy) in boxes:
        cell.shapes(layout.layer(number, datatype)).insert(db.Box(um(lx), um(ly), um(ux), um(uy)))
    return cell


def fill(region, cell, pitch_x, pitch_y, margin=0.0):
    """Places the cell wherever its pitch box fits; returns the room left over."""
    remaining = db.Region()
    top.fill_region(region, cell.cell_index(), db.Box(0, 0, um(pitch_x), um(pitch_y)), None,
                    remaining, db.Vector(um(margin), um(margin)), None)
    return remaining


def density(number):
    drawn = shapes(number) + shapes(number, 22)
    drawn.merge()
    return 100.0 * drawn.area() / die_area


# ----------------------------------------------------------------------------
# Room inside the seal ring
# ----------------------------------------------------------------------------

# The holes of the EdgeSeal ring are the chip's inside, and fill stays
# 5 um clear of the ring.
edge_seal = shapes(39)
if edge_seal.is_empty():
    sys.exit("fill: the layout has no seal ring (EdgeSeal)")
inside = edge_seal.holes().sized(-um(5.0))
die_area = float(top.bbox().area())
trans = shapes(26)

# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------

# Front-end fill goes only where no cell stands. Every cell outline (rows,
# pads and SRAMs alike) is kept out with 1.5 um to spare, which covers the
# fill's spacing to Activ, GatPoly, Cont, NWell and the implants.
outlines = db.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("sealring"):
        outlines.insert(instance.bbox())
outlines.merge()
front_room = inside - outlines.sized(um(1.5)) - trans.sized(um(1.1)) \
    - shapes(1, 23) - shapes(5, 23)

# A tile holds an Activ square and a GatPoly block 1.1 um beside it, and
# the next tile's square stands 1.1 um beyond the block. Rows are 4.5 um
# apart, so the blocks keep 0.9 um between them. The rows of cells leave the
# chip under 10% GatPoly and near 33% Activ, so the tile, 37.7% GatPoly and
# 24.2% Activ, is weighted towards GatPoly to lift both over their 15% and
# 35% minimums.
front_cell = fill_cell("FILL_ACTIV_GATPOLY", [
    (1, 22, (0.0, 0.0, 3.4, 3.4)),
    (5, 22, (4.5, 0.0, 9.5, 3.6)),
])
remaining = fill(front_room, front_cell, 10.6, 4.5, margin=1.1)

# Room too small for a whole tile takes GatPoly blocks alone, the layer
# with the smaller margin over its minimum.
gate_cell = fill_cell("FILL_GATPOLY", [(5, 22, (0.0, 0.0, 5.0, 3.6))])
fill(remaining, gate_cell, 5.9, 4.5)
print(f"Fill: Activ {density(1):.1f}%, GatPoly {density(5):.1f}%, from {mm2(front_room):.3f} mm2 of room")

# ----------------------------------------------------------------------------
# Metal1 to Metal5
# ----------------------------------------------------------------------------

# Fill keeps 0.5 um from drawn metal (the rule asks 0.42) and from other
# fill. Large squares go first and 1 um squares take what is left. On
# Metal2 and Metal3, 1 um strips along the wiring direction come between
# the two and take the channels between parallel wires: with squares
# alone, 800 um windows of the wired core over the blob extractor stayed at
# 23.6% (Metal2) and 24.6% (Metal3) against the 25% local minimum. The
# other layers do without them, to stay clear of the 60% global maximum.
strips = {"Metal2": (1.0, 4.5, 1.5, 5.0), "Metal3": (4.5, 1.0, 5.0, 1.5)}
for number, name in [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]:
    drawn = shapes(number) + shapes(number, 2)
    room = inside - drawn.sized(um(0.5)) - trans.sized(um(1.0)) - shapes(160) \
        - shapes(number, 23) - shapes(number, 24)
    large = fill_cell(f"FILL_{name.upper()}_LARGE", [(number, 22, (0.0, 0.0, 2.5, 2.5))])
    small = fill_cell(f"FILL_{name.upper()}_SMALL", [(number, 22, (0.0, 0.0, 1.0, 1.0))])
    remaining = fill(room, large, 3.0, 3.0, margin=0.5)
    if name in strips:
        width, height, pitch_x, pitch_y = strips[name]
        strip = fill_cell(f"FILL_{name.upper()}_STRIP", [(number, 22, (0.0, 0.0, width, height))])
        remaining = fill(remaining, strip, pitch_x, pitch_y, margin=0.5)
    fill(remaining, small, 1.5, 1.5)
    print(f"Fill: {name} {density(number):.1f}%, from {mm2(room):.3f} mm2 of room")

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Each fill pattern is fitted to its own polygon, which can leave it off the
# kit's 5 nm drawing grid, so every fill instance is moved to the nearest
# grid point. The move is at most 2.5 nm, well inside the spacings above.
grid = um(0.005)
moved = 0
for instance in list(top.each_inst()):
    if not instance.cell.name.startswith("FILL_"):
        continue
    displacement = instance.trans.disp
    snapped = db.Vector(round(displacement.x / grid) * grid, round(displacement.y / grid) * grid)
    if snapped != displacement:
        array = instance.cell_inst
        array.trans = db.Trans(instance.trans.rot, instance.trans.is_mirror(), snapped)
        instance.cell_inst = array
        moved += 1
print(f"Fill: {moved} fill instances moved onto the 5 nm grid")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(args.output, save)
print(f"Fill: written to {args.output}")
