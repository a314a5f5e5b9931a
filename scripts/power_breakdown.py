# ============================================================================
# power_breakdown.py: power of each window by group, unit and hold mux
# ============================================================================
"""Tabulate the timer's power of each activity window by group, by unit and
for the registers' hold multiplexers, check every input, and give the average
core power at the frame rate of the specification."""

import argparse
import collections
import json
import math
import re
import sys

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
COMPONENTS = ["internal", "switching", "leakage"]
QUIET_PORTS = ["pix_fval", "pix_lval", "spi_cs_n", "spi_sck", "spi_mosi", "rst_n"]

# Cells whose names carry no unit: repair, restructuring and clock tree
# cells of the layout, spares, and physical cells.
REPAIR = re.compile(r"^(rebuffer|hold|fanout|load_slew|remap|max_cap|split|wire)\d+$")
PHYSICAL = re.compile(r"^sg13g2_(decap|fill|Filler|Corner|antennanp)")
BUFFER = {"buf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3"}
NOT_HOLD = {"xor2", "xnor2", "buf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "tiehi", "tielo",
            "sdfrbpq", "slgcp"}

problems = []


def problem(message):
    problems.append(message)


def kind(cell):
    return re.sub(r"_\d+$", "", cell[len("sg13g2_"):]) if cell.startswith("sg13g2_") else cell


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, verilog_path, liberty_paths):
        self.outputs = collections.defaultdict(set)
        for path in liberty_paths:
            cell = None
            text = open(path).read()
            for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?'
                                     r'direction\s*:\s*"?(\w+)', text):
                if match.group(1):
                    cell = match.group(1)
                elif match.group(3) == "output":
                    self.outputs[cell].add(match.group(2))

        # A bus pin of a macro is connected to a concatenation of nets.
        self.cells = {}
        self.connections = {}
        text = open(verilog_path).read()
        instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
        pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
        net_name = re.compile(r"\\\S+|[^{},\s]+")
        for match in instance.finditer(text):
            cell, name, body = match.groups()
            name = name.lstrip("\\").strip()
            connections = [(port, net.lstrip("\\")) for port, nets in pin.findall(body)
                           for net in net_name.findall(nets)]
            self.connections[name] = connections
            self.cells[name] = (cell, dict(connections))
        if not self.cells:
            sys.exit(f"POWER BREAKDOWN FAIL: no cells read from {verilog_path}")

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, _) in self.cells.items():
            for port, net in self.connections[name]:
                if port in self.outputs.get(cell, ()):
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, port))

    def kind(self, name):
        return kind(self.cells[name][0])

    def output_nets(self, name):
        cell = self.cells[name][0]
        return [net for port, net in self.connections[name] if port in self.outputs.get(cell, ())]

    def input_nets(self, name):
        cell = self.cells[name][0]
        return [net for port, net in self.connections[name] if port not in self.outputs.get(cell, ())]

    def source(self, net):
        while net in self.driver and self.kind(self.driver[net]) in BUFFER:
            net = self.input_nets(self.driver[net])[0]
        return net

    def reach(self, net):
        """Nets equal to net through buffers, and the other loads reached."""
        nets = {net}
        pending = [net]
        ends = []
        while pending:
            for name, port in self.loads[pending.pop()]:
                if self.kind(name) in BUFFER:
                    for out in self.output_nets(name):
                        nets.add(out)
                        pending.append(out)
                else:
                    ends.append((name, port))
        return nets, ends


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def named_unit(name, cell):
    if PHYSICAL.match(cell):
        return "decap, fill and antenna"
    if name.startswith("u_pad_"):
        return "pads"
    if name.startswith("clkbuf_"):
        return "clock tree"
    if name.startswith("spare_"):
        return "spares"
    if REPAIR.match(name):
        return None
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[1]
    return "core level"


