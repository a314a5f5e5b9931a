#!/usr/bin/env python3
# ============================================================================
# run_tests.py: test generation engine against hand-worked answers
# ============================================================================

import argparse
import filecmp
import json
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
# Three-valued evaluator
# ----------------------------------------------------------------------------

# Levels 0, 1 and None for unknown

def read_circuit(path):
    circuit = {"types": {}, "inputs": {}, "outputs": {}, "cells": {}, "drivers": {}, "chains": {}}
    drivers = circuit["drivers"]

    def drive(net, source):
        if net < 0:
            return
        if net in drivers:
            raise SystemExit(f"{path}: net {net} has more than one driver")
        drivers[net] = source

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            record = words[0]
            if record == "lib":
                fields = dict(word.split("=", 1) for word in words[3:])
                inputs = fields.get("in", "")
                circuit["types"][words[1]] = {"kind": words[2], "out": fields["out"],
                                              "in": inputs.split(",") if inputs else [],
                                              "tt": int(fields.get("tt", "0"), 16)}
            elif record == "port":
                side = "inputs" if words[2] == "in" else "outputs"
                circuit[side][words[1]] = int(words[3])
                if words[2] == "in":
                    drive(int(words[3]), ("port", words[1]))
            elif record == "cell":
                kind = circuit["types"][words[3]]
                pins = {pin: int(net) for pin, net in (word.split("=") for word in words[5:])}
                circuit["cells"][words[1]] = {"instance": words[2], "type": kind, "pins": pins}
                drive(pins[kind["out"]], ("cell", words[1]))
            elif record == "macro":
                side = None
                for word in words[3:]:
                    if word in ("in", "out"):
                        side = word
                    elif side == "out":
                        for item in word.split(","):
                            drive(int(item.split("=")[1]), ("unknown", words[1]))
            elif record == "chain":
                circuit["chains"][int(words[1])] = words[4:]
            elif record not in ("circuit", "net"):
                raise SystemExit(f"{where}: cannot read '{line.strip()}'")
    return circuit


def resolve(function, inputs):
    # Try every completion of the unknown inputs
    open_positions = [index for index, value in enumerate(inputs) if value is None]
    results = set()
    for fill in range(1 << len(open_positions)):
        bits = list(inputs)
        for shift, index in enumerate(open_positions):
            bits[index] = (fill >> shift) & 1
        results.add(function(bits))
        if len(results) > 1:
            return None
    return results.pop()


def lookup(table):
    return lambda bits: (table >> sum(bit << index for index, bit in enumerate(bits))) & 1


def settle(circuit, ports, states, enables):
    # Net values for one clock level, with clock gate enables latched when given
    values = {}
    busy = set()

    def value(net):
        if net < 0:
            return None
        if net in values:
            return values[net]
        if net in busy:
            raise SystemExit(f"combinational loop through net {net}")
        busy.add(net)
        source = circuit["drivers"].get(net, ("unknown", None))
        result = None
        if source[0] == "port":
            result = ports.get(source[1])
        elif source[0] == "cell":
            cell = circuit["cells"][source[1]]
            kind = cell["type"]
            pins = cell["pins"]
            if kind["kind"] == "tie0":
                result = 0
            elif kind["kind"] == "tie1":
                result = 1
            elif kind["kind"] == "comb":
                result = resolve(lookup(kind["tt"]), [value(pins[pin]) for pin in kind["in"]])
            elif kind["kind"] == "icg":
                if source[1] not in enables:
                    enables[source[1]] = resolve(lambda bits: bits[0] | bits[1],
                                                 [value(pins["GATE"]), value(pins["SCE"])])
                result = resolve(lambda bits: bits[0] & bits[1], [value(pins["CLK"]), enables[source[1]]])
            elif kind["kind"] == "sff":
                result = states.get(source[1])
            else:
                raise SystemExit(f"unknown cell kind {kind['kind']}")
        busy.discard(net)
        values[net] = result
        return result

    return value


def next_state(bits):
    reset_b, edge, sce, scd, d, q = bits
    if not reset_b:
        return 0
    if not edge:
        return q
    return scd if sce else d


def port_values(protocol, mode, circuit, given):
    values = dict(given)
    for name, level in list(protocol["held"].items()) + list(protocol["modes"][mode].items()):
        if name in circuit["inputs"] and isinstance(level, int):
            values[name] = level
    return values


def evaluate(circuit, protocol, pattern):
    # Outputs before the edge and every chain flop after it
    states = {}
    for index, cells in circuit["chains"].items():
        for cell, bit in zip(cells, pattern["load"].get(index, "")):
            states[cell] = int(bit) if bit in "01" else None
    mode = "capture" if pattern["kind"] == "capture" else "reset_capture"
    ports = port_values(protocol, mode, circuit, pattern["pi"])
    clock = protocol["clock"]["port"]

    # Capture cycle with clk low, then the edge with the enables latched
    enables = {}
    ports[clock] = 0 if pattern["kind"] == "capture" else 1
    before = settle(circuit, ports, states, enables)
    for cell in circuit["cells"].values():
        if cell["type"]["kind"] == "icg":
            before(cell["pins"][cell["type"]["out"]])
    after = settle(circuit, dict(ports, **{clock: 1}), states, enables)

    outputs = {name: before(net) for name, net in circuit["outputs"].items()}
    unload = {}
    for index, cells in circuit["chains"].items():
        bits = []
        for cell in cells:
            pins = circuit["cells"][cell]["pins"]
            low, high = before(pins["CLK"]), after(pins["CLK"])
            if pattern["kind"] != "capture" or (low == high and low is not None):
                edge = 0
            elif (low, high) == (0, 1):
                edge = 1
            else:
                edge = None
            bits.append(resolve(next_state, [before(pins["RESET_B"]), edge, before(pins["SCE"]),
                                             before(pins["SCD"]), before(pins["D"]), states[cell]]))
        unload[index] = bits
    return outputs, unload


