# ============================================================================
# saif_cells.py: net activity copied onto the cells' pins
# ============================================================================
"""The four-state simulator records the nets of the scope alone, while the
timer takes activity from the pins of each cell instance below the scope.
Every pin of every cell in the flat netlist is given the record of its net,
which is exact in a run without delays. A pin without a record fails the
run, as do a record of another length than the window and a net whose
toggle count differs from the one that the window must hold."""

import argparse
import re
import sys

FIELDS = re.compile(r"\((T0|T1|TX|TZ|TB|TC|IG) (\d+)\)")
NET_RECORD = re.compile(r"^\s*\(((?:\\.|[^\s()\\])+)\s+(\(.*\))\s*\)\s*$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
NET_NAME = re.compile(r"\\\S+|[^{},\s]+")
CONSTANT = re.compile(r"^\d*'[bh][01xz]+$|^[01]$", re.I)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def saif_name(name):
    return re.sub(r"([\[\]()\\\s])", r"\\\1", name)


# ----------------------------------------------------------------------------
# Netlist pins
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    cells = []
    for match in INSTANCE.finditer(text):
        kind, name, body = match.groups()
        if kind in KEYWORDS or not body.strip().startswith("."):
            continue
        pins = []
        for port, nets in PIN.findall(body):
            if not nets:
                continue
            names = NET_NAME.findall(nets)
            if nets.startswith("{"):
                width = len(names)
                pins += [(f"{port}[{width - 1 - index}]", net) for index, net in enumerate(names)]
            else:
                pins.append((port, names[0]))
        cells.append((plain(name), [(port, net if CONSTANT.match(net) else plain(net)) for port, net in pins]))
    return cells


# ----------------------------------------------------------------------------
# Records of the scope's nets
# ----------------------------------------------------------------------------
def read_saif(path):
    head, records = [], {}
    with open(path) as source:
        lines = source.read().splitlines()
    index = 0
    while index < len(lines) and lines[index].strip() != "(NET":
        head.append(lines[index])
        index += 1
    if index == len(lines):
        sys.exit(f"SAIF CELLS FAIL: {path} holds no NET block")
    index += 1
    while index < len(lines) and lines[index].strip() != ")":
        match = NET_RECORD.match(lines[index])
        if not match or not FIELDS.search(match.group(2)):
            sys.exit(f"SAIF CELLS FAIL: {path} line {index + 1} unparsed: {lines[index].strip()}")
        records[plain(match.group(1))] = match.group(2)
        index += 1
    tail = [line for line in lines[index + 1:] if line.strip()]
    scopes = sum(1 for line in head if line.strip().startswith("(INSTANCE"))
    if any(line.strip() != ")" for line in tail) or len(tail) != scopes + 1:
        sys.exit(f"SAIF CELLS FAIL: {path} holds more than the nets of one scope")
    return head, records, tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("source", help="record of the scope's nets")
    parser.add_argument("target", help="record with every cell's pins")
    parser.add_argument("--duration", type=int, help="window length in ticks of the record")
    parser.add_argument("--expect", action="append", default=[], metavar="NET=TOGGLES",
                        help="toggle count that a net must show in the window")
    args = parser.parse_args()
    netlist_path, source_path, target_path = args.netlist, args.source, args.target
    cells = read_netlist(netlist_path)
    head, records, tail = read_saif(source_path)
    if not cells:
        sys.exit(f"SAIF CELLS FAIL: no cell in {netlist_path}")

    # The record may start one tick before the window, so that changes at
    # the window's first instant are counted.
    failures = []
    if args.duration is not None:
        found = re.search(r"\(DURATION (\d+)\)", "\n".join(head))
        if not found or abs(int(found.group(1)) - args.duration) > 1:
            failures.append(f"duration {found.group(1) if found else 'missing'}, the window is {args.duration}")
    for expectation in args.expect:
        net, _, count = expectation.partition("=")
        toggles = dict(FIELDS.findall(records.get(net, ""))).get("TC")
        if toggles != count:
            failures.append(f"net {net} toggles {toggles if toggles is not None else 'unrecorded'} times, "
                            f"the window holds {count}")
    if failures:
        sys.exit(f"SAIF CELLS FAIL: {source_path}: " + "; ".join(failures))

    used = set()
    missing = []
    pins = 0
    with open(target_path, "w") as target:
        target.write("\n".join(head) + "\n(NET\n")
        for name, record in records.items():
            target.write(f"({saif_name(name)} {record})\n")
        target.write(")\n")
        for cell, connections in cells:
            lines = []
            for port, net in connections:
                if CONSTANT.match(net):
                    continue
                record = records.get(net)
                if record is None:
                    missing.append(f"{cell}/{port} ({net})")
                    continue
                used.add(net)
                lines.append(f"({saif_name(port)} {record})")
            if lines:
                pins += len(lines)
                target.write(f"(INSTANCE {saif_name(cell)}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
        target.write("\n".join(tail) + "\n")

    unused = [name for name in records if name not in used]
    print(f"SAIF CELLS {len(cells)} cells, {pins} pins from {len(records)} net records, "
          f"{len(missing)} pins without a record, {len(unused)} records on no cell pin")
    for text in missing[:10]:
        print(f"  no record: {text}")
    for name in unused[:10]:
        print(f"  on no pin: {name}")
    if missing:
        sys.exit(f"SAIF CELLS FAIL: {len(missing)} pins have no record in {source_path}")


if __name__ == "__main__":
    main()
