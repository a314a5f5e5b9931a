#!/usr/bin/env python3
# ============================================================================
# gfit_breakdown.py: grid fitter cells by function
# ============================================================================
"""Cells of the grid fitter by function.

Submodules are counted exactly from the unit synthesis with its hierarchy
kept. The fitter's own level is split in two: its registers by name, and its
other cells in proportion to a word-level cost of the operators that each
source line elaborates to, so that split is an estimate.
"""

import argparse
import collections
import json
import os
import re
import sys

# ----------------------------------------------------------------------------
# Functions
# ----------------------------------------------------------------------------

MODULE_FUNCTIONS = {
    "mac_lane": "Lanes (multiply-accumulate, registers, neighbour search)",
    "gf_feature": "Feature stage",
    "gf_fpu": "Floating-point add path",
    "recip_unit": "Reciprocal",
}

# Source regions of the own level, by the label or phase that opens them
REGION_FUNCTIONS = [
    (r"^(Read stream|Request registers|Read tags)", "Sequencer, bank port and stream"),
    (r"^(Floating-point registers|FPR )", "Matrix store: pivot-row registers, read and write selection"),
    (r"^(Issue to the FPU|Integer conversions)", "Floating-point add path"),
    (r"^Reciprocal", "Reciprocal"),
    (r"^Register reads", "Matrix store: pivot-row registers, read and write selection"),
    (r"^(Fixed-point coefficient|Coefficient writes)", "Coefficients: conversion and load"),
    (r"^(Sequencer state|Nearest-centre|Ring of a dot|Each bisection)", "Selection and move"),
    (r"^(Anchor and neighbours)", "Anchor and neighbour search"),
    (r"^(Directions|Octant)", "Reference direction and folds"),
    (r"^(Stages|Map groups|Map step|First dots|Port slots|Rounding to the nearest|Dots from this group)",
     "Assignment (map step) and output"),
    (r"^One adder pair for both sums", "Reference direction and folds"),
    (r"^(Initial map operands|Initial map values in the bank)", "Initial map"),
    (r"^FPU results are normalized", "Coefficients: conversion and load"),
    (r"^Register file writes", "Matrix store: pivot-row registers, read and write selection"),
    (r"^(A pivot's sign|The next pivot is read|Bank slots taken)", "Matrix store: sums and elimination control"),
    (r"^Matrix store and elimination", "Matrix store: sums and elimination control"),
    (r"^Sequencer$", "Sequencer, bank port and stream"),
    (r"^Lane-indexed reads", "Lane selects"),
    (r"^Defaults", "Sequencer, bank port and stream"),
    (r"^Floating-point results", "Matrix store: pivot-row registers, read and write selection"),
    (r"^P_(IDLE|ACCUMULATE|FINISH)", "Sequencer, bank port and stream"),
    (r"^P_(RING|MOVE)", "Selection and move"),
    (r"^P_(CENTRE|ANCHOR|SEARCH)", "Anchor and neighbour search"),
    (r"^P_(POWER|FOLD)", "Reference direction and folds"),
    (r"^P_INIT", "Initial map"),
    (r"^P_(ASSIGN|OUTPUT)", "Assignment (map step) and output"),
    (r"^P_STORE", "Matrix store: sums and elimination control"),
    (r"^P_SOLVE", "Matrix store: sums and elimination control"),
    (r"^P_COEF", "Coefficients: conversion and load"),
    (r"^default$", "Sequencer, bank port and stream"),
    (r"^Lane control", "Lane selects"),
    (r"^(Assertions|One access|Dot reads stay|The FPU takes|The map is only)", "Sequencer, bank port and stream"),
]
TABLES = "Tables (stages, sums, matrix entries, directions)"
TABLE_LABELS = (r"^(Constants|Phases|Read kinds|Feature modes|Lane operations|Floating-point "
                r"(destinations|constants)|Tables|Stage table|Lane sums|Matrix entries|Entry \(row|"
                r"Reference directions|Fraction bits|Lanes|State)")

