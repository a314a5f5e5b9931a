# ============================================================================
# run_proof_tests.py: proof step on hand-written redundancy cases
# ============================================================================

import argparse
import csv
import pathlib
import subprocess
import sys

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases" / "proof"
PROOF = pathlib.Path(__file__).resolve().parents[2] / "dft" / "proof.py"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prover", required=True)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    args = parser.parse_args()

    with open(CASES / "expected.tsv") as table:
        expected = list(csv.DictReader(table, delimiter="\t"))
    if not expected:
        sys.exit("PROOF TESTS FAIL: no expectations")

    # Both runs
    found = {}
    for proof, options in (("as written", []), ("one hint changed", ["--tamper"])):
        out = args.work / ("tampered" if options else "plain") / "proofs.tsv"
        out.parent.mkdir(parents=True, exist_ok=True)
        status = subprocess.run([sys.executable, str(PROOF), str(CASES), "--prover", args.prover,
                                 "--out", str(out), "--jobs", "2", "--budget", "60"] + options).returncode
        if status != 0:
            sys.exit(f"PROOF TESTS FAIL: the proof step ended with status {status}")
        with open(out) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                found[(row["index"], proof)] = row

    # Comparison
    misses = 0
    for row in expected:
        got = found.get((row["case"], row["proof"]))
        if got is None:
            print(f"MISS {row['case']} ({row['proof']}): no result")
            misses += 1
        elif got["class"] != row["class"] or not got["reason"].startswith(row["reason"]):
            print(f"MISS {row['case']} ({row['proof']}): {got['class']} '{got['reason']}', "
                  f"expected {row['class']} '{row['reason']}'")
            misses += 1
    if misses:
        sys.exit(f"PROOF TESTS FAIL: {misses} of {len(expected)}")
    print(f"PROOF TESTS PASS: {len(expected)} of {len(expected)}")


if __name__ == "__main__":
    main()
