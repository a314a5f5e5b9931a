#!/usr/bin/env python3
# ============================================================================
# antenna_test_gds.py: inverter inputs on bare wires for the antenna check
# ============================================================================
"""Writes one GDS per case, each holding one kit inverter whose input pin
is joined through Via1 to a Metal2 wire and through Via2 to a Metal3 wire,
with no diode on the net. The wire lengths set the cumulative Metal3 ratio
of the input net."""

import argparse
import os
import sys

import klayout.db as db

# layer, datatype
METAL1 = (8, 0)
VIA1   = (19, 0)
METAL2 = (10, 0)
VIA2   = (29, 0)
METAL3 = (30, 0)
ACTIV  = (1, 0)
POLY   = (5, 0)

WIRE_WIDTH = 0.2
VIA_SIZE   = 0.19
PAD_SIZE   = 0.4
METAL2_RUN = 5.0

# case: target cumulative Metal3 ratio (area of Metal1 to Metal3 over gate area)
CASES = {
    "long":   1000.0,
    "short":  40.0,
    "margin": 210.0,
}


def region(cell, layer):
    return db.Region(cell.begin_shapes_rec(layer)).merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="standard-cell GDS of the kit")
    parser.add_argument("--cell", default="sg13g2_inv_1")
    parser.add_argument("--top", default="antenna_test")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    for name, ratio in CASES.items():
        layout = db.Layout()
        layout.read(args.cells)
        inverter = layout.cell(args.cell)
        if inverter is None:
            sys.exit(f"ANTENNA TEST FAIL: no cell {args.cell} in {args.cells}")
        um = 1.0 / layout.dbu

        metal1 = layout.layer(*METAL1)
        pins = [label for label in inverter.shapes(layout.layer(8, 25)).each() if label.is_text() and label.text.string == "A"]
        if len(pins) != 1:
            sys.exit(f"ANTENNA TEST FAIL: {args.cell} has {len(pins)} labels A on Metal1")
        point = pins[0].text.trans.disp
        pin = [polygon for polygon in region(inverter, metal1).each() if polygon.inside(point)]
        if len(pin) != 1:
            sys.exit(f"ANTENNA TEST FAIL: no Metal1 shape under label A of {args.cell}")

        # Gate area of the input
        gate = region(inverter, layout.layer(*POLY)) & region(inverter, layout.layer(*ACTIV))
        gate_area = gate.area() / um**2
        metal1_area = pin[0].area() / um**2

        top = layout.create_cell(args.top)
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
        x, y = point.x / um, point.y / um

        def box(layer, left, bottom, right, top_edge):
            top.shapes(layout.layer(*layer)).insert(
                db.DBox(left, bottom, right, top_edge).to_itype(layout.dbu))

        # Via1 on the pin, a short Metal2 run, Via2 and the Metal3 wire
        half_via, half_pad = VIA_SIZE / 2, PAD_SIZE / 2
        box(VIA1, x - half_via, y - half_via, x + half_via, y + half_via)
        box(METAL2, x - half_pad, y - half_pad, x + half_pad, y + METAL2_RUN)
        end = y + METAL2_RUN - half_pad
        box(VIA2, x - half_via, end - half_via, x + half_via, end + half_via)
        metal2_area = PAD_SIZE * (METAL2_RUN + half_pad)
        metal3_length = (ratio * gate_area - metal1_area - metal2_area - PAD_SIZE**2) / WIRE_WIDTH
        if metal3_length <= 0:
            sys.exit(f"ANTENNA TEST FAIL: case {name} needs a negative wire length")
        box(METAL3, x - half_pad, end - half_pad, x + half_pad, end + half_pad)
        box(METAL3, x + half_pad, end - WIRE_WIDTH / 2, x + half_pad + metal3_length, end + WIRE_WIDTH / 2)

        path = os.path.join(args.out_dir, f"{name}.gds")
        options = db.SaveLayoutOptions()
        options.select_cell(top.cell_index())
        layout.write(path, options)
        print(f"Antenna test: {name} {path}, gate {gate_area:.4f} um2, "
              f"Metal3 wire {metal3_length:.1f} um, ratio {ratio:.0f} planned")


if __name__ == "__main__":
    main()