# Own-level registers by name
REGISTER_FUNCTIONS = [
    (r"^(fpr_|loaded|pivot|row|column|rhs|settle|factor_wait|next_wait|next_issued|inverse_pending)",
     "Matrix store: pivot-row registers, read and write selection"),
    (r"^(issue_|delay_|convert_)", "Floating-point add path"),
    (r"^recip_", "Reciprocal"),
    (r"^(coef)", "Coefficients: conversion and load"),
    (r"^(ring_|edge_left|move_)", "Selection and move"),
    (r"^(anchor|best_|group_base|group_size|write_index|search_)", "Anchor and neighbour search"),
    (r"^(chunk|fold_|reference_|u_sum|v_sum|u_count|v_count|axis_)", "Reference direction and folds"),
    (r"^(init_)", "Initial map"),
    (r"^(stage|projective|used|base|group_cycle|u_result|v_result|field_result|map_)",
     "Assignment (map step) and output"),
    (r"^(store_|port_reserved|factor_row|recip_ahead|recip_ready|pivot_bad|next_pivot)",
     "Matrix store: sums and elimination control"),
    (r"^v_reversed", "Initial map"),
    (r"^(across|along|use_dot)", "Reference direction and folds"),
]
SEQUENCER = "Sequencer, bank port and stream"


def function_of(name, table, fallback):
    for pattern, function in table:
        if re.search(pattern, name):
            return function
    return fallback


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_stat(path):
    """Cells and flops of each module of the unit synthesis."""
    cells, flops = {}, collections.Counter()
    module = None
    for line in open(path):
        match = re.match(r"^=== (.+) ===", line)
        if match:
            module = match.group(1).lstrip("\\").split()[0]
            continue
        match = re.match(r"^\s+(\d+)\s+[\d.]+ cells$", line)
        if match and module:
            cells[module] = int(match.group(1))
            continue
        match = re.match(r"^\s+(\d+)\s+[\d.]+\s+(sg13g2_df\w+)$", line)
        if match and module:
            flops[module] += int(match.group(1))
    if "grid_fit" not in cells:
        sys.exit(f"gfit_breakdown: no grid_fit module in {path}")
    return cells, flops


def read_registers(path):
    """Own-level flops of the netlist, counted by register name."""
    groups = collections.Counter()
    inside = False
    for line in open(path):
        if re.match(r"^module grid_fit\b", line):
            inside = True
        elif line.startswith("endmodule"):
            inside = False
        elif inside:
            match = re.match(r"^\s+(sg13g2_df\w+)\s+\\?(\S+)", line)
            if match:
                groups[re.sub(r"(\[\d+\])*\$.*$|\[.*$", "", match.group(2))] += 1
    if not groups:
        sys.exit(f"gfit_breakdown: no own-level register of grid_fit in {path}")
    return groups


def region_anchors(source):
    """Lines that open a region of the own level: section labels and phase arms.

    Labels inside a region only name its steps, so only labels at the
    module's own indent open one, and a default arm only at the phases' indent.
    """
    anchors = []
    phase_indent = None
    in_phases = False
    for number, line in enumerate(open(source), start=1):
        label = re.match(r"^( {4}| {12})// ([A-Z][^.]*?)\s*$", line)
        phase = re.match(r"^(\s+)((P_[A-Z]+)(,\s*P_[A-Z]+)*|default)\s*:\s*begin", line)
        if label and len(label.group(1)) == 4:
            in_phases = False
            anchors.append((number, label.group(2)))
        elif label and not in_phases:
            anchors.append((number, label.group(2)))
        elif phase and phase.group(2) != "default":
            phase_indent = phase.group(1)
            in_phases = True
            anchors.append((number, phase.group(2)))
        elif phase and phase.group(1) == phase_indent:
            anchors.append((number, "default"))
    return anchors


def cost(cell):
    """Gate cost of a word-level cell, relative to a two-input gate."""
    parameters = cell["parameters"]

    def value(name):
        text = parameters.get(name, "0")
        return int(text, 2) if isinstance(text, str) else int(text)

    kind = cell["type"]
    width = value("Y_WIDTH") or value("WIDTH")
    if kind == "$mux":
        return value("WIDTH")
    if kind == "$pmux":
        return value("WIDTH") * value("S_WIDTH")
    if kind in ("$add", "$sub", "$neg"):
        return 3 * width
    if kind == "$mul":
        return 1.2 * min(value("A_WIDTH"), width) * min(value("B_WIDTH"), width)
    if kind in ("$lt", "$le", "$gt", "$ge"):
        return 2 * max(value("A_WIDTH"), value("B_WIDTH"))
    if kind in ("$eq", "$ne", "$eqx", "$nex"):
        return max(value("A_WIDTH"), value("B_WIDTH"))
    if kind in ("$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx"):
        return width * max(1, value("B_WIDTH"))
    if kind.startswith("$reduce") or kind.startswith("$logic"):
        return max(1, value("A_WIDTH"))
    if "dff" in kind.lower() or kind in ("$check", "$print", "$assert"):
        return 0
    return width


