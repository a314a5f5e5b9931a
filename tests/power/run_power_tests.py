# ============================================================================
# run_power_tests.py: shift activity figures against a chain simulation
# ============================================================================

import argparse
import csv
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "power"


def read_case(path):
    """Loads and unloads of every pattern, as strings f1..fL."""
    patterns = []
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["pattern"]:
            patterns.append({"load": {}, "unload": {}})
        elif fields[:1] in (["load"], ["unload"]):
            patterns[-1][fields[0]][int(fields[1])] = fields[2]
    return patterns


# The chain is shifted cell by cell: every cycle puts the next bit into f1
# and moves each cell's bit on to the next. A cell change that involves an
# X is counted apart.
def simulate(patterns, lengths):
    longest = max(lengths)
    windows = []
    for index in range(len(patterns) + 1):
        known = unknown = 0
        per_cycle = [0] * longest
        for chain, length in enumerate(lengths):
            cells = list(patterns[index - 1]["unload"][chain]) if index else ["0"] * length
            load = patterns[index]["load"][chain] if index < len(patterns) else "0" * length
            stream = "0" * (longest - length) + load[::-1]
            for cycle, bit in enumerate(stream):
                shifted = [bit] + cells[:-1]
                for before, after in zip(cells, shifted):
                    if "X" in (before, after):
                        unknown += 1
                        per_cycle[cycle] += 1
                    elif before != after:
                        known += 1
                        per_cycle[cycle] += 1
                cells = shifted
            if "".join(cells) != load:
                sys.exit(f"POWER TESTS FAIL: the simulated chain {chain} does not hold its load")
        windows.append((known, unknown, max(per_cycle)))
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=pathlib.Path)
    args = parser.parse_args()

    case = CASES / "short_chains.patterns"
    status = subprocess.run([sys.executable, str(ROOT / "dft" / "test_power.py"), "activity", str(case),
                             "--circuit", str(CASES / "short_chains.circuit"), "--out", str(args.work)],
                            stdout=subprocess.DEVNULL).returncode
    if status != 0:
        sys.exit(f"POWER TESTS FAIL: the activity step ended with status {status}")
    misses = []
    checks = 0

    # Hand-worked figures of each pattern
    with open(args.work / "patterns.tsv") as table:
        found = {row["pattern"]: row for row in csv.DictReader(table, delimiter="\t") if row["chain"] == "all"}
    with open(CASES / "short_chains.expected") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            for column, value in row.items():
                checks += 1
                if found.get(row["pattern"], {}).get(column) != value:
                    misses.append(f"pattern {row['pattern']} {column}: {found.get(row['pattern'], {}).get(column)}, "
                                  f"expected {value}")

    # Windows against the simulation
    header = open(case).readline().split()
    lengths = [int(length) for length in header[-1].split("=")[1].split(",")]
    with open(args.work / "windows.tsv") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    simulated = simulate(read_case(case), lengths)
    if len(rows) != len(simulated):
        misses.append(f"{len(rows)} windows, simulation has {len(simulated)}")
    for row, (known, unknown, peak) in zip(rows, simulated):
        checks += 1
        if (int(row["toggles"]), int(row["toggles_x"]), int(row["peak_cycle"])) != (known, unknown, peak):
            misses.append(f"window {row['window']}: {row['toggles']}, {row['toggles_x']}, peak {row['peak_cycle']}; "
                          f"simulation {known}, {unknown}, peak {peak}")

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        sys.exit(f"POWER TESTS FAIL: {len(misses)} of {checks}")
    print(f"POWER TESTS PASS: {checks} of {checks}")


if __name__ == "__main__":
    main()
