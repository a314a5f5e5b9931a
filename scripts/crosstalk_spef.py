#!/usr/bin/env python3
# ============================================================================
# crosstalk_spef.py: coupling capacitors grounded with a Miller factor
# ============================================================================
"""Rewrite the coupling capacitors of an extracted SPEF as ground capacitors,
scaled by the Miller factor of the victim net (one factor for clock nets,
one for data nets), and list each net's coupling share and aggressors."""

import argparse
import collections
import os
import re
import sys

HEADER_UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$")
D_NET = re.compile(r"^\*D_NET\s+(\S+)\s+(\S+)\s*$")
CONN = re.compile(r"^\*[IP]\s+(\S+)\s")
NUMBER = re.compile(r"^[-+]?\d+(\.\d*)?([eE][-+]?\d+)?$")
CAP_TO_FF = {"PF": 1000.0, "FF": 1.0}


def fail(message):
    print(f"CROSSTALK SPEF FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_names(path, what):
    try:
        with open(path) as handle:
            names = {line.rstrip("\n") for line in handle if line.strip()}
    except OSError as error:
        fail(f"cannot read the {what}: {error}")
    if not names:
        fail(f"the {what} {path} is empty")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="extracted SPEF with coupling capacitors")
    parser.add_argument("--design-nets", required=True, help="every net of the design, one a line")
    parser.add_argument("--clock-nets", required=True, help="nets of the clock networks, one a line")
    parser.add_argument("--data-factor", type=float, required=True)
    parser.add_argument("--clock-factor", type=float, required=True)
    parser.add_argument("--out", required=True, help="rewritten SPEF")
    parser.add_argument("--nets", required=True, help="table of each net's capacitance and aggressors")
    args = parser.parse_args()

    for factor in (args.data_factor, args.clock_factor):
        if not 0.0 <= factor <= 2.0:
            fail(f"Miller factor {factor} outside 0 to 2")

    design_nets = read_names(args.design_nets, "design's net list")
    clock_nets = read_names(args.clock_nets, "clock net list")
    unknown_clocks = clock_nets - design_nets
    if unknown_clocks:
        fail(f"{len(unknown_clocks)} clock nets are not in the design, e.g. {sorted(unknown_clocks)[0]}")

    if not os.path.isfile(args.spef):
        fail(f"no SPEF at {args.spef}")
    if os.path.getsize(args.spef) == 0:
        fail(f"the SPEF {args.spef} is empty")

    # ------------------------------------------------------------------------
    # First pass: names, nets, capacitors
    # ------------------------------------------------------------------------

    names = {}
    unit_ff = None
    nets = []
    pin_net = {}
    section = "header"
    current = None
    with open(args.spef) as handle:
        lines = handle.read().split("\n")

    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith("//"):
            continue
        keyword = fields[0]
        if section in ("header", "names", "ports"):
            unit = HEADER_UNIT.match(line)
            if unit:
                unit_ff = float(unit.group(1)) * CAP_TO_FF[unit.group(2)]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif section == "names" and len(fields) == 2 and keyword.startswith("*"):
                names[keyword] = unescape(fields[1])
            if keyword != "*D_NET":
                continue
        if keyword == "*D_NET":
            match = D_NET.match(line)
            if not match:
                fail(f"line {number}: unparsed net header {line!r}")
            net_id = match.group(1)
            current = {"id": net_id, "name": unescape(names.get(net_id, net_id)), "header": number - 1,
                       "pins": set(), "ground": 0.0, "coupling": []}
            nets.append(current)
            section = "conn"
        elif keyword == "*CONN":
            section = "conn"
        elif keyword == "*CAP":
            section = "cap"
        elif keyword == "*RES":
            section = "res"
        elif keyword == "*END":
            section = "between"
            current = None
        elif keyword.startswith("*") and section != "cap":
            if section == "conn":
                match = CONN.match(line)
                if not match:
                    fail(f"line {number}: unparsed connection {line!r}")
                current["pins"].add(match.group(1))
                pin_net[match.group(1)] = current
            elif section not in ("res", "between"):
                fail(f"line {number}: unexpected {keyword} in section {section}")
        elif section == "cap":
            if len(fields) == 3 and NUMBER.match(fields[2]):
                current["ground"] += float(fields[2])
            elif len(fields) == 4 and NUMBER.match(fields[3]):
                current["coupling"].append((number - 1, fields[1], fields[2], float(fields[3])))
            else:
                fail(f"line {number}: unparsed capacitor {line!r}")
        elif section == "res":
            if len(fields) != 4 or not NUMBER.match(fields[3]):
                fail(f"line {number}: unparsed resistor {line!r}")
        else:
            fail(f"line {number}: unparsed line {line!r}")

    if unit_ff is None:
        fail("the SPEF gives no *C_UNIT")
    if not nets:
        fail("the SPEF holds no *D_NET section")
    couplings = sum(len(net["coupling"]) for net in nets)
    if couplings == 0:
        fail("the SPEF holds no coupling capacitor, so it was extracted without coupling "
             "or read back with coupling grounded")

    spef_names = {net["name"] for net in nets}
    unknown = sorted(spef_names - design_nets)
    if unknown:
        fail(f"{len(unknown)} of {len(spef_names)} SPEF nets are not in the design, e.g. {unknown[0]}")

    # ------------------------------------------------------------------------
    # Second pass: each coupling capacitor on its victim's node
    # ------------------------------------------------------------------------

    def node_net(node):
        if node in pin_net:
            return pin_net[node]
        return by_id.get(node.split(":")[0])

    by_id = {net["id"]: net for net in nets}
    clock_count = 0
    table = []
    for net in nets:
        is_clock = net["name"] in clock_nets
        clock_count += is_clock
        factor = args.clock_factor if is_clock else args.data_factor
        aggressors = collections.Counter()
        coupling = 0.0
        for index, first, second, cap in net["coupling"]:
            first_net = node_net(first)
            second_net = node_net(second)
            if first_net is net and second_net is not net:
                own, other = first, second_net
            elif second_net is net and first_net is not net:
                own, other = second, first_net
            else:
                fail(f"line {index + 1}: coupling capacitor {first} {second} does not join "
                     f"net {net['name']} to another net")
            if other is None:
                fail(f"line {index + 1}: node {first if own == second else second} belongs to no net")
            lines[index] = f"{lines[index].split()[0]} {own} {cap * factor:.6g}"
            coupling += cap
            aggressors[other["name"]] += cap
        total = net["ground"] + factor * coupling
        lines[net["header"]] = f"*D_NET {net['id']} {total:.6g}"
        table.append((net, is_clock, coupling, aggressors))

    if clock_count == 0:
        fail("no clock net of the list has parasitics in the SPEF")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))

    # ------------------------------------------------------------------------
    # Net table
    # ------------------------------------------------------------------------

    with open(args.nets, "w") as handle:
        handle.write("net\tkind\tground_ff\tcoupling_ff\tshare\taggressors\n")
        for net, is_clock, coupling, aggressors in table:
            ground_ff = net["ground"] * unit_ff
            coupling_ff = coupling * unit_ff
            total_ff = ground_ff + coupling_ff
            share = coupling_ff / total_ff if total_ff > 0 else 0.0
            top = ",".join(f"{name}={cap * unit_ff:.3f}" for name, cap in aggressors.most_common(3))
            handle.write(f"{net['name']}\t{'clock' if is_clock else 'data'}\t{ground_ff:.4f}\t"
                         f"{coupling_ff:.4f}\t{share:.4f}\t{top}\n")

    print(f"Crosstalk SPEF: {len(nets)} nets ({clock_count} clock), {couplings} coupling capacitors, "
          f"data factor {args.data_factor:g}, clock factor {args.clock_factor:g}")


if __name__ == "__main__":
    main()