def read_pattern_file(path):
    patterns = []
    current = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("patterns "):
        raise SystemExit(f"{path}: no patterns header")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        if words[0] == "pattern" and len(words) == 3 and current is None:
            current = {"number": words[1], "kind": words[2], "load": {}, "unload": {}, "pi": {}, "po": {}}
        elif words[0] in ("load", "unload") and len(words) == 3 and current is not None:
            current[words[0]][int(words[1])] = words[2]
        elif words[0] in ("pi", "po") and current is not None:
            for item in words[1:]:
                name, level = item.split("=")
                current[words[0]][name] = level
        elif words == ["end"] and current is not None:
            patterns.append(current)
            current = None
        else:
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
    if current is not None:
        raise SystemExit(f"{path}: pattern {current['number']} has no end")
    return patterns


def check_expected(case, circuit, protocol, patterns):
    # Every 0 or 1 the file expects must be what the circuit gives
    misses = []
    checked = 0
    free = set(protocol["free_in_capture"])
    for pattern in patterns:
        label = f"{case}: pattern {pattern['number']}"
        if pattern["kind"] not in ("chain", "capture", "reset"):
            misses.append(f"{label} has kind {pattern['kind']}")
            continue
        broken = [index for index, cells in circuit["chains"].items()
                  if len(pattern["load"].get(index, "")) != len(cells)
                  or len(pattern["unload"].get(index, "")) != len(cells)
                  or set(pattern["load"][index]) - set("01")]
        if broken:
            misses.append(f"{label} lacks a full load or unload of chain {broken[0]}")
            continue
        extra = [name for name in pattern["pi"] if name not in free or pattern["pi"][name] not in ("0", "1")]
        if extra:
            misses.append(f"{label} sets {extra[0]}={pattern['pi'][extra[0]]} in capture")
            continue
        pattern = dict(pattern, pi={name: int(level) for name, level in pattern["pi"].items()})

        if pattern["kind"] == "chain":
            outputs = {}
            unload = {index: [int(bit) for bit in bits] for index, bits in pattern["load"].items()}
        else:
            outputs, unload = evaluate(circuit, protocol, pattern)

        claims = [(f"po {name}", level, outputs.get(name, "absent"))
                  for name, level in sorted(pattern["po"].items())]
        for index, cells in sorted(circuit["chains"].items()):
            for position, (bit, cell) in enumerate(zip(pattern["unload"][index], cells)):
                claims.append((f"unload {index} position {position + 1} ({circuit['cells'][cell]['instance']})",
                               bit, unload[index][position]))
        wrong = []
        for where, bit, level in claims:
            if bit == "X":
                continue
            if bit not in ("0", "1") or level is None or level != int(bit):
                wrong.append(f"{where} file {bit} circuit {'X' if level is None else level}")
            else:
                checked += 1
        if wrong:
            misses.append(f"{label}: " + ", ".join(wrong))
    if not checked:
        misses.append(f"{case}: no expected bit of the pattern file was checked")
    return misses, checked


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
    with open(protocol) as handle:
        pins = json.load(handle)
    cases = sorted(name[:-7] for name in os.listdir(HERE) if name.endswith(".expect"))
    if not cases:
        print("ATPG TESTS FAIL: no cases found")
        return 1
    misses = []
    checked = 0
    bits = 0
    consensus = None
    control = None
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

            # Expected unload and outputs against the evaluator
            model = read_circuit(circuit)
            written = read_pattern_file(os.path.join(out, "patterns.txt"))
            found, count = check_expected(f"{case} ({os.path.basename(out)})", model, pins, written)
            misses += found
            bits += count
            if control is None:
                control = next(((model, pattern, index, position) for pattern in written
                                if pattern["kind"] == "capture"
                                for index, unload in sorted(pattern["unload"].items())
                                for position, bit in enumerate(unload) if bit != "X"), None)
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

    # The unload check must be able to fail: one flipped bit is a miss
    if control is None:
        misses.append("no capture pattern expects a known unload bit, so the unload check is not seen to fail")
    else:
        model, pattern, index, position = control
        unload = pattern["unload"][index]
        flipped = unload[:position] + ("1" if unload[position] == "0" else "0") + unload[position + 1:]
        bad = dict(pattern, unload={**pattern["unload"], index: flipped})
        if not check_expected("control", model, pins, [bad])[0]:
            misses.append("a flipped unload bit in the control check was not reported")

    for miss in misses:
        print("MISS", miss)
    if misses:
        print(f"ATPG TESTS FAIL: {len(misses)} misses in {len(cases)} cases")
        return 1
    print(f"ATPG TESTS PASS: {len(cases)} cases, {checked} hand-worked faults, "
          f"{bits} expected unload and output bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
