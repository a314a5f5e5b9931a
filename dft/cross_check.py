# ============================================================================
# cross_check.py: planted faults against the generator's classes
# ============================================================================
"""Usage: cross_check.py FAULTS.tsv STIL --netlist NETLIST --circuit CIRCUIT
--bench "COMMAND {netlist}" --out DIR [--seed N] [--jobs N]

A fixed-seed sample of the fault list is planted one fault at a time in
copies of the netlist, and the STIL testbench runs on each copy until its
first mismatch."""

import argparse
import concurrent.futures
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

DIR = Path(__file__).resolve().parent

DETECTED = ("DT", "DI")
NOT_DETECTED = ("ND", "AB")
UNTESTABLE = ("UT", "UU", "UR", "URC", "UB", "UC")


def read_faults(path):
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        wanted = ["instance", "pin", "value", "class", "representative", "pattern", "unit"]
        if header != wanted:
            sys.exit(f"cross_check: {path} has columns {header}, expected {wanted}")
        faults = []
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(wanted):
                sys.exit(f"cross_check: {path}:{number} cannot be read")
            faults.append(dict(zip(wanted, fields)))
    return faults


def sample(faults, seed, counts):
    chooser = random.Random(seed)
    chosen = []
    for classes, count in zip((DETECTED, NOT_DETECTED, UNTESTABLE), counts):
        population = sorted((fault for fault in faults if fault["class"] in classes),
                            key=lambda fault: (fault["instance"], fault["pin"], fault["value"]))
        if len(population) < count:
            print(f"cross_check: {len(population)} faults of {'/'.join(classes)}, fewer than the {count} wanted, "
                  f"so all of them are taken")
            count = len(population)
        chosen.extend(chooser.sample(population, count))
    return chosen


