# ============================================================================
# proof.py: checked redundancy proofs of the candidate faults
# ============================================================================

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

SAT = 10
UNSAT = 20


# ----------------------------------------------------------------------------
# Child processes with a budget
# ----------------------------------------------------------------------------
def run_with_budget(command, budget, log_path):
    """Return (exit code or None on a time-out, seconds)."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=budget)
        except subprocess.TimeoutExpired:
            # The prover may have started processes of its own, so the whole
            # session goes.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.monotonic() - start


# ----------------------------------------------------------------------------
# DIMACS
# ----------------------------------------------------------------------------
def read_cnf(path):
    header = None
    comment = ""
    clauses = []
    literals = []
    with open(path) as cnf:
        for line in cnf:
            if line.startswith("c"):
                if not comment:
                    comment = line[1:].strip()
                continue
            if line.startswith("p"):
                fields = line.split()
                if len(fields) != 4 or fields[1] != "cnf":
                    raise ValueError(f"bad header: {line.strip()}")
                header = (int(fields[2]), int(fields[3]))
                continue
            for token in line.split():
                value = int(token)
                if value == 0:
                    clauses.append(literals)
                    literals = []
                else:
                    literals.append(value)
    if header is None:
        raise ValueError("no 'p cnf' header")
    if literals:
        raise ValueError("last clause has no closing 0")
    if len(clauses) != header[1]:
        raise ValueError(f"header gives {header[1]} clauses, file holds {len(clauses)}")
    return header[0], clauses, comment


def model_satisfies(prover_log, clauses):
    """True when the prover's 'v' lines satisfy every clause."""
    true_literals = set()
    with open(prover_log) as log:
        for line in log:
            if line.startswith("v"):
                true_literals.update(int(token) for token in line.split()[1:] if token != "0")
    return all(any(literal in true_literals for literal in clause) for clause in clauses)


# ----------------------------------------------------------------------------
# Binary LRAT to text
# ----------------------------------------------------------------------------
# Every number is an unsigned 7-bit group code, least significant group
# first, of 2 * |n| + (1 if n < 0). Clause ids are coded like positive
# literals.
def lrat_to_text(binary_path, text_path, original_clauses, tamper=False):
    """Write the text proof; return (add steps, the tampered step or None)."""
    data = binary_path.read_bytes()
    position = 0
    size = len(data)

    def number():
        nonlocal position
        value = 0
        shift = 0
        while True:
            if position >= size:
                raise ValueError("proof ends inside a number")
            byte = data[position]
            position += 1
            value |= (byte & 0x7F) << shift
            if byte < 0x80:
                break
            shift += 7
        return -(value >> 1) if value & 1 else value >> 1

    def until_zero():
        values = []
        while True:
            value = number()
            if value == 0:
                return values
            values.append(value)

    steps = 0
    tampered = None
    last_id = original_clauses
    lines = []
    while position < size:
        kind = data[position]
        position += 1
        if kind == ord("a"):
            clause_id = number()
            literals = until_zero()
            hints = until_zero()
            if clause_id <= last_id:
                raise ValueError(f"clause id {clause_id} after {last_id}")
            if tamper and tampered is None and len(hints) >= 2:
                # The first hint is pointed at an earlier clause that the step
                # does not name, or at its own last hint where it names every
                # earlier clause, so the chain of unit steps breaks.
                candidates = [index for index in range(1, clause_id) if index not in hints and -index not in hints]
                hints[0] = candidates[abs(hints[0]) % len(candidates)] if candidates else hints[-1]
                tampered = clause_id
            last_id = clause_id
            steps += 1
            lines.append(f"{clause_id} {' '.join(map(str, literals + [0] + hints + [0]))}\n")
        elif kind == ord("d"):
            deleted = until_zero()
            lines.append(f"{last_id} d {' '.join(map(str, deleted + [0]))}\n")
        else:
            raise ValueError(f"unknown step byte 0x{kind:02x} at offset {position - 1}")
        if len(lines) >= 65536:
            with open(text_path, "a") as text:
                text.writelines(lines)
            lines = []
    with open(text_path, "a") as text:
        text.writelines(lines)
    return steps, tampered


