#!/usr/bin/env python3
# ============================================================================
# coverage_summary.py: line coverage of the RTL from an lcov file
# ============================================================================

import os
import re
import sys

LIMIT_PCT = 90.0
PROCEDURAL = re.compile(r"\balways|\bassign\b|\bif\b|\bcase\b|\bfunction\b|\?")


def main():
    info, sources = sys.argv[1], sys.argv[2:]
    wanted = {os.path.realpath(path) for path in sources}
    lines = {}
    current = None
    with open(info) as handle:
        for text in handle:
            text = text.strip()
            if text.startswith("SF:"):
                path = os.path.realpath(text[3:])
                current = path if path in wanted else None
            elif text.startswith("DA:") and current is not None:
                number, count = text[3:].split(",")[:2]
                key = (current, int(number))
                lines[key] = max(lines.get(key, 0), int(count))
            elif text == "end_of_record":
                current = None

    # A file without coverage points must hold no procedure, assignment,
    # branch or function, only instances and declarations
    seen = {path for path, _ in lines}
    missing = []
    for path in sorted(wanted - seen):
        with open(path) as handle:
            code = handle.read()
        if PROCEDURAL.search(code):
            missing.append(path)
            print(f"no coverage points for {os.path.relpath(path)}, which holds procedural code")
        else:
            print(f"{os.path.relpath(path):28s} instances and declarations only")

    total = len(lines)
    hit = sum(1 for count in lines.values() if count > 0)
    for path in sorted(seen):
        file_lines = [count for (name, _), count in lines.items() if name == path]
        covered = sum(1 for count in file_lines if count > 0)
        print(f"{os.path.relpath(path):28s} {covered:5d} of {len(file_lines):5d}")
    percent = 100.0 * hit / total if total else 0.0
    verdict = "PASS" if total and not missing and percent >= LIMIT_PCT else "FAIL"
    print(f"COVERAGE {verdict}: {hit} of {total} RTL lines ({percent:.1f}%), limit {LIMIT_PCT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
