# ============================================================================
# test_power.py: shift and capture activity of scan patterns
# ============================================================================

import argparse
import pathlib
import re
import sys

import numpy

# The scan IR case gives every register output an activity of 0.5 in
# each shift cycle, which is what random fill averages.
SCAN_CASE_RATE = 0.5

UNKNOWN = 2


# ----------------------------------------------------------------------------
# Pattern file
# ----------------------------------------------------------------------------
class Pattern:
    def __init__(self, number, kind):
        self.number = number
        self.kind = kind
        self.load = {}
        self.unload = {}


def bits(text, allowed, where):
    if not set(text) <= allowed:
        raise ValueError(f"{where}: bits other than {''.join(sorted(allowed))}")
    return numpy.frombuffer(text.translate(str.maketrans({"0": "\0", "1": "\1", "X": "\2"})).encode(),
                            dtype=numpy.uint8).copy()


def read_patterns(path):
    header = None
    patterns = []
    current = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            where = f"{path}:{number}"
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "patterns":
                match = re.fullmatch(r"patterns (\S+) fill=(random|adjacent) seed=(\d+) chains=(\d+) "
                                     r"lengths=([\d,]+)", " ".join(fields))
                if header is not None or not match:
                    raise ValueError(f"{where}: bad or repeated header")
                lengths = [int(length) for length in match.group(5).split(",")]
                if len(lengths) != int(match.group(4)):
                    raise ValueError(f"{where}: {match.group(4)} chains but {len(lengths)} lengths")
                header = {"top": match.group(1), "fill": match.group(2), "seed": match.group(3),
                          "lengths": lengths}
            elif header is None:
                raise ValueError(f"{where}: record before the header")
            elif fields[0] == "pattern" and len(fields) == 3 and current is None:
                if fields[2] not in ("chain", "capture", "reset") or not fields[1].isdigit():
                    raise ValueError(f"{where}: bad pattern line")
                current = Pattern(int(fields[1]), fields[2])
            elif fields[0] in ("load", "unload") and len(fields) == 3 and current is not None:
                chain = int(fields[1])
                if not 0 <= chain < len(header["lengths"]):
                    raise ValueError(f"{where}: no chain {chain}")
                if len(fields[2]) != header["lengths"][chain]:
                    raise ValueError(f"{where}: {len(fields[2])} bits for a chain of {header['lengths'][chain]}")
                allowed = {"0", "1"} if fields[0] == "load" else {"0", "1", "X"}
                getattr(current, fields[0])[chain] = bits(fields[2], allowed, where)
            elif fields[0] in ("pi", "po") and current is not None:
                if not all(re.fullmatch(r"\S+=[01X]", field) for field in fields[1:]):
                    raise ValueError(f"{where}: bad {fields[0]} line")
            elif fields == ["end"] and current is not None:
                chains = range(len(header["lengths"]))
                if set(current.load) != set(chains) or set(current.unload) != set(chains):
                    raise ValueError(f"{where}: pattern {current.number} lacks a load or unload of a chain")
                if patterns and current.number != patterns[-1].number + 1:
                    raise ValueError(f"{where}: pattern {current.number} after {patterns[-1].number}")
                patterns.append(current)
                current = None
            else:
                raise ValueError(f"{where}: unparsed line")
    if header is None or current is not None or not patterns:
        raise ValueError(f"{path}: no header, no pattern or an unfinished pattern")
    return header, patterns


# ----------------------------------------------------------------------------
# Weighted transitions
# ----------------------------------------------------------------------------
# Bits are indexed f1..fL from scan_in. A load transition between f(j) and
# f(j+1) enters j cycles before the load ends and toggles j cells. An
# unload transition between r(j) and r(j+1) toggles the L - j cells it
# passes on its way out. A pair that holds an X (only unloads have them) is
# summed apart, and every figure that ranks patterns counts it as a
# transition, because the silicon holds some value there.
def transitions(values):
    left, right = values[:-1], values[1:]
    unknown = (left == UNKNOWN) | (right == UNKNOWN)
    return (left != right) & ~unknown, unknown


def weighted(values, load):
    length = len(values)
    known, unknown = transitions(values)
    position = numpy.arange(1, length, dtype=numpy.int64)
    weight = position if load else length - position
    return int(weight[known].sum()), int(weight[unknown].sum())


