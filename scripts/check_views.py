# ============================================================================
# check_views.py: chip abstract against the routed DEF and GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract of the chip")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the chip")
parser.add_argument("--gds", required=True, help="merged GDS with the bond pads")
parser.add_argument("--bondpad-cell", required=True, help="cell name of the bond pad in the GDS")
parser.add_argument("--pads", type=int, required=True, help="bond pads of the chip, signal and supply")
parser.add_argument("--layer", default="TopMetal2", help="layer of the bond pads' pins")
args = parser.parse_args()

faults = []


def fault(text):
    faults.append(text)
    print(f"VIEWS CHECK: {text}")


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

lef_size = None
lef_pins = {}
pin = None
layer = None
with open(args.lef) as lef:
    for line in lef:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            lef_size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            lef_pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            lef_pins[pin].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        elif pin and words[0] in ("POLYGON", "PATH", "VIA"):
            fault(f"pin {pin} has a {words[0]}, which this check does not read")

if lef_size is None or not lef_pins:
    sys.exit("VIEWS CHECK FAIL: no SIZE or no PIN in the abstract")

# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------

def_units = None
die = None
def_pins = {}
with open(args.def_file) as def_file:
    in_pins = False
    name = None
    shape = None
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            def_units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            die = numbers
        elif words[0] == "PINS":
            in_pins = True
        elif in_pins and words[:2] == ["END", "PINS"]:
            break
        elif in_pins and words[0] == "-":
            name = words[1]
            def_pins[name] = []
        elif in_pins and "LAYER" in words:
            numbers = [float(word) for word in re.findall(r"-?\d+", line.split("LAYER")[1])]
            shape = numbers[-4:]
        elif in_pins and ("FIXED" in words or "PLACED" in words):
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if match.group(3) != "N":
                fault(f"DEF pin {name} is placed {match.group(3)}, which this check does not read")
                continue
            x, y = float(match.group(1)), float(match.group(2))
            def_pins[name].append(tuple(round(value / def_units, 3) for value in
                                        (x + shape[0], y + shape[1], x + shape[2], y + shape[3])))

if def_units is None or die is None or not def_pins:
    sys.exit("VIEWS CHECK FAIL: no UNITS, DIEAREA or PINS in the DEF")

# ----------------------------------------------------------------------------
# Bond pads of the GDS
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"VIEWS CHECK FAIL: the GDS has {len(tops)} top cells")
bondpads = []
for instance in tops[0].each_inst():
    if instance.cell.name == args.bondpad_cell:
        box = instance.dbbox()
        bondpads.append((round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
if not bondpads:
    sys.exit(f"VIEWS CHECK FAIL: no instance of {args.bondpad_cell} in the GDS")

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

die_size = ((die[2] - die[0]) / def_units, (die[3] - die[1]) / def_units)
if lef_size != die_size:
    fault(f"abstract is {lef_size[0]} x {lef_size[1]} um, die {die_size[0]} x {die_size[1]} um")

if set(lef_pins) != set(def_pins):
    fault(f"pins only in the abstract: {sorted(set(lef_pins) - set(def_pins))}, "
          f"only in the DEF: {sorted(set(def_pins) - set(lef_pins))}")

ports = [(name, shape) for name, shapes in lef_pins.items() for shape in shapes]
if len(ports) != args.pads:
    fault(f"{len(ports)} pin shapes in the abstract, {args.pads} bond pads expected")
if len(bondpads) != args.pads:
    fault(f"{len(bondpads)} bond pads in the GDS, {args.pads} expected")


def distance(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return dx + dy


unmatched = set(bondpads)
for name, (layer, box) in ports:
    if layer != args.layer:
        fault(f"pin {name} on {layer}, not {args.layer}")
    if box not in unmatched:
        fault(f"pin {name} at {box} is no bond pad of the GDS, or a second pin on one")
        continue
    unmatched.discard(box)

    # The pad terminal nearest to a bond pad must be one of its own port.
    nearest = min(((distance(box, terminal), other) for other, terminals in def_pins.items()
                   for terminal in terminals))
    if nearest[1] != name:
        fault(f"pin {name} at {box} lies in front of the terminal of {nearest[1]}")

for box in sorted(unmatched):
    fault(f"bond pad at {box} has no pin in the abstract")

supply = sum(len(shapes) for name, shapes in lef_pins.items() if name in ("VDD", "VSS", "IOVDD", "IOVSS"))
print(f"Views: {len(ports)} pins on bond pads ({len(ports) - supply} signal, {supply} supply), "
      f"{len(bondpads)} bond pads in the GDS")
if faults:
    sys.exit(f"VIEWS CHECK FAIL: {len(faults)} faults")
print("VIEWS CHECK PASS")