# ----------------------------------------------------------------------------
# One candidate
# ----------------------------------------------------------------------------
def prove(cnf_path, work_dir, prover, checker, budget, tamper, keep):
    stem = cnf_path.stem
    lrat_path = work_dir / f"{stem}.lrat"
    text_path = work_dir / f"{stem}.txt"
    result = {"index": stem, "fault": "", "variables": "", "clauses": "", "steps": "",
              "merged": "", "class": "ND", "reason": "", "prover_s": 0.0, "check_s": 0.0}
    for stale in (lrat_path, text_path, work_dir / f"{stem}.cnf"):
        if stale.exists():
            stale.unlink()

    try:
        variables, clauses, comment = read_cnf(cnf_path)
    except (ValueError, OSError) as error:
        result["reason"] = f"unreadable CNF ({error})"
        return result
    result.update(fault=comment, variables=variables, clauses=len(clauses))

    # A clause that repeats a literal is written once more with it merged,
    # in its own place, because the checker reads a repeated literal as two
    # unassigned ones. The formula and the clause numbers stay the same.
    merged = [clause for clause in clauses if len(set(clause)) != len(clause)]
    result["merged"] = len(merged)
    if merged:
        cnf_path = work_dir / f"{stem}.cnf"
        with open(cnf_path, "w") as cnf:
            cnf.write(f"c {comment}\np cnf {variables} {len(clauses)}\n")
            for clause in clauses:
                cnf.write(" ".join(map(str, list(dict.fromkeys(clause)) + [0])) + "\n")

    # Prover
    code, seconds = run_with_budget(prover + [str(cnf_path), str(lrat_path)], budget,
                                    work_dir / f"{stem}.prover.log")
    result["prover_s"] = seconds
    answer = ""
    with open(work_dir / f"{stem}.prover.log") as log:
        for line in log:
            if line.startswith("s "):
                answer = line[2:].strip()
    if code is None:
        result["reason"] = f"prover time-out after {budget} s"
        return result
    if code == SAT:
        if answer != "SATISFIABLE":
            result["reason"] = f"prover exit {code} without 's SATISFIABLE'"
        elif model_satisfies(work_dir / f"{stem}.prover.log", clauses):
            result["reason"] = "SAT (the fault is detectable with every constraint relaxed)"
        else:
            result["reason"] = "SAT answer that fails the CNF"
        return result
    if code != UNSAT or answer != "UNSATISFIABLE":
        result["reason"] = f"prover crash or unknown answer (exit {code}, '{answer}')"
        return result
    if not lrat_path.exists() or lrat_path.stat().st_size == 0:
        result["reason"] = "UNSAT without a proof file"
        return result

    # Conversion
    try:
        steps, tampered = lrat_to_text(lrat_path, text_path, len(clauses), tamper)
    except ValueError as error:
        result["reason"] = f"unreadable binary proof ({error})"
        return result
    result["steps"] = steps
    if tamper and tampered is None:
        result["reason"] = "no step with two hints to tamper with"
        return result

    # Checker
    code, seconds = run_with_budget([checker, str(cnf_path), str(text_path)], budget,
                                    work_dir / f"{stem}.check.log")
    result["check_s"] = seconds
    with open(work_dir / f"{stem}.check.log") as log:
        verdicts = [line.strip() for line in log if re.match(r"c (NOT )?VERIFIED", line)]
    suffix = f" (hint of step {tampered} changed)" if tamper else ""
    if code is None:
        result["reason"] = f"checker time-out after {budget} s{suffix}"
    elif code == 0 and verdicts == ["c VERIFIED"]:
        result["class"] = "UR"
        result["reason"] = f"UNSAT, proof VERIFIED{suffix}"
        if not keep:
            for done in (lrat_path, text_path, work_dir / f"{stem}.cnf"):
                done.unlink(missing_ok=True)
    elif "c NOT VERIFIED" in verdicts:
        result["reason"] = f"UNSAT, proof NOT VERIFIED{suffix}"
    else:
        result["reason"] = f"checker exit {code} without a verdict{suffix}"
    return result


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def index_key(path):
    return (0, int(path.stem), "") if path.stem.isdigit() else (1, 0, path.stem)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cnf_dir", type=pathlib.Path)
    parser.add_argument("--prover", required=True, help="command that takes F.cnf F.lrat")
    parser.add_argument("--checker", default="/usr/bin/lrat-check")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--work", type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--budget", type=float, default=600.0, help="seconds for each prover and checker run")
    parser.add_argument("--tamper", action="store_true", help="change one hint of every proof before the check")
    parser.add_argument("--keep", action="store_true", help="keep proofs that check")
    args = parser.parse_args()

    prover = shlex.split(args.prover)
    for tool in (prover[0] if prover else "", args.checker):
        if not tool or shutil.which(tool) is None:
            sys.exit(f"PROOF FAIL: '{tool}' is not installed")
    if not 1 <= args.jobs <= 8:
        sys.exit("PROOF FAIL: --jobs must be 1 to 8")
    if not args.cnf_dir.is_dir():
        sys.exit(f"PROOF FAIL: no folder {args.cnf_dir}")
    cnfs = sorted(args.cnf_dir.glob("*.cnf"), key=index_key)
    work_dir = args.work or args.out.parent / "proofs"
    if work_dir.resolve() == args.cnf_dir.resolve():
        sys.exit("PROOF FAIL: the work folder must not be the CNF folder")
    work_dir.mkdir(parents=True, exist_ok=True)

    start = time.monotonic()
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(prove, cnf.resolve(), work_dir.resolve(), prover, args.checker, args.budget,
                               args.tamper, args.keep) for cnf in cnfs]
        results = [future.result() for future in futures]

    # Table
    columns = ["index", "class", "reason", "variables", "clauses", "merged", "steps", "fault"]
    part = args.out.with_name(args.out.name + ".part")
    with open(part, "w") as table:
        table.write("\t".join(columns) + "\n")
        for result in results:
            table.write("\t".join(str(result[column]) for column in columns) + "\n")
    part.rename(args.out)

    # Summary
    reasons = {}
    for result in results:
        reason = re.sub(r"\d+(\.\d+)? s\b", "N s", re.sub(r" \(.*", "", result["reason"]))
        reasons[reason] = reasons.get(reason, 0) + 1
    proved = sum(result["class"] == "UR" for result in results)
    print(f"PROOF {len(results)} candidates: {proved} UR, {len(results) - proved} ND "
          f"({time.monotonic() - start:.1f} s, {args.jobs} jobs, {args.budget:g} s budget)")
    for reason, count in sorted(reasons.items()):
        print(f"  {count:6d}  {reason}")
    slowest = sorted(results, key=lambda result: -(result["prover_s"] + result["check_s"]))[:3]
    for result in slowest:
        print(f"  slowest {result['index']}: prover {result['prover_s']:.1f} s, check {result['check_s']:.1f} s")


if __name__ == "__main__":
    main()