def own_level_costs(words, source):
    """Word-level cost of the own level's source lines, by function."""
    anchors = region_anchors(source)
    name = source.split("/")[-1]
    costs = collections.Counter()
    seen = 0
    design = json.load(open(words))
    for module in design["modules"].values():
        for cell in module["cells"].values():
            lines = re.findall(r"([\w.]+\.sv):(\d+)", cell.get("attributes", {}).get("src", ""))
            if not lines or lines[0][0] != name:
                continue
            seen += 1
            line = int(lines[0][1])
            label = None
            for number, text in anchors:
                if number > line:
                    break
                label = text
            if label is None or re.search(TABLE_LABELS, label):
                costs[TABLES] += cost(cell)
            else:
                costs[function_of(label, REGION_FUNCTIONS, f"Other ({label})")] += cost(cell)
    if seen == 0:
        sys.exit(f"gfit_breakdown: no cell of {name} in {words}")
    return costs


def strip_assertions(sources, folder):
    """Copies of the sources with every concurrent assertion blanked.

    The open tool's reader takes no property implication, and the copies keep
    every line in its place, so that source lines still name their regions.
    """
    os.makedirs(folder, exist_ok=True)
    for source in sources:
        text = open(source).read()
        output = []
        position = 0
        for match in re.finditer(r"\bassert\s+property\s*\(", text):
            if match.start() < position:
                continue
            depth = 0
            end = match.end() - 1
            while True:
                if end >= len(text):
                    sys.exit(f"gfit_breakdown: unterminated assertion in {source}")
                depth += {"(": 1, ")": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            tail = re.match(r"\s*(else[^;]*)?;", text[end:], re.S)
            if not tail:
                sys.exit(f"gfit_breakdown: assertion without an end in {source}")
            end += tail.end()
            output.append(text[position:match.start()])
            output.append(re.sub(r"[^\n]", " ", text[match.start():end]))
            position = end
        output.append(text[position:])
        with open(os.path.join(folder, os.path.basename(source)), "w") as copy:
            copy.write("".join(output))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--strip-assertions":
        strip_assertions(sys.argv[3:], sys.argv[2])
        return

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--words", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--units", help="units report of the chip's synthesis")
    arguments = parser.parse_args()

    cells, flops = read_stat(arguments.stat)
    registers = read_registers(arguments.netlist)
    costs = own_level_costs(arguments.words, arguments.source)

    own_cells = cells["grid_fit"]
    own_flops = flops["grid_fit"]
    if sum(registers.values()) != own_flops:
        sys.exit(f"gfit_breakdown: {sum(registers.values())} own-level registers in the netlist, "
                 f"{own_flops} in the report")
    own_logic = own_cells - own_flops
    total_cost = sum(costs.values())

    functions = collections.Counter()
    function_flops = collections.Counter()
    for module, count in cells.items():
        base = re.sub(r"\$\d+$", "", module)
        if base in MODULE_FUNCTIONS:
            functions[MODULE_FUNCTIONS[base]] += count
            function_flops[MODULE_FUNCTIONS[base]] += flops[module]
    shares = {function: round(own_logic * value / total_cost) for function, value in costs.items()}
    shares[max(shares, key=shares.get)] += own_logic - sum(shares.values())
    for function, count in shares.items():
        functions[function] += count
    for register, count in registers.items():
        function = function_of(register, REGISTER_FUNCTIONS, SEQUENCER)
        functions[function] += count
        function_flops[function] += count

    total = sum(count for module, count in cells.items() if module != "design")
    print("Grid fitter cells by function (unit synthesis, LANES = 2)")
    print(f"{'Function':62s} {'cells':>7s} {'flops':>6s} {'share':>6s}")
    for function, count in functions.most_common():
        print(f"{function:62s} {count:7d} {function_flops[function]:6d} {100.0 * count / total:5.1f}%")
    print(f"{'Total':62s} {sum(functions.values()):7d} {sum(function_flops.values()):6d}")
    print(f"Unit synthesis: {total} cells, own level {own_cells} ({own_flops} flops)")
    for module in sorted(cells):
        if module not in ("design",):
            print(f"Module: {module} {cells[module]} cells, {flops[module]} flops")

    print()
    print("Own-level registers by name")
    for register, count in registers.most_common():
        print(f"Register: {register:24s} {count:5d}  {function_of(register, REGISTER_FUNCTIONS, SEQUENCER)}")

    if arguments.units:
        for line in open(arguments.units):
            fields = line.split()
            if fields and fields[0] == "u_gfit":
                print()
                print(f"Chip synthesis: u_gfit {fields[1]} cells, {fields[2]} flops")
                break
        else:
            sys.exit(f"gfit_breakdown: no u_gfit row in {arguments.units}")


if __name__ == "__main__":
    main()
