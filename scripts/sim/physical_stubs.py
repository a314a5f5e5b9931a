# ============================================================================
# physical_stubs.py: empty models of the layout's physical-only cells
# ============================================================================
"""Write an empty module for each cell that the netlist instantiates with
no connections (pad corners, pad fillers, bond pads) and that no model
file defines."""

import re
import sys


def main():
    netlist, output, *models = sys.argv[1:]

    defined = set()
    for path in models:
        with open(path) as model:
            defined.update(re.findall(r"^\s*module\s+(\w+)", model.read(), re.M))

    unconnected = set()
    with open(netlist) as design:
        for line in design:
            match = re.match(r"^\s*(\w+)\s+\\?\S+\s*\(\s*\)\s*;", line)
            if match:
                unconnected.add(match.group(1))

    with open(output, "w") as stubs:
        for name in sorted(unconnected - defined):
            stubs.write(f"module {name} ();\nendmodule\n")


if __name__ == "__main__":
    main()
