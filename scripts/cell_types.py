#!/usr/bin/env python3
# ============================================================================
# cell_types.py: cells of one unit by master and kind
# ============================================================================

import argparse
import collections
import re
import sys

KINDS = [
    ("flops",        r"^sg13g2_(s?df|dl)"),
    ("mux2, mux4",   r"^sg13g2_mux[24]_"),
    ("and-or",       r"^sg13g2_(a2|o2)"),
    ("nand, nor",    r"^sg13g2_n(and|or)"),
    ("and, or",      r"^sg13g2_(and|or)"),
    ("xor, xnor",    r"^sg13g2_x"),
    ("inverters",    r"^sg13g2_inv_"),
    ("buffers",      r"^sg13g2_buf_"),
    ("ties",         r"^sg13g2_tie"),
]

INSTANCE = re.compile(r"^\s+(sg13g2_\w+)\s+\\?(\S+)\s*\(")
MODULE = re.compile(r"^module\s+\\?([^\s(]+)")
SUBMODULE = re.compile(r"^\s+\\?([A-Za-z_][\w$]*)\s+\\?(\S+)\s*\(")


def kind_of(master):
    for kind, pattern in KINDS:
        if re.match(pattern, master):
            return kind
    return "other"


def flat_counts(path, unit):
    # Cells of the flat netlist whose name lies under the unit's instance
    prefix = "u_core." + unit + "."
    counts = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(2).startswith(prefix):
                counts[match.group(1)] += 1
    return counts


def hierarchical_counts(path, top):
    # Cells of every module, times its instances below the top
    cells = collections.defaultdict(collections.Counter)
    children = collections.defaultdict(list)
    module = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                continue
            if module is None:
                continue
            match = INSTANCE.match(line)
            if match:
                cells[module][match.group(1)] += 1
                continue
            match = SUBMODULE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                children[module].append(match.group(1))
    if top not in cells and top not in children:
        sys.exit(f"cell_types: no module {top} in {path}")
    counts = collections.Counter()

    # An instance of no module of the netlist is a macro.
    def add(name):
        counts.update(cells[name])
        for child in children[name]:
            if child in cells or child in children:
                add(child)
            else:
                counts[child] += 1

    add(top)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Cells of one unit by master and kind")
    parser.add_argument("netlist")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--unit", help="instance under u_core in a flat netlist with paths")
    group.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--masters", action="store_true", help="also list every master")
    args = parser.parse_args()

    counts = flat_counts(args.netlist, args.unit) if args.unit else hierarchical_counts(args.netlist, args.top)
    if not counts:
        sys.exit(f"cell_types: no cell found in {args.netlist}")

    kinds = collections.Counter()
    for master, count in counts.items():
        kinds[kind_of(master)] += count
    print(f"Cells: {sum(counts.values())}")
    for kind, _ in KINDS + [("other", None)]:
        print(f"Kind: {kind:<12} {kinds[kind]:6d}")
    if args.masters:
        for master in sorted(counts):
            print(f"Master: {master:<20} {counts[master]:6d}")


if __name__ == "__main__":
    main()
