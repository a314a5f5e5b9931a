#!/usr/bin/env python3
# ============================================================================
# run_tests.py: test generation engine against hand-worked answers
# ============================================================================

import argparse
import filecmp
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_expect(path):
    total = None
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "total":
                total = [int(word) for word in words[1:]]
            elif words[0] == "fault" and len(words) >= 5:
                faults.append({"key": tuple(words[1:4]), "class": words[4],
                               "conditions": words[5:], "line": number})
            else:
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
    return total, faults


def read_faults(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:7] != ["instance", "pin", "value", "class", "representative", "pattern", "unit"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for line in handle:
            words = line.split()
            if len(words) != 7:
                raise SystemExit(f"{path}: cannot read '{line.strip()}'")
            table[tuple(words[:3])] = {"class": words[3], "pattern": words[5]}
    return table


def read_chains(circuit):
    names = {}
    chains = []
    with open(circuit) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words and words[0] == "cell":
                names[words[1]] = words[2]
            elif words and words[0] == "chain":
                chains.append((int(words[1]), words[4:]))
    return {index: [names[cell] for cell in cells] for index, cells in chains}


def read_patterns(path, chains):
    patterns = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "pattern":
                current = {"kind": words[2], "values": {}}
                patterns[int(words[1])] = current
            elif words[0] == "pi":
                for item in words[1:]:
                    name, value = item.split("=")
                    current["values"][name] = value
            elif words[0] == "load":
                for name, bit in zip(chains[int(words[1])], words[2]):
                    current["values"][name] = bit
    return patterns


def read_summary(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "all":
                counts["all"] = [int(words[1]), int(words[2])]
    return counts


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def condition_holds(condition, values):
    if "!=" in condition:
        left, right = condition.split("!=")
        return left in values and right in values and values[left] != values[right]
    name, value = condition.split("=")
    return values.get(name) == value


def compare(case, total, expected, faults, patterns, summary):
    misses = []
    if total is not None:
        have = summary.get("all", [])
        if have[:len(total)] != total:
            misses.append(f"{case}: fault counts {have}, expected {total}")
    for entry in expected:
        key = entry["key"]
        name = " ".join(key)
        if key not in faults:
            misses.append(f"{case}: no fault {name}")
            continue
        got = faults[key]
        if got["class"] != entry["class"]:
            misses.append(f"{case}: {name} is {got['class']}, expected {entry['class']}")
            continue
        for condition in entry["conditions"]:
            if condition.startswith("pattern="):
                if got["pattern"] != condition.split("=")[1]:
                    misses.append(f"{case}: {name} detected by pattern {got['pattern']}, expected {condition}")
                continue
            pattern = patterns.get(int(got["pattern"])) if got["pattern"] != "-" else None
            if pattern is None or not condition_holds(condition, pattern["values"]):
                misses.append(f"{case}: {name} pattern {got['pattern']} breaks {condition}")
    return misses


def check_cnf(case, path, name):
    if not os.path.exists(path):
        return [f"{case}: no CNF for redundancy candidate {name}"]
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("c fault") or len(lines) < 2 or not lines[1].startswith("p cnf "):
        return [f"{case}: {path} lacks its comment or header"]
    variables, clauses = (int(word) for word in lines[1].split()[2:4])
    body = lines[2:]
    literals = [int(word) for line in body for word in line.split()]
    if len(body) != clauses or any(line.split()[-1] != "0" for line in body):
        return [f"{case}: {path} holds {len(body)} clauses, its header {clauses}"]
    if any(abs(literal) > variables for literal in literals):
        return [f"{case}: {path} uses a variable beyond {variables}"]
    return []


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{' '.join(command)} exited {result.returncode}: {result.stderr.strip()}")
    return result.stdout


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    protocol = os.path.join(HERE, "protocol.json")
    cases = sorted(name[:-7] for name in os.listdir(HERE) if name.endswith(".expect"))
    if not cases:
        print("ATPG TESTS FAIL: no cases found")
        return 1
    misses = []
    checked = 0
    consensus = None
    for case in cases:
        circuit = os.path.join(HERE, case + ".circuit")
        total, expected = read_expect(os.path.join(HERE, case + ".expect"))
        results = []
        try:
            for threads, fill in ((1, "random"), (3, "random"), (1, "adjacent")):
                out = os.path.join(args.out, f"{case}_{fill}_{threads}")
                run([args.engine, "run", circuit, protocol, out, "--threads", str(threads), "--seed", "7",
                     "--fill", fill])
                results.append(out)
        except RuntimeError as error:
            misses.append(f"{case}: {error}")
            continue

        # Same files whatever the thread count
        for name in ("patterns.txt", "faults.tsv"):
            if not filecmp.cmp(os.path.join(results[0], name), os.path.join(results[1], name), shallow=False):
                misses.append(f"{case}: {name} differs between 1 and 3 threads")

        # The answers hold for either fill
        for out in (results[0], results[2]):
            faults = read_faults(os.path.join(out, "faults.tsv"))
            patterns = read_patterns(os.path.join(out, "patterns.txt"), read_chains(circuit))
            summary = read_summary(os.path.join(out, "summary.txt"))
            misses += compare(f"{case} ({os.path.basename(out)})", total, expected, faults, patterns, summary)
        checked += len(expected)
        if case == "consensus":
            consensus = (total, expected, faults, patterns, summary)
        out = results[0]
        faults = read_faults(os.path.join(out, "faults.tsv"))

        # Every redundancy candidate has its detection CNF
        representatives = {}
        with open(os.path.join(out, "faults.tsv")) as handle:
            next(handle)
            for line in handle:
                words = line.split()
                if words[3] == "URC":
                    representatives[words[4]] = " ".join(words[:3])
        for index, name in sorted(representatives.items()):
            misses += check_cnf(case, os.path.join(out, "cnf", index + ".cnf"), name)

        # Fault simulation of the written patterns agrees with the run
        try:
            simulated = run([args.engine, "sim", circuit, protocol, os.path.join(out, "patterns.txt")])
            good = run([args.engine, "good", circuit, protocol, os.path.join(out, "patterns.txt")])
        except RuntimeError as error:
            misses.append(f"{case}: {error}")
            continue
        for line in simulated.splitlines():
            instance, pin, value, first = line.split()
            entry = faults[(instance, pin, value)]
            if entry["class"] == "DT" and entry["pattern"] != first:
                misses.append(f"{case}: {instance} {pin} {value} first detected by {first} in simulation, "
                              f"by {entry['pattern']} in the run")
            if entry["class"] in ("UT", "UU", "URC", "UB", "UC") and first != "-":
                misses.append(f"{case}: {instance} {pin} {value} is {entry['class']} "
                              f"but pattern {first} detects it")
        with open(os.path.join(out, "patterns.txt")) as handle:
            written = handle.read().splitlines()[1:]
        if good.splitlines()[1:] != written:
            misses.append(f"{case}: good-machine unload differs from patterns.txt")

    # The comparison must be able to fail: one flipped answer is a miss
    if consensus is None:
        misses.append("consensus case missing, so the comparison is not seen to fail")
    else:
        total, expected, faults, patterns, summary = consensus
        wrong = [dict(entry) for entry in expected]
        wrong[0]["class"] = "DT"
        if not compare("control", total, wrong, faults, patterns, summary):
            misses.append("a wrong answer in the control comparison was not reported")

    for miss in misses:
        print("MISS", miss)
    if misses:
        print(f"ATPG TESTS FAIL: {len(misses)} misses in {len(cases)} cases")
        return 1
    print(f"ATPG TESTS PASS: {len(cases)} cases, {checked} hand-worked faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