def window_toggles(load, pad, response, cycles):
    """Per-cycle cell toggles (known, unknown) of one chain while `load`
    shifts in behind `pad` and `response` shifts out."""
    length = len(load)
    stream = numpy.concatenate([load, pad, response])
    known, unknown = transitions(stream)
    per_cycle = []
    for kind in (known, unknown):
        # Cell c holds stream element c - 1 - t + P + L after t cycles, so
        # the chain covers transitions L + P - t - 1 to 2L + P - t - 2.
        total = numpy.concatenate([[0], numpy.cumsum(kind, dtype=numpy.int64)])
        first = length + len(pad) - 1 - numpy.arange(cycles)
        per_cycle.append(total[first + length] - total[first])
    return per_cycle


# ----------------------------------------------------------------------------
# Tester cycles of each window
# ----------------------------------------------------------------------------
def tester_cycles(path, patterns, cycles, clock, reset):
    """Return the first and stop cycle of every load and of every capture
    edge or reset pulse, as the STIL bench counts them from 0."""
    names = None
    vectors = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields and fields[0] == "inputs":
                names = fields[2:]
            elif fields and fields[0] == "cycles":
                break
        for line in source:
            driven, _, _, strobe = line.split()
            vectors.append((driven, int(strobe)))
    if names is None or clock not in names or reset not in names:
        raise ValueError(f"{path}: no inputs line with {clock} and {reset}")
    clock_index, reset_index = names.index(clock), names.index(reset)

    # A load is a run of strobed cycles, the first with strobe 0, and one
    # more clock pulse.
    loads = []
    index = 0
    while index < len(vectors):
        if vectors[index][1] != 0:
            index += 1
            continue
        end = index
        while end < len(vectors) and vectors[end][1] >= 0:
            end += 1
        if end >= len(vectors) or vectors[end][0][clock_index] != "P" or end + 1 - index != cycles + 1:
            raise ValueError(f"{path}: load at cycle {index} is not {cycles} strobed cycles and a clock pulse")
        loads.append((index, end + 1))
        index = end + 1
    if len(loads) != len(patterns) + 1:
        raise ValueError(f"{path}: {len(loads)} loads for {len(patterns)} patterns and the last unload")

    events = {}
    for number, pattern in enumerate(patterns):
        between = range(loads[number][1], loads[number + 1][0])
        if pattern.kind == "chain":
            found = [] if not between else None
        elif pattern.kind == "capture":
            found = [cycle for cycle in between if vectors[cycle][0][clock_index] == "P"]
        else:
            found = [cycle for cycle in between if vectors[cycle][0][reset_index] == "0"]
        if found is None or (pattern.kind != "chain" and len(found) != 1):
            raise ValueError(f"{path}: pattern {pattern.number} ({pattern.kind}) has no single capture cycle")
        if found:
            events[pattern.number] = (found[0], found[0] + 1)
    return loads, events


# ----------------------------------------------------------------------------
# Activity of the pattern file
# ----------------------------------------------------------------------------
def count_registers(path):
    """Registers of the circuit file, spare flops included, which the scan
    IR case toggles as well."""
    kinds = {}
    registers = 0
    with open(path) as circuit:
        for line in circuit:
            fields = line.split()
            if fields[:1] == ["lib"]:
                kinds[fields[1]] = fields[2]
            elif fields[:1] == ["cell"] and kinds.get(fields[3]) == "sff":
                registers += 1
    if registers == 0:
        raise ValueError(f"{path}: no register")
    return registers


