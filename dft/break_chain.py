# ============================================================================
# break_chain.py: netlist copy with one scan link skipped
# ============================================================================
"""Usage: break_chain.py NETLIST ORDER CHAIN POSITION OUT.v

The flop at POSITION of CHAIN (ORDER as netlist_circuit.py --order writes
it) takes its scan data from the flop three places before it, so the chain
loses two flops. The front end must reject the copy."""

import re
import sys


def cell_span(text, instance):
    start = text.find(f" \\{instance} ")
    if start < 0:
        start = text.find(f" {instance} ")
    if start < 0:
        sys.exit(f"break_chain: no instance {instance}")
    return start, text.index(";", start)


def main():
    netlist, order_path, chain, position, output = sys.argv[1:]
    chain, position = int(chain), int(position)
    with open(order_path) as order_file:
        flops = [fields[2] for fields in map(str.split, order_file) if int(fields[0]) == chain]
    if not 3 <= position < len(flops):
        sys.exit(f"break_chain: chain {chain} has {len(flops)} flops, position {position} is out of range")

    text = open(netlist).read()
    start, end = cell_span(text, flops[position - 3])
    source = re.search(r"\.Q\(([^)]*)\)", text[start:end])
    if not source:
        sys.exit(f"break_chain: {flops[position - 3]} has no Q connection")

    start, end = cell_span(text, flops[position])
    cell, count = re.subn(r"\.SCD\([^)]*\)", lambda match: f".SCD({source.group(1)})", text[start:end])
    if count != 1:
        sys.exit(f"break_chain: {flops[position]} has {count} SCD connections")
    with open(output, "w") as copy:
        copy.write(text[:start] + cell + text[end:])
    print(f"break_chain: {flops[position]} now shifts from {flops[position - 3]}")


if __name__ == "__main__":
    main()