def assign_units(netlist):
    """Unit of every cell. A repair cell goes to the unit that holds most of
    the cells that it drives, through other repair cells, or else to the
    unit of its driver."""
    units = {name: named_unit(name, cell) for name, (cell, _) in netlist.cells.items()}
    repair = {name for name, unit in units.items() if unit is None}
    rows_apart = ("pads", "clock tree", "decap, fill and antenna", "spares")
    driven = {}
    for name in repair:
        counts = collections.Counter()
        pending = list(netlist.output_nets(name))
        seen = set(pending)
        while pending:
            for load, _ in netlist.loads[pending.pop()]:
                if load in repair:
                    for out in netlist.output_nets(load):
                        if out not in seen:
                            seen.add(out)
                            pending.append(out)
                elif units[load] not in rows_apart:
                    counts[units[load]] += 1
        if counts:
            driven[name] = counts.most_common(1)[0][0]
    for name in repair:
        if name in driven:
            units[name] = driven[name]
            continue
        inputs = netlist.input_nets(name)
        net = inputs[0] if inputs else None
        visited = set()
        while netlist.driver.get(net) in repair and netlist.driver.get(net) not in driven and net not in visited:
            visited.add(net)
            net = netlist.input_nets(netlist.driver[net])[0]
        driver = netlist.driver.get(net)
        units[name] = driven.get(driver) or (units.get(driver) if driver not in repair else None) or "core level"
    return units, repair


# ----------------------------------------------------------------------------
# Hold multiplexers
# ----------------------------------------------------------------------------
def find_hold_cells(netlist):
    """Cells of each register's hold multiplexer: the logic cell that drives
    the flop's D (through buffers) and the logic cells that drive it, where
    they read the flop's own Q (directly, through buffers or through one
    inverter) and drive nothing but this D. An inverter of Q counts when all
    its loads are such cells."""
    hold = {}
    flops = [name for name, (cell, _) in netlist.cells.items()
             if kind(cell) == "sdfrbpq" and not name.startswith("spare_")]
    for flop in flops:
        pins = netlist.cells[flop][1]
        q_nets, q_loads = netlist.reach(pins["Q"])
        inverters = {}
        for name, _ in q_loads:
            if netlist.kind(name) == "inv":
                for out in netlist.output_nets(name):
                    inverters[out] = name
        reads_q = q_nets | set(inverters)

        d_net = netlist.source(pins["D"])
        first = netlist.driver.get(d_net)
        if first is None or netlist.kind(first) in NOT_HOLD:
            continue
        if netlist.reach(netlist.output_nets(first)[0])[1] != [(flop, "D")]:
            continue

        cells = set()
        if any(net in reads_q for net in netlist.input_nets(first)):
            cells.add(first)
        for net in netlist.input_nets(first):
            second = netlist.driver.get(netlist.source(net))
            if second is None or second == flop or netlist.kind(second) in NOT_HOLD:
                continue
            if any(load != first for load, _ in netlist.reach(netlist.output_nets(second)[0])[1]):
                continue
            if any(net in reads_q for net in netlist.input_nets(second)):
                cells |= {first, second}
        for name in list(cells):
            for net in netlist.input_nets(name):
                inverter = inverters.get(net)
                if inverter and all(load in cells for load, _ in netlist.reach(net)[1]):
                    cells.add(inverter)
        if cells:
            hold[flop] = cells
    return flops, hold


# ----------------------------------------------------------------------------
# Power reports and records
# ----------------------------------------------------------------------------
def read_groups(path):
    groups = {}
    try:
        with open(path) as table:
            header = table.readline().split()
            if header != ["group", "internal_w", "switching_w", "leakage_w", "total_w"]:
                problem(f"{path}: unexpected header {header}")
                return None
            for line in table:
                fields = line.split("\t")
                if len(fields) != 5:
                    problem(f"{path}: unparsed line '{line.strip()}'")
                    continue
                values = [float(field) for field in fields[1:]]
                if not all(math.isfinite(value) for value in values):
                    problem(f"{path}: group {fields[0]} is not a number: {line.strip()}")
                groups[fields[0]] = dict(zip(COMPONENTS + ["total"], values))
    except (OSError, ValueError) as error:
        problem(f"{path}: {error}")
        return None
    missing = [group for group in ["Total"] + GROUPS if group not in groups]
    if missing:
        problem(f"{path}: no group {', '.join(missing)}")
        return None
    if not groups["Total"]["total"] > 0:
        problem(f"{path}: total power {groups['Total']['total']}")
    return groups


