# ============================================================================
# coverage_report.py: fault classes and coverage by unit
# ============================================================================

import argparse
import collections
import csv
import pathlib
import re
import sys

CLASSES = ["DT", "DI", "UT", "UU", "UR", "UB", "UC", "AB", "ND"]
DETECTED = {"DT", "DI"}
UNTESTABLE = {"UT", "UU", "UR"}
INPUT_CLASSES = set(CLASSES) - {"UR"} | {"URC"}
COLUMNS = ["instance", "pin", "value", "class", "representative", "pattern", "unit"]


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_faults(path):
    faults = []
    with open(path) as source:
        header = source.readline().split()
        if len(header) != len(COLUMNS):
            raise ReportError(f"{path}:1: header has {len(header)} columns, not {len(COLUMNS)}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ReportError(f"{path}:{number}: unparsed line")
            fault = dict(zip(COLUMNS, fields))
            if fault["value"] not in ("0", "1") or not fault["representative"].isdigit():
                raise ReportError(f"{path}:{number}: unparsed line")
            if fault["class"] not in INPUT_CLASSES:
                raise ReportError(f"{path}:{number}: unknown class {fault['class']}"
                                  + (" (UR comes only from a checked proof)" if fault["class"] == "UR" else ""))
            fault["representative"] = int(fault["representative"])
            faults.append(fault)
    if not faults:
        raise ReportError(f"{path}: no faults")

    # Each equivalent names a representative that names itself and holds the
    # same class.
    for index, fault in enumerate(faults):
        representative = fault["representative"]
        if representative >= len(faults) or faults[representative]["representative"] != representative:
            raise ReportError(f"{path}: fault {index} names {representative}, which is no representative")
        if faults[representative]["class"] != fault["class"]:
            raise ReportError(f"{path}: fault {index} is {fault['class']}, its representative "
                              f"{faults[representative]['class']}")
    return faults


def read_proofs(path):
    proofs = {}
    with open(path) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    for number, row in enumerate(rows, 2):
        if row.get("class") not in ("UR", "ND") or not (row.get("index") or "").isdigit() or not row.get("reason"):
            raise ReportError(f"{path}:{number}: unparsed line")
        proofs[int(row["index"])] = (row["class"], row["reason"])
    return proofs


# ----------------------------------------------------------------------------
# Circuit, for the kind of each fault site
# ----------------------------------------------------------------------------
# Sinks of the capture frame, and the kind of site that each one names
SFF_SINKS = {"D": "register data", "SCD": "scan data", "SCE": "scan enable pin", "RESET_B": "reset pin",
             "CLK": "clock pin"}
ICG_SINKS = {"CLK": "clock pin", "GATE": "clock gate enable", "SCE": "clock gate test enable"}
SITE_OF_SINK = {"SRAM input": "SRAM input cone", "reset pin": "reset network", "clock pin": "clock network",
                "clock gate enable": "clock gate enable", "clock gate test enable": "clock gate test enable",
                "scan enable pin": "scan enable network", "scan data": "scan path"}


class Circuit:
    def __init__(self, path):
        self.library = {}
        self.cells = {}
        self.by_id = {}
        self.readers = collections.defaultdict(list)
        self.sink_nets = collections.defaultdict(set)
        self.source_nets = collections.defaultdict(set)
        with open(path) as source:
            for number, line in enumerate(source, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                try:
                    self.parse(fields)
                except (ValueError, KeyError, IndexError):
                    raise ReportError(f"{path}:{number}: unparsed line")
        self.trace()

    def parse(self, fields):
        record = fields[0]
        if record == "lib":
            options = dict(field.split("=", 1) for field in fields[3:])
            self.library[fields[1]] = (fields[2], options["out"], [pin for pin in options["in"].split(",") if pin])
        elif record == "cell":
            kind, output, inputs = self.library[fields[3]]
            pins = {pin: int(net) for pin, net in (field.split("=", 1) for field in fields[5:])}
            cell = {"instance": fields[2], "kind": kind, "output": output, "inputs": inputs, "pins": pins,
                    "chained": False}
            self.cells[fields[2]] = cell
            self.by_id[int(fields[1])] = cell
            for pin in inputs:
                net = pins.get(pin, -1)
                if net < 0:
                    continue
                if kind == "comb":
                    self.readers[net].append(cell)
                elif kind == "sff":
                    self.sink_nets[net].add(SFF_SINKS[pin])
                elif kind == "icg":
                    self.sink_nets[net].add(ICG_SINKS[pin])
        elif record == "port":
            net = int(fields[3])
            if fields[2] == "out":
                self.sink_nets[net].add("output port")
            elif fields[1] in ("test_mode", "scan_en", "rst_n"):
                self.source_nets[net].add(fields[1])
            elif fields[1].startswith("spi_"):
                self.source_nets[net].add("SPI port")
            elif fields[2] != "in":
                raise ValueError
        elif record == "macro":
            section = None
            for field in fields[3:]:
                if field in ("in", "out"):
                    section = field
                    continue
                for connection in field.split(","):
                    net = int(connection.rsplit("=", 1)[1])
                    if net < 0:
                        continue
                    if section == "in":
                        self.sink_nets[net].add("SRAM input")
                    elif section == "out":
                        self.source_nets[net].add("SRAM output")
                    else:
                        raise ValueError
        elif record == "chain":
            for cell_id in fields[4:]:
                self.by_id[int(cell_id)]["chained"] = True
        elif record not in ("circuit", "net"):
            raise ValueError

    def trace(self):
        # Sinks reached from each net through combinational cells, found by
        # walking back from the sinks; sources reaching each net, by walking
        # forward from the sources.
        self.reaches = collections.defaultdict(set)
        drivers = {}
        for cell in self.cells.values():
            if cell["kind"] == "comb" and cell["pins"].get(cell["output"], -1) >= 0:
                drivers[cell["pins"][cell["output"]]] = cell
        pending = collections.deque(self.sink_nets)
        for net, sinks in self.sink_nets.items():
            self.reaches[net] |= sinks
        while pending:
            net = pending.popleft()
            cell = drivers.get(net)
            if cell is None:
                continue
            for pin in cell["inputs"]:
                source_net = cell["pins"].get(pin, -1)
                if source_net >= 0 and not self.reaches[net] <= self.reaches[source_net]:
                    self.reaches[source_net] |= self.reaches[net]
                    pending.append(source_net)

        self.origins = collections.defaultdict(set)
        pending = collections.deque(self.source_nets)
        for net, sources in self.source_nets.items():
            self.origins[net] |= sources
        while pending:
            net = pending.popleft()
            for cell in self.readers.get(net, []):
                output_net = cell["pins"].get(cell["output"], -1)
                if output_net >= 0 and not self.origins[net] <= self.origins[output_net]:
                    self.origins[output_net] |= self.origins[net]
                    pending.append(output_net)

    def site_kind(self, instance, pin, unit):
        cell = self.cells.get(instance)
        if cell is None:
            raise ReportError(f"fault on {instance}, which the circuit does not hold")
        kind = cell["kind"]
        output = pin == cell["output"]
        if not output and pin not in cell["inputs"]:
            raise ReportError(f"fault on {instance}/{pin}, which its cell does not have")
        if kind in ("tie0", "tie1"):
            return "tie cell"
        if kind == "sff" and not cell["chained"]:
            return "register outside the chains"
        if kind == "icg":
            return "clock network" if pin in ("CLK", cell["output"]) else SITE_OF_SINK[ICG_SINKS[pin]]
        if kind == "sff" and not output:
            return SITE_OF_SINK.get(SFF_SINKS[pin], "register data pin")

        # A combinational fault is seen through the cell's output, and an
        # input fault comes from its own net.
        net = cell["pins"].get(cell["output"], -1)
        reaches = self.reaches.get(net, set())
        origins = set() if kind == "sff" else self.origins.get(net if output else cell["pins"].get(pin, -1), set())
        if not reaches:
            return "no sink"
        if len(reaches) == 1 and next(iter(reaches)) in SITE_OF_SINK:
            return SITE_OF_SINK[next(iter(reaches))]
        for source in ("test_mode", "scan_en", "rst_n"):
            if source in origins:
                return f"{source} logic"
        if "SRAM output" in origins:
            return "behind SRAM output"
        if unit == "u_spi" or "SPI port" in origins:
            return "SPI"
        return "other logic"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def coverage(counts):
    total = sum(counts.values())
    detected = counts["DT"] + counts["DI"]
    testable = total - sum(counts[code] for code in UNTESTABLE)
    return (100.0 * detected / testable if testable else float("nan"),
            100.0 * detected / total if total else float("nan"))


def table(title, head, rows, widths):
    lines = [title, ""]
    lines.append("  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                           for index, (text, width) in enumerate(zip(head, widths))))
    for row in rows:
        lines.append("  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                               for index, (text, width) in enumerate(zip(row, widths))))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("faults", type=pathlib.Path)
    parser.add_argument("--proofs", required=True, type=pathlib.Path)
    parser.add_argument("--circuit", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the final list and report")
    parser.add_argument("--name", default="", help="design name for the verdict line")
    parser.add_argument("--target", type=float, help="lowest test coverage in percent, collapsed and uncollapsed")
    args = parser.parse_args()

    try:
        faults = read_faults(args.faults)
        proofs = read_proofs(args.proofs)
        circuit = Circuit(args.circuit)

        # Candidates
        candidates = {fault["representative"] for fault in faults if fault["class"] == "URC"}
        stray = set(proofs) - candidates
        if stray:
            raise ReportError(f"{len(stray)} proofs name no candidate of the fault list, first {min(stray)}")
        outcome = collections.Counter()
        for index, fault in enumerate(faults):
            if fault["class"] != "URC":
                continue
            representative = fault["representative"]
            if representative not in proofs:
                raise ReportError(f"candidate {representative} ({fault['instance']}/{fault['pin']} "
                                  f"stuck-at {fault['value']}) has no row in {args.proofs}")
            fault["class"] = proofs[representative][0]
            if index == representative:
                outcome[re.sub(r" \(.*", "", proofs[representative][1])] += 1

        kinds = [circuit.site_kind(fault["instance"], fault["pin"], fault["unit"])
                 if fault["class"] not in DETECTED else "" for fault in faults]
    except (ReportError, OSError) as error:
        sys.exit(f"COVERAGE FAIL: {error}")

    # Final list
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "faults_final.tsv", "w") as final:
        final.write("\t".join(COLUMNS) + "\n")
        for fault in faults:
            final.write("\t".join(str(fault[column]) for column in COLUMNS) + "\n")

    # Counts
    representatives = [index for index, fault in enumerate(faults) if fault["representative"] == index]
    all_counts = collections.Counter(fault["class"] for fault in faults)
    collapsed_counts = collections.Counter(faults[index]["class"] for index in representatives)
    units = sorted({fault["unit"] for fault in faults})
    unit_counts = {unit: (collections.Counter(), collections.Counter()) for unit in units}
    for index, fault in enumerate(faults):
        unit_counts[fault["unit"]][0][fault["class"]] += 1
        if fault["representative"] == index:
            unit_counts[fault["unit"]][1][fault["class"]] += 1

    report = [f"Fault list {args.faults}, proofs {args.proofs}, circuit {args.circuit}", ""]
    rows = [[code, all_counts[code], collapsed_counts[code]] for code in CLASSES]
    rows.append(["all", len(faults), len(representatives)])
    report += table("Faults by class", ["Class", "Uncollapsed", "Collapsed"], rows, [8, 12, 12])

    test_all, fault_all = coverage(all_counts)
    test_collapsed, fault_collapsed = coverage(collapsed_counts)
    report += table("Coverage", ["Figure", "Uncollapsed", "Collapsed"],
                    [["Test coverage", f"{test_all:.2f}%", f"{test_collapsed:.2f}%"],
                     ["Fault coverage", f"{fault_all:.2f}%", f"{fault_collapsed:.2f}%"]], [16, 12, 12])

    rows = []
    for unit in units:
        uncollapsed, collapsed = unit_counts[unit]
        rows.append([unit, sum(uncollapsed.values())] + [uncollapsed[code] for code in CLASSES]
                    + [f"{coverage(uncollapsed)[0]:.2f}%", f"{coverage(uncollapsed)[1]:.2f}%",
                       f"{coverage(collapsed)[0]:.2f}%"])
    report += table("Uncollapsed faults by unit, with test coverage (TC) and fault coverage (FC)",
                    ["Unit", "Faults"] + CLASSES + ["TC", "FC", "TC coll."], rows,
                    [14, 7] + [6] * len(CLASSES) + [8, 8, 8])

    # Undetected faults
    undetected = [code for code in CLASSES if code not in DETECTED]
    for title, key in (("Undetected faults (uncollapsed) by unit", lambda index: faults[index]["unit"]),
                       ("Undetected faults (uncollapsed) by kind of site", lambda index: kinds[index])):
        grouped = collections.defaultdict(collections.Counter)
        for index, fault in enumerate(faults):
            if fault["class"] not in DETECTED:
                grouped[key(index)][fault["class"]] += 1
        rows = [[group, sum(counts.values())] + [counts[code] for code in undetected]
                for group, counts in sorted(grouped.items(), key=lambda item: (-sum(item[1].values()), item[0]))]
        report += table(title, ["Group", "All"] + undetected, rows, [30, 7] + [6] * len(undetected))

    rows = [[reason, count] for reason, count in sorted(outcome.items())] or [["no candidate", 0]]
    report += table("Redundancy candidates (collapsed) by proof outcome", ["Outcome", "Count"], rows, [64, 7])

    verdicts = []
    if args.target is not None:
        passed = test_all >= args.target and test_collapsed >= args.target
        verdicts.append(f"COVERAGE {'PASS' if passed else 'FAIL'} {args.name}: test coverage {test_all:.2f}% "
                        f"uncollapsed, {test_collapsed:.2f}% collapsed, target {args.target:g}%")
    report += verdicts
    with open(args.out / "coverage.txt", "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    if verdicts and "FAIL" in verdicts[0]:
        sys.exit(1)


if __name__ == "__main__":
    main()