def run_fault(index, fault, options, vectors, cells):
    """Bench result on a copy with the fault planted, or on the netlist itself without a fault."""
    work = Path(options.out) / "faults" / (f"{index:03d}" if fault else "unplanted")
    work.mkdir(parents=True, exist_ok=True)
    copy = work / "netlist.v"
    if fault:
        planted = subprocess.run([sys.executable, str(DIR / "plant_fault.py"), options.netlist,
                                  fault["instance"], fault["pin"], fault["value"], str(copy),
                                  "--circuit", options.circuit], capture_output=True, text=True)
        if planted.returncode != 0:
            return {"result": "error", "detail": planted.stdout.strip() or planted.stderr.strip()}
    else:
        copy.write_text(Path(options.netlist).read_text())

    command = shlex.split(options.bench.replace("{netlist}", str(copy)))
    command += [f"+vectors={vectors}", f"+cells={cells}", "+stop_on_fail"]
    log = work / "bench.log"
    start = time.time()
    try:
        with open(log, "w") as output:
            finished = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=options.timeout)
        status = finished.returncode
    except subprocess.TimeoutExpired:
        return {"result": "error", "detail": f"time-out after {options.timeout} s"}
    seconds = time.time() - start
    text = log.read_text(errors="replace")
    copy.unlink()

    if re.search(r"^STIL PASS \d+ patterns, \d+ strobes compared$", text, re.M) and status == 0:
        return {"result": "passed", "detail": "", "seconds": seconds}
    mismatch = re.search(r"^STIL MISMATCH cycle (\d+) pattern (-?\d+) output (\d+) expected (\d) got (\S+) \((.*)\)$",
                         text, re.M)
    if mismatch and re.search(r"^STIL FAIL \d+ mismatches in \d+ failing patterns", text, re.M) and status != 0:
        got = mismatch.group(5)
        return {"result": "failed", "pattern": int(mismatch.group(2)), "unknown": got not in ("0", "1"),
                "detail": f"cycle {mismatch.group(1)} output {mismatch.group(3)} expected {mismatch.group(4)} "
                          f"got {got} ({mismatch.group(6)})", "seconds": seconds}
    tail = " | ".join(text.strip().splitlines()[-3:])
    return {"result": "error", "detail": f"exit {status}: {tail}"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("faults")
    parser.add_argument("stil")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--circuit", required=True)
    parser.add_argument("--bench", required=True, help="simulator command with {netlist} for the planted copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--counts", default="100,20,20", help="detected, not detected and untestable faults")
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--mask", default="", help="patterns whose strobes are masked, comma-separated")
    options = parser.parse_args()
    if options.jobs > 8:
        sys.exit("cross_check: at most 8 runs at a time")

    counts = [int(count) for count in options.counts.split(",")]
    chosen = sample(read_faults(options.faults), options.seed, counts)

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    prefix = out / "vectors"
    converted = subprocess.run([sys.executable, str(DIR / "stil_read.py"), options.stil, str(prefix),
                                "--mask", options.mask], capture_output=True, text=True)
    if converted.returncode != 0:
        sys.exit(f"cross_check: {converted.stdout.strip()} {converted.stderr.strip()}")
    vectors, cells = f"{prefix}.vec", f"{prefix}.cells"

    # The unplanted netlist must pass, or no fault result means anything.
    results = [None] * len(chosen)
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        unplanted = pool.submit(run_fault, -1, None, options, vectors, cells)
        futures = {pool.submit(run_fault, index, fault, options, vectors, cells): index
                   for index, fault in enumerate(chosen)}
        for future in concurrent.futures.as_completed(futures):
            index = futures[future]
            results[index] = future.result()
            fault = chosen[index]
            print(f"cross_check {index:3d} {fault['instance']}/{fault['pin']} sa{fault['value']} "
                  f"{fault['class']}: {results[index]['result']}", flush=True)
        reference = unplanted.result()
    print(f"cross_check unplanted netlist: {reference['result']} {reference.get('detail', '')}")

    # Verdicts
    masked = {int(number) for number in options.mask.split(",") if number}
    unchecked = []
    defects = []
    notes = []
    rows = []
    for index, (fault, result) in enumerate(zip(chosen, results)):
        name = f"{fault['instance']}/{fault['pin']} sa{fault['value']}"
        if result["result"] == "failed":
            bench = f"failed at pattern {result['pattern']}"
            if result["unknown"]:
                bench += " (unknown value)"
        else:
            bench = result["result"]
        verdict = "agrees"
        if result["result"] == "error":
            verdict = "no result"
            defects.append(f"{name}: the bench gave no result ({result['detail']})")
        elif fault["class"] in DETECTED:
            if result["result"] == "passed" and fault["pattern"] != "-" and int(fault["pattern"]) in masked:
                verdict = "unchecked, claimed at a masked pattern"
                unchecked.append(f"{name}: {fault['class']} at masked pattern {fault['pattern']}")
            elif result["result"] == "passed":
                verdict = "generator defect"
                defects.append(f"{name}: {fault['class']} at pattern {fault['pattern']}, the bench passes")
            elif result["unknown"] and fault["class"] == "DI":
                verdict = "agrees, unknown values in the chain test"
                notes.append(f"{name}: DI, the four-state chain test shows only unknown values, "
                             f"which a stopped clock or a held scan enable leaves")
            elif result["unknown"]:
                verdict = "generator defect"
                defects.append(f"{name}: {fault['class']}, the bench sees only an unknown value "
                               f"at pattern {result['pattern']}")
            elif fault["pattern"] != "-" and result["pattern"] > int(fault["pattern"]):
                verdict = "detected later than claimed"
                notes.append(f"{name}: claimed at pattern {fault['pattern']}, first mismatch at {result['pattern']}")
        elif fault["class"] in UNTESTABLE and result["result"] == "failed" and not result["unknown"]:
            verdict = "generator defect"
            defects.append(f"{name}: {fault['class']}, yet the bench detects it at pattern {result['pattern']}")
        elif result["result"] == "failed":
            verdict = "detected by the set" if not result["unknown"] else "unknown value only"
            notes.append(f"{name}: {fault['class']}, bench {bench}")
        rows.append((index, name, fault["class"], fault["pattern"], fault["unit"], bench, verdict,
                     result.get("detail", ""), f"{result.get('seconds', 0):.0f}"))

    table = out / "cross_check.tsv"
    with open(table, "w") as output:
        output.write("index\tfault\tclass\tclaimed_pattern\tunit\tbench\tverdict\tfirst_mismatch\tseconds\n")
        for row in rows:
            output.write("\t".join(map(str, row)) + "\n")

    print(f"{'fault':<70} {'class':<5} {'claimed':>7}  bench")
    for row in rows:
        print(f"{row[1]:<70} {row[2]:<5} {row[3]:>7}  {row[5]} ({row[6]})")
    for line in notes:
        print(f"NOTE {line}")
    for line in unchecked:
        print(f"UNCHECKED {line}")
    for line in defects:
        print(f"DEFECT {line}")
    if masked:
        print(f"CROSS-CHECK NOTE: every strobe of patterns {sorted(masked)} was masked")
    if reference["result"] != "passed":
        print(f"CROSS-CHECK FAIL: the unplanted netlist does not pass the bench ({reference.get('detail', '')}), "
              f"so no fault result holds ({table})")
        sys.exit(1)
    if defects or unchecked:
        print(f"CROSS-CHECK FAIL: {len(defects)} defects and {len(unchecked)} unchecked of {len(rows)} faults "
              f"({table})")
        sys.exit(1)
    print(f"CROSS-CHECK PASS: {len(rows)} faults agree with their classes ({table})")


if __name__ == "__main__":
    main()