def activity(args):
    try:
        header, patterns = read_patterns(args.patterns)
        registers = count_registers(args.circuit)
        lengths = header["lengths"]
        cycles = max(lengths)
    except (ValueError, OSError) as error:
        sys.exit(f"TEST POWER FAIL: {error}")
    chains = range(len(lengths))
    args.out.mkdir(parents=True, exist_ok=True)

    # Per pattern and chain
    rows = []
    for pattern in patterns:
        figures = []
        for chain in chains:
            load = pattern.load[chain]
            unload = pattern.unload[chain]
            load_wt, _ = weighted(load, True)
            unload_wt, unload_wt_x = weighted(unload, False)
            if pattern.kind == "chain":
                if not numpy.array_equal(load, unload):
                    sys.exit(f"TEST POWER FAIL: chain pattern {pattern.number} unloads other bits than it loads")
                captured, captured_x = 0, 0
            else:
                captured = int(((unload != UNKNOWN) & (unload != load)).sum())
                captured_x = int((unload == UNKNOWN).sum())
            figures.append((load_wt, unload_wt, unload_wt_x, captured, captured_x))
        total = tuple(sum(chain[index] for chain in figures) for index in range(5))
        rows.append({"pattern": pattern.number, "kind": pattern.kind, "chains": figures, "total": total,
                     "unload_upper": total[1] + total[2], "capture_upper": total[3] + total[4]})

    # Shift windows
    # Window n loads pattern n and unloads pattern n - 1. The test setup's
    # reset leaves zeros before the first load, and the last unload shifts
    # zeros in. A shorter chain shifts padding zeros ahead of its load, as
    # the STIL file gives them.
    windows = []
    zeros = [numpy.zeros(length, dtype=numpy.uint8) for length in lengths]
    for index in range(len(patterns) + 1):
        known = numpy.zeros(cycles, dtype=numpy.int64)
        unknown = numpy.zeros(cycles, dtype=numpy.int64)
        for chain in chains:
            load = patterns[index].load[chain] if index < len(patterns) else zeros[chain]
            response = patterns[index - 1].unload[chain] if index > 0 else zeros[chain]
            pad = numpy.zeros(cycles - lengths[chain], dtype=numpy.uint8)
            chain_known, chain_unknown = window_toggles(load, pad, response, cycles)
            known += chain_known
            unknown += chain_unknown
        upper = known + unknown
        windows.append({
            "window": index,
            "loads": patterns[index].number if index < len(patterns) else "-",
            "unloads": patterns[index - 1].number if index > 0 else "-",
            "toggles": int(known.sum()),
            "toggles_x": int(unknown.sum()),
            "upper": int(upper.sum()),
            "per_cycle": float(upper.sum()) / cycles,
            "peak_cycle": int(upper.max()),
            "peak_at": int(upper.argmax()) + 1,
        })

    # Tables
    with open(args.out / "patterns.tsv", "w") as table:
        table.write("pattern\tkind\tchain\tload_wt\tunload_wt\tunload_wt_x\tcapture_toggles\tcapture_x\n")
        for row in rows:
            for chain, figures in enumerate(row["chains"]):
                table.write("\t".join(map(str, [row["pattern"], row["kind"], chain, *figures])) + "\n")
            table.write("\t".join(map(str, [row["pattern"], row["kind"], "all", *row["total"]])) + "\n")
    with open(args.out / "windows.tsv", "w") as table:
        columns = ["window", "loads", "unloads", "toggles", "toggles_x", "per_cycle", "peak_cycle", "peak_at"]
        table.write("\t".join(columns) + "\n")
        for window in windows:
            window = dict(window, per_cycle=f"{window['per_cycle']:.1f}")
            table.write("\t".join(str(window[column]) for column in columns) + "\n")

    # Worst windows
    worst_shift = max(windows, key=lambda window: (window["upper"], -window["window"]))
    worst = [("shift", worst_shift["loads"], worst_shift["window"], worst_shift["upper"])]
    for kind in ("capture", "reset"):
        of_kind = [(row["capture_upper"], -index, index) for index, row in enumerate(rows) if row["kind"] == kind]
        if of_kind:
            upper, _, index = max(of_kind)
            worst.append((kind, rows[index]["pattern"], index, upper))
    # The bench records a window from time 0, so it runs an excerpt: the
    # chain test and the patterns of the worst windows, in their own order.
    # Window n needs pattern n - 1 for what it unloads.
    keep = {0}
    for kind, number, index, upper in worst:
        keep |= {index - 1, index} if kind == "shift" else {index}
    keep = sorted(position for position in keep if 0 <= position < len(patterns))
    write_excerpt(args.patterns, [patterns[position].number for position in keep], args.out / "excerpt.patterns")
    with open(args.out / "worst.tsv", "w") as table:
        table.write("window\tpattern\texcerpt\ttoggles\n")
        for kind, number, index, upper in worst:
            # The last window is the excerpt's final unload.
            position = keep.index(index) if index < len(patterns) else len(keep)
            table.write(f"{kind}\t{number}\t{position}\t{upper}\n")

    # Summary
    def spread(values):
        return f"{numpy.mean(values):>12.1f}  {max(values):>12d}"

    load_wt = [row["total"][0] for row in rows]
    scan_case = SCAN_CASE_RATE * registers
    busiest = max(windows, key=lambda window: (window["per_cycle"], -window["window"]))
    above = [window for window in windows if window["per_cycle"] > scan_case]
    lines = [
        f"Patterns {args.patterns} ({header['top']}, fill {header['fill']}, seed {header['seed']}): "
        f"{len(patterns)} patterns, chains {', '.join(map(str, lengths))}, {cycles} shift cycles a load",
        "",
        "Figure (X counted as a transition)           Mean          Peak",
        f"Load weighted transitions            {spread(load_wt)}",
        f"Unload weighted transitions          {spread([row['unload_upper'] for row in rows])}",
        f"Shift window cell toggles            {spread([window['upper'] for window in windows])}",
        f"Capture toggles                      {spread([row['capture_upper'] for row in rows if row['kind'] != 'chain'] or [0])}",
        "",
        f"Worst shift window: loads pattern {worst_shift['loads']} and unloads pattern {worst_shift['unloads']}, "
        f"{worst_shift['toggles']} known and {worst_shift['toggles_x']} unknown cell toggles, "
        f"{worst_shift['per_cycle']:.1f} a cycle, {worst_shift['peak_cycle']} in its busiest cycle",
    ]
    for kind, number, index, upper in worst[1:]:
        label = "ordinary capture" if kind == "capture" else "reset capture"
        lines.append(f"Worst {label}: pattern {number}, {rows[index]['total'][3]} known and "
                     f"{rows[index]['total'][4]} unknown flop toggles")
    lines += [
        f"Scan IR case: {SCAN_CASE_RATE} of {registers} registers toggle in every shift cycle, {scan_case:.1f}",
        f"Busiest shift window: {busiest['per_cycle']:.1f} toggles a cycle on average (window {busiest['window']})",
        "",
        f"SHIFT LOAD ABOVE SCAN CASE: {len(above)} of {len(windows)} windows, first {above[0]['window']}" if above
        else f"SHIFT LOAD WITHIN SCAN CASE: {len(windows)} windows",
    ]
    with open(args.out / "summary.txt", "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def write_excerpt(path, numbers, excerpt_path):
    wanted = {number: position for position, number in enumerate(numbers)}
    lines = []
    taking = False
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields[:1] == ["patterns"]:
                lines.append(line)
            elif fields[:1] == ["pattern"]:
                taking = int(fields[1]) in wanted
                if taking:
                    lines.append(f"pattern {wanted[int(fields[1])]} {fields[2]}\n")
            elif taking:
                lines.append(line)
    with open(excerpt_path, "w") as excerpt:
        excerpt.write(lines[0])
        excerpt.write(f"# Patterns {', '.join(map(str, numbers))} of {path}, numbered from 0\n")
        excerpt.writelines(lines[1:])


def window_cycles(args):
    try:
        header, patterns = read_patterns(args.excerpt)
        loads, events = tester_cycles(args.vectors, patterns, max(header["lengths"]), args.clock, args.reset)
        with open(args.worst) as table:
            rows = [line.split("\t") for line in table.read().splitlines()]
        if rows[:1] != [["window", "pattern", "excerpt", "toggles"]] or len(rows) < 2:
            raise ValueError(f"{args.worst}: not a table of worst windows")
        with open(args.out, "w") as out:
            out.write("window\tpattern\tfirst_cycle\tstop_cycle\n")
            for kind, number, position, _ in rows[1:]:
                first, stop = loads[int(position)] if kind == "shift" else events[int(position)]
                out.write(f"{kind}\t{number}\t{first}\t{stop}\n")
    except (ValueError, OSError, IndexError, KeyError) as error:
        sys.exit(f"TEST POWER FAIL: {error}")


# ----------------------------------------------------------------------------
# Timer results of the worst windows
# ----------------------------------------------------------------------------
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
IR_LINE = re.compile(r"IR (\w+) (VDD|VSS) worst ([\d.]+) mV scaled ([\d.]+) mV \(([\d.]+)% of [\d.]+ V\) "
                     r"limit ([\d.]+) mV (PASS|FAIL) at .*")


def read_groups(path):
    with open(path) as table:
        rows = [line.rstrip("\n").split("\t") for line in table]
    if rows[:1] != [["group", "internal_w", "switching_w", "leakage_w", "total_w"]]:
        raise ValueError(f"{path}: not a table of power by group")
    found = {row[0]: float(row[4]) * 1e3 for row in rows[1:] if len(row) == 5}
    if set(found) != set(GROUPS):
        raise ValueError(f"{path}: groups {sorted(found)}")
    return found


def read_ir(path):
    found = {}
    with open(path) as result:
        for line in result:
            match = IR_LINE.fullmatch(line.strip())
            if not match:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
            found[match.group(2)] = (float(match.group(4)), float(match.group(6)), match.group(7))
    if set(found) != {"VDD", "VSS"}:
        raise ValueError(f"{path}: no result of each rail")
    return found


def timer(args):
    try:
        cases = [("scan IR case", read_groups(args.scan_power), read_ir(args.scan_ir))]
        for window in args.window:
            name, folder = window.split("=", 1)
            folder = pathlib.Path(folder)
            cases.append((name, read_groups(folder / "groups.tsv"), read_ir(folder / "ir" / "result.txt")))
    except (ValueError, OSError) as error:
        sys.exit(f"TEST POWER FAIL: {error}")

    width = max(len(name) for name, _, _ in cases) + 2
    lines = ["Power by group at the typical corner, mW", ""]
    lines.append(f"{'Case':<{width}}" + "".join(f"{group:>15}" for group in GROUPS))
    for name, groups, _ in cases:
        lines.append(f"{name:<{width}}" + "".join(f"{groups[group]:>15.2f}" for group in GROUPS))
    lines += ["", f"Static IR drop at {args.scale:g} times the load, mV", ""]
    lines.append(f"{'Case':<{width}}{'VDD':>10}{'VSS':>10}{'Limit':>10}")
    for name, _, ir in cases:
        lines.append(f"{name:<{width}}{ir['VDD'][0]:>10.2f}{ir['VSS'][0]:>10.2f}{ir['VDD'][1]:>10.1f}")
    lines.append("")

    scan_groups, scan_ir = cases[0][1], cases[0][2]
    failed = []
    for name, groups, ir in cases[1:]:
        above = [rail for rail in ("VDD", "VSS") if ir[rail][0] > scan_ir[rail][0]]
        relation = "above" if groups["Total"] > scan_groups["Total"] or above else "within"
        lines.append(f"{name}: {groups['Total']:.2f} mW against {scan_groups['Total']:.2f} mW, "
                     f"{relation} the scan IR case" + (f" on {' and '.join(above)}" if above else ""))
        failed += [f"{name} {rail}" for rail in ("VDD", "VSS") if ir[rail][2] != "PASS"]
    lines.append(f"PATTERN IR FAIL: {', '.join(failed)} over the limit" if failed
                 else "PATTERN IR PASS: every window within the limit on both rails")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(1)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("activity", help="weighted transitions and the worst windows")
    command.add_argument("patterns", type=pathlib.Path)
    command.add_argument("--circuit", required=True, type=pathlib.Path)
    command.add_argument("--out", required=True, type=pathlib.Path)
    command.set_defaults(run=activity)

    command = commands.add_parser("cycles", help="tester cycles of the worst windows in the excerpt")
    command.add_argument("excerpt", type=pathlib.Path)
    command.add_argument("--worst", required=True, type=pathlib.Path)
    command.add_argument("--vectors", required=True, type=pathlib.Path, help="the STIL bench's vectors")
    command.add_argument("--clock", default="clk")
    command.add_argument("--reset", default="rst_n")
    command.add_argument("--out", required=True, type=pathlib.Path)
    command.set_defaults(run=window_cycles)

    command = commands.add_parser("timer", help="the timer's power and IR drop of the worst windows")
    command.add_argument("--scan-power", required=True, type=pathlib.Path, help="groups.tsv of the scan load")
    command.add_argument("--scan-ir", required=True, type=pathlib.Path, help="result.txt of the scan IR case")
    command.add_argument("--window", action="append", default=[], help="NAME=FOLDER with groups.tsv and ir/")
    command.add_argument("--scale", type=float, default=1.25)
    command.add_argument("--out", required=True, type=pathlib.Path)
    command.set_defaults(run=timer)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