def read_instances(path):
    rows = {}
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w", "total_w"]:
                problem(f"{path}: unexpected header {header}")
                return None
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7 or fields[2] not in GROUPS:
                    problem(f"{path}: unparsed line '{line.strip()}'")
                    continue
                values = [float(field) for field in fields[3:6]]
                if not all(math.isfinite(value) for value in values):
                    problem(f"{path}: instance {fields[0]} is not a number")
                rows[fields[0]] = (fields[1], fields[2], *values)
    except (OSError, ValueError) as error:
        problem(f"{path}: {error}")
        return None
    if not rows:
        problem(f"{path}: no instances")
        return None
    return rows


def read_log(path, window):
    try:
        text = open(path).read()
    except OSError as error:
        problem(f"{path}: {error}")
        return None
    if f"POWER WINDOW DONE {window}" not in text:
        problem(f"{path}: the power run of window {window} did not finish")
    if window == "scan":
        return None
    match = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    if not match or int(match.group(1)) == 0:
        problem(f"{path}: no pin activity annotated from the window's record")
        return None
    return int(match.group(1))


def read_saif(path, scope):
    """Duration and the toggle counts of the nets directly in scope."""
    duration = None
    toggles = {}
    stack = []
    closed = False
    try:
        with open(path) as saif:
            for line in saif:
                text = line.strip()
                if text.startswith("(DURATION"):
                    duration = int(text.split()[1].rstrip(")"))
                elif text.startswith("(INSTANCE"):
                    stack.append(text.split()[1])
                elif text == "(NET":
                    stack.append("(NET")
                elif text == ")":
                    if stack:
                        stack.pop()
                    else:
                        closed = True
                elif stack and stack[-1] == "(NET" and "/".join(stack[:-1]) == scope:
                    match = re.match(r"\((\S+) .*\(TC (\d+)\)", text)
                    if match:
                        toggles[match.group(1).replace("\\", "")] = int(match.group(2))
    except OSError as error:
        problem(f"{path}: {error}")
        return None, {}
    if duration is None or not closed or stack:
        problem(f"{path}: the record is not whole (duration {duration}, scopes left open {len(stack)})")
    return duration, toggles


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(lines, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        cells = [str(cell).ljust(widths[0]) if i == 0 else str(cell).rjust(widths[i]) for i, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    lines.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="power folder")
    parser.add_argument("--windows", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--events", required=True, help="events of the workload run, with its FIGURE lines")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--rate-cycles", type=int, required=True, help="core cycles per frame at the frame rate")
    parser.add_argument("--busy", default="frame", help="window whose power stands for a frame")
    parser.add_argument("--signoff", help="sign-off's power of each instance, for a correlation")
    parser.add_argument("--signoff-report", help="sign-off's report.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = args.dir

    # ------------------------------------------------------------------------
    # Structure
    # ------------------------------------------------------------------------
    netlist = Netlist(args.netlist, args.liberty)
    units, repair = assign_units(netlist)
    flops, hold = find_hold_cells(netlist)
    hold_owner = {cell: flop for flop, cells in hold.items() for cell in cells}
    enable_flops = {flop for flop in flops if "$_DFFE_" in flop}

    # ------------------------------------------------------------------------
    # Windows
    # ------------------------------------------------------------------------
    spans = {}
    try:
        with open(f"{folder}/windows.tsv") as table_file:
            header = table_file.readline().rstrip("\n").split("\t")
            for line in table_file:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                spans[row["window"]] = row
    except OSError as error:
        problem(f"{folder}/windows.tsv: {error}")

    figures = {}
    for line in open(args.events):
        match = re.match(r"^FIGURE (\w+) (\d+)$", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    if "frame_cycles" not in figures:
        problem(f"{args.events}: no FIGURE frame_cycles line")

    results = {}
    quiet = {}
    for window in args.windows:
        groups = read_groups(f"{folder}/{window}/groups.tsv")
        rows = read_instances(f"{folder}/{window}/instances.tsv")
        annotated = read_log(f"{folder}/{window}/power.log", window)
        if groups is None or rows is None:
            continue
        if window != "scan":
            span = spans.get(window)
            if span is None:
                problem(f"window {window} is not in windows.tsv")
            else:
                record = f"{folder}/records/workload.saif" if window == "whole" else f"{folder}/windows/{window}.saif"
                duration, toggles = read_saif(record, args.scope)
                expected = (float(span["end_ns"]) - float(span["start_ns"])) * 1000
                if duration is None or abs(duration - expected) > 1000:
                    problem(f"{record}: duration {duration} ps, the window spans {expected:.0f} ps")
                if window == "idle":
                    quiet = {port: toggles.get(port) for port in QUIET_PORTS}
                    quiet["pix_d"] = sum(toggles.get(f"pix_d[{bit}]", 0) for bit in range(8))
                    for port in QUIET_PORTS:
                        if toggles.get(port) != 0:
                            problem(f"{record}: port {port} toggles {toggles.get(port)} times in the idle window")

        # Instances against the timer's groups
        sums = {group: [0.0, 0.0, 0.0] for group in GROUPS}
        for cell, group, internal, switching, leakage in rows.values():
            sums[group][0] += internal
            sums[group][1] += switching
            sums[group][2] += leakage
        for group in GROUPS:
            reported = groups[group]["internal"] + groups[group]["switching"] + groups[group]["leakage"]
            if abs(sum(sums[group]) - reported) > max(1e-3 * reported, 1e-9):
                problem(f"{window}: the instances of group {group} sum to {sum(sums[group]):.6e} W, "
                        f"the timer reports {reported:.6e} W")
        unknown = [name for name in rows if name not in netlist.cells]
        if unknown:
            problem(f"{window}: {len(unknown)} instances are not in the netlist, such as {unknown[0]}")
        results[window] = (groups, rows, annotated)

    missing = [window for window in args.windows if window not in results]
    if missing:
        problem(f"no power for window {', '.join(missing)}")
    if not hold:
        problem("no hold multiplexer found")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------
    lines = []
    done = [window for window in args.windows if window in results]
    lines.append("Windows")
    rows_out = []
    for window in done:
        span = spans.get(window, {})
        annotated = results[window][2]
        rows_out.append([window, span.get("run", "scan shift"), span.get("start_cycle", "-"),
                         span.get("end_cycle", "-"), span.get("cycles", "-"),
                         annotated if annotated is not None else "set"])
    table(lines, ["Window", "Run", "From cycle", "To cycle", "Cycles", "Pins annotated"], rows_out)
    if quiet:
        lines.append("Idle window toggles at the ports: " +
                     ", ".join(f"{port} {count}" for port, count in quiet.items()))
        lines.append("")

    lines.append("Power by group (mW)")
    rows_out = []
    for group in ["Clock", "Sequential", "Combinational", "Macro", "Pad", "Total"]:
        rows_out.append([group] + [milliwatts(results[window][0][group]["total"]) for window in done])
    core = {window: results[window][0]["Total"]["total"] - results[window][0]["Pad"]["total"] for window in done}
    rows_out.append(["Core (without pads)"] + [milliwatts(core[window]) for window in done])
    table(lines, ["Group"] + done, rows_out)

    lines.append("Power by group and component (mW: switching / internal / leakage)")
    rows_out = []
    for group in ["Clock", "Sequential", "Combinational", "Macro", "Pad", "Total"]:
        rows_out.append([group] + ["{} / {} / {}".format(*(milliwatts(results[window][0][group][component])
                                                           for component in ["switching", "internal", "leakage"]))
                                   for window in done])
    table(lines, ["Group"] + done, rows_out)

    # Units
    unit_power = {window: collections.defaultdict(lambda: [0.0, 0.0, 0.0]) for window in done}
    unit_register_power = {window: collections.defaultdict(float) for window in done}
    unit_cells = collections.Counter(units.values())
    unit_registers = collections.Counter(units[flop] for flop in flops)
    unit_repair = collections.Counter(units[name] for name in repair)
    for window in done:
        for name, (cell, group, internal, switching, leakage) in results[window][1].items():
            entry = unit_power[window][units.get(name, "not in the netlist")]
            entry[0] += switching
            entry[1] += internal
            entry[2] += leakage
            if group == "Sequential":
                unit_register_power[window][units.get(name, "not in the netlist")] += internal + switching + leakage
    reference = done[0]
    ranked = sorted(unit_power[reference], key=lambda unit: -sum(unit_power[reference][unit]))
    lines.append(f"Power by unit (mW), ranked by window {reference}; repair cells of the layout are counted "
                 "in the unit that they drive")
    rows_out = []
    for unit in ranked:
        rows_out.append([unit, unit_cells[unit], unit_repair[unit], unit_registers[unit]] +
                        [milliwatts(sum(unit_power[window][unit])) for window in done])
    rows_out.append(["total", sum(unit_cells.values()), len(repair), len(flops)] +
                    [milliwatts(results[window][0]["Total"]["total"]) for window in done])
    table(lines, ["Unit", "Cells", "Repair", "Registers"] + done, rows_out)

    for window in done:
        lines.append(f"Power by unit in window {window} (mW); Registers is the power of the unit's flops")
        rows_out = []
        total = results[window][0]["Total"]["total"]
        for unit in ranked:
            switching, internal, leakage = unit_power[window][unit]
            rows_out.append([unit, milliwatts(switching), milliwatts(internal), milliwatts(leakage),
                             milliwatts(switching + internal + leakage),
                             f"{100 * (switching + internal + leakage) / total:.1f}%",
                             milliwatts(unit_register_power[window][unit])])
        table(lines, ["Unit", "Switching", "Internal", "Leakage", "Total", "Share", "Registers"], rows_out)

    # Hold multiplexers
    lines.append("Hold multiplexers: registers, their hold cells and the cells' power (mW)")
    hold_power = {window: collections.defaultdict(float) for window in done}
    for window in done:
        for cell in hold_owner:
            row = results[window][1].get(cell)
            if row:
                hold_power[window][units[cell]] += sum(row[2:])
    hold_flops = collections.Counter(units[flop] for flop in hold)
    hold_cells = collections.Counter(units[cell] for cell in hold_owner)
    enable_count = collections.Counter(units[flop] for flop in enable_flops)
    enable_found = collections.Counter(units[flop] for flop in hold if flop in enable_flops)
    rows_out = []
    for unit in ranked:
        if not unit_registers[unit]:
            continue
        rows_out.append([unit, unit_registers[unit], enable_count[unit], hold_flops[unit], enable_found[unit],
                         hold_cells[unit]] +
                        [f"{milliwatts(hold_power[window][unit])} ({100 * hold_power[window][unit] / max(sum(unit_power[window][unit]), 1e-15):.1f}%)"
                         for window in done])
    rows_out.append(["total", len(flops), len(enable_flops), len(hold), len(enable_flops & set(hold)),
                     len(hold_owner)] +
                    [f"{milliwatts(sum(hold_power[window].values()))} ({100 * sum(hold_power[window].values()) / results[window][0]['Total']['total']:.1f}%)"
                     for window in done])
    table(lines, ["Unit", "Registers", "Enable (name)", "With hold cells", "Of them enable", "Hold cells"] + done,
          rows_out)
    lines.append("Power of the registers with hold cells, and of all registers (mW)")
    held_power = {window: collections.defaultdict(float) for window in done}
    for window in done:
        for flop in hold:
            row = results[window][1].get(flop)
            if row:
                held_power[window][units[flop]] += sum(row[2:])
    rows_out = []
    for unit in ranked:
        if not unit_registers[unit]:
            continue
        rows_out.append([unit] + [f"{milliwatts(held_power[window][unit])} of {milliwatts(unit_register_power[window][unit])}"
                                  for window in done])
    rows_out.append(["total"] + [f"{milliwatts(sum(held_power[window].values()))} of "
                                 f"{milliwatts(sum(unit_register_power[window].values()))}" for window in done])
    table(lines, ["Unit"] + done, rows_out)
    kinds = collections.Counter(tuple(sorted(kind(netlist.cells[cell][0]) for cell in cells))
                                for cells in hold.values())
    lines.append("Hold cell sets by kind: " + ", ".join(f"{'+'.join(key)} {count}" for key, count in kinds.most_common(8)))
    lines.append("")

    # Average at the frame rate
    busy = args.busy
    if "frame_cycles" in figures and busy in core and "idle" in core:
        frame_cycles = figures["frame_cycles"]
        share = frame_cycles / args.rate_cycles
        if not 0 < share <= 1:
            problem(f"frame_cycles {frame_cycles} does not fit in {args.rate_cycles} cycles a frame")
        lines.append(f"Average core power at {args.rate_cycles} cycles a frame")
        rows_out = []
        for source in [busy, "whole"]:
            if source in core:
                average = share * core[source] + (1 - share) * core["idle"]
                rows_out.append([source, frame_cycles, f"{share:.4f}", milliwatts(core[source]),
                                 milliwatts(core["idle"]), milliwatts(average)])
        table(lines, ["Busy power from", "Frame cycles", "Busy share", "Busy (mW)", "Idle (mW)", "Average (mW)"],
              rows_out)
    else:
        problem(f"no average: needs FIGURE frame_cycles and the windows {busy} and idle")

    # Correlation with sign-off
    if args.signoff and "whole" in results:
        whole = results["whole"][1]
        theirs = {group: 0.0 for group in GROUPS}
        components = {component: 0.0 for component in COMPONENTS}
        unmatched = 0.0
        difference = []
        with open(args.signoff) as table_file:
            header = table_file.readline().rstrip("\n").split("\t")
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                problem(f"{args.signoff}: unexpected header {header}")
            for line in table_file:
                fields = line.rstrip("\n").split("\t")
                try:
                    internal, switching, leakage, total = map(float, fields[2:6])
                except ValueError:
                    problem(f"{args.signoff}: unparsed line '{line.strip()}'")
                    continue
                for component, value in zip(COMPONENTS, (internal, switching, leakage)):
                    components[component] += value
                row = whole.get(fields[0])
                if row is None:
                    unmatched += total
                    continue
                theirs[row[1]] += total
                difference.append((sum(row[2:]) - total, fields[0], row[1]))
        ours_total = results["whole"][0]["Total"]["total"]
        theirs_total = sum(theirs.values()) + unmatched
        lines.append("Whole run against sign-off's power of each instance (mW)")
        rows_out = []
        for group in GROUPS:
            ours = results["whole"][0][group]["total"]
            rows_out.append([group, milliwatts(ours), milliwatts(theirs[group]),
                             f"{100 * (ours - theirs[group]) / max(theirs[group], 1e-15):+.2f}%"])
        rows_out.append(["not in this layout", "-", milliwatts(unmatched), "-"])
        rows_out.append(["Total", milliwatts(ours_total), milliwatts(theirs_total),
                         f"{100 * (ours_total - theirs_total) / theirs_total:+.2f}%"])
        table(lines, ["Group", "This run", "Sign-off", "Difference"], rows_out)
        lines.append("Sign-off by component (mW): " +
                     ", ".join(f"{component} {milliwatts(value)}" for component, value in components.items()))
        if args.signoff_report:
            report = json.load(open(args.signoff_report))["figures"]
            lines.append("Sign-off report (mW): " + ", ".join(
                f"{key[:-3]} {value:.3f}" for key, value in report.items() if key.endswith("power_mw")))
        lines.append("Largest differences by instance (mW, this run less sign-off):")
        for delta, name, group in sorted(difference, key=lambda item: -abs(item[0]))[:10]:
            lines.append(f"  {delta * 1e3:+.4f}  {group:13}  {name}")
        by_group_cell = collections.defaultdict(float)
        for delta, name, group in difference:
            by_group_cell[(group, units.get(name, "?"))] += delta
        lines.append("Differences by group and unit (mW, the ten largest):")
        for (group, unit), delta in sorted(by_group_cell.items(), key=lambda item: -abs(item[1]))[:10]:
            lines.append(f"  {delta * 1e3:+.4f}  {group:13}  {unit}")
        lines.append("")

    # Instance table
    with open(f"{folder}/units.tsv", "w") as out:
        out.write("instance\tcell\tunit\tgroup\thold_of\t" +
                  "\t".join(f"{window}_{component}_w" for window in done for component in COMPONENTS) + "\n")
        for name, (cell, _) in netlist.cells.items():
            group = next((results[window][1][name][1] for window in done if name in results[window][1]), "-")
            values = []
            for window in done:
                row = results[window][1].get(name)
                values += [f"{row[2]:.6e}", f"{row[3]:.6e}", f"{row[4]:.6e}"] if row else ["-", "-", "-"]
            out.write(f"{name}\t{cell}\t{units[name]}\t{group}\t{hold_owner.get(name, '-')}\t" +
                      "\t".join(values) + "\n")

    verdict = "POWER WINDOWS PASS" if not problems else f"POWER WINDOWS FAIL: {len(problems)} problems"
    lines += [f"Problem: {message}" for message in problems]
    lines.append(verdict)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if not problems else 1)


if __name__ == "__main__":
    main()
