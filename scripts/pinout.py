# ============================================================================
# pinout.py: pad table of the chip from its final layout
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for port names and directions")
parser.add_argument("--gds", required=True, help="final merged GDS, for pads and bond pads")
parser.add_argument("--top", default="dpd_chip")
parser.add_argument("--bondpad", default="bondpad_70x70", help="cell name of the bond pad in the GDS")
parser.add_argument("--pads", type=int, default=50, help="number of pads the ring must hold")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"pinout: {message}")


# ----------------------------------------------------------------------------
# DEF: die, pad instances and port terminals
# ----------------------------------------------------------------------------

def read_def(path):
    units = None
    die = None
    pads = {}
    pins = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                if section == "PINS":
                    break
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                if statement[2].startswith("sg13g2_IOPad"):
                    pads[statement[1]] = statement[2]
            else:
                pins[statement[1]] = read_pin(statement)
            statement = []
    if units is None or die is None or not pads or not pins:
        fail(f"{path} lacks UNITS, DIEAREA, pad components or PINS")
    scale = 1.0 / units
    for pin in pins.values():
        pin["ports"] = [(x * scale, y * scale) for x, y in pin["ports"]]
    return [value * scale for value in die], pads, pins


# Each port's terminal is a rectangle around its placement point, so the
# rectangle's centre is taken as the port's place.
def read_pin(words):
    pin = {"direction": None, "use": "SIGNAL", "ports": []}
    rectangle = (0, 0)
    for index, word in enumerate(words):
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            corners = [int(words[index + i]) for i in (3, 4, 7, 8)]
            rectangle = ((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y = int(words[index + 2]), int(words[index + 3])
            pin["ports"].append((x + rectangle[0], y + rectangle[1]))
    return pin


die, def_pads, def_pins = read_def(args.def_file)
die_x0, die_y0, die_x1, die_y1 = die

# ----------------------------------------------------------------------------
# GDS: pad cells and bond pads
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")

# The seal ring spans the die, so the GDS outline must be the DEF's die.
outline = top.dbbox()
if max(abs(outline.left - die_x0), abs(outline.bottom - die_y0),
       abs(outline.right - die_x1), abs(outline.top - die_y1)) > 0.001:
    fail(f"GDS outline {outline} differs from the DEF die {die}")

# The DEF reader keeps each instance name as property 1 of its GDS instance.
pads = {}
bondpads = []
for instance in top.each_inst():
    cell_name = instance.cell.name
    if cell_name == args.bondpad:
        bondpads.append(instance.dbbox().center())
    elif cell_name.startswith("sg13g2_IOPad"):
        name = instance.property(1)
        if name is None:
            fail(f"a {cell_name} instance in the GDS carries no instance name")
        pads[str(name)] = {"cell": cell_name, "box": instance.dbbox()}

if len(pads) != args.pads:
    fail(f"the GDS holds {len(pads)} pad cells, {args.pads} expected")
if len(bondpads) != args.pads:
    fail(f"the GDS holds {len(bondpads)} bond pads, {args.pads} expected")
if {name: pad["cell"] for name, pad in pads.items()} != def_pads:
    fail("the pad instances and cells of the GDS and the DEF differ")

# ----------------------------------------------------------------------------
# Sides and bond pads
# ----------------------------------------------------------------------------

for name, pad in pads.items():
    box = pad["box"]
    gaps = {"west": box.left - die_x0, "east": die_x1 - box.right,
            "south": box.bottom - die_y0, "north": die_y1 - box.top}
    pad["side"] = min(gaps, key=gaps.get)
    pad["bondpads"] = []


def outside(pad, point):
    box = pad["box"]
    side = pad["side"]
    if side in ("west", "east"):
        along = box.bottom <= point.y <= box.top
        beyond = point.x < box.left if side == "west" else point.x > box.right
    else:
        along = box.left <= point.x <= box.right
        beyond = point.y < box.bottom if side == "south" else point.y > box.top
    return along and beyond


# Every bond pad stands beyond the outer edge of exactly one pad cell.
for point in bondpads:
    owners = [pad for pad in pads.values() if outside(pad, point)]
    if len(owners) != 1:
        fail(f"bond pad at ({point.x:.3f}, {point.y:.3f}) lies beyond {len(owners)} pad cells")
    owners[0]["bondpads"].append(point)
for name, pad in pads.items():
    if len(pad["bondpads"]) != 1:
        fail(f"{name} has {len(pad['bondpads'])} bond pads")
    pad["centre"] = pad["bondpads"][0]

# ----------------------------------------------------------------------------
# Port names and directions
# ----------------------------------------------------------------------------

# A pad's port is the DEF terminal that lies on the pad cell.
for pin_name, pin in def_pins.items():
    for x, y in pin["ports"]:
        owners = [pad for pad in pads.values() if pad["box"].contains(db.DPoint(x, y))]
        if len(owners) != 1:
            fail(f"terminal of {pin_name} at ({x:.3f}, {y:.3f}) lies on {len(owners)} pad cells")
        if "pin" in owners[0]:
            fail(f"{owners[0]['pin']} and {pin_name} share a pad")
        owners[0]["pin"] = pin_name
        owners[0]["use"] = pin["use"]
        owners[0]["direction"] = pin["direction"]

pad_kinds = {
    "sg13g2_IOPadIn": ("SIGNAL", "INPUT", "in"),
    "sg13g2_IOPadOut16mA": ("SIGNAL", "OUTPUT", "out"),
    "sg13g2_IOPadVdd": ("POWER", "INOUT", "power"),
    "sg13g2_IOPadVss": ("GROUND", "INOUT", "ground"),
    "sg13g2_IOPadIOVdd": ("POWER", "INOUT", "power"),
    "sg13g2_IOPadIOVss": ("GROUND", "INOUT", "ground"),
}

# The geometric match must agree with the pad names of the floorplan:
# u_pad_<port> without bus brackets, or u_pad_<side>_<supply><n>.
for name, pad in pads.items():
    if "pin" not in pad:
        fail(f"{name} carries no terminal in the DEF")
    if pad["cell"] not in pad_kinds:
        fail(f"{name} is a {pad['cell']}, which the table does not know")
    use, direction, label = pad_kinds[pad["cell"]]
    if (pad["use"], pad["direction"]) != (use, direction):
        fail(f"{name} ({pad['cell']}) carries {pad['pin']} as {pad['use']} {pad['direction']}")
    if use == "SIGNAL":
        matches = name == "u_pad_" + pad["pin"].replace("[", "").replace("]", "")
    else:
        stem = f"u_pad_{pad['side']}_{pad['pin'].lower()}"
        matches = name.startswith(stem) and name[len(stem):].isdigit()
    if not matches:
        fail(f"{name} on the {pad['side']} side carries {pad['pin']}")
    pad["label"] = label

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Sides and orders follow the pad order of the interface: west and east from
# north to south, north and south from west to east.
rows = []
for side in ["west", "north", "east", "south"]:
    members = [(name, pad) for name, pad in pads.items() if pad["side"] == side]
    if side in ("west", "east"):
        members.sort(key=lambda item: -item[1]["centre"].y)
    else:
        members.sort(key=lambda item: item[1]["centre"].x)
    for position, (name, pad) in enumerate(members, start=1):
        rows.append([f"``{pad['pin']}``", side, str(position), f"``{name}``", f"``{pad['cell']}``",
                     pad["label"], f"{pad['centre'].x - die_x0:.3f}", f"{pad['centre'].y - die_y0:.3f}"])

lines = [
    ".. Generated by scripts/pinout.py (make pinout) from the final GDS and DEF. Do not edit.",
    "",
    f"The die measures {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um. Its {len(rows)} pads are listed in the",
    "following table, each side in the pad order of the Chitinar-DPD Interface,",
    "section 2.2. Bond pad centres are read from the final GDS and given from the",
    "die's lower left corner. Port names and directions are those of the final",
    "DEF.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 14 8 7 22 20 9 10 10",
    "",
]
header = ["Name", "Side", "Order", "Pad instance", "Pad cell", "Direction", "X (um)", "Y (um)"]
for row in [header] + rows:
    lines.append(f"   * - {row[0]}")
    lines.extend(f"     - {value}" for value in row[1:])

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"pinout: {len(rows)} pads written to {args.out}")
