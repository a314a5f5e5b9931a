# ============================================================================
# saif_window.py: activity of a window between two SAIF records
# ============================================================================
"""Write the SAIF of the window between two records of one run that both
start at time 0, the first stopping at the window's start and the second at
its end: durations, state times and toggle counts are subtracted net by net.
With --scope, only that instance and what it contains are kept."""

import argparse
import re
import sys

FIELD = re.compile(r"\((DURATION|T0|T1|TZ|TX|TB|TC) (\d+)\)")
OPEN = re.compile(r"(?<!\\)\(")
CLOSE = re.compile(r"(?<!\\)\)")
INSTANCE = re.compile(r"\s*\(INSTANCE\s+(\S+)")


# A bench's own variables can differ between two runs from the start (the
# stop time, say), so they are left out when a scope is given.
def scoped(lines, scope, kept):
    wanted = scope.split("/")
    stack = []
    for line in lines:
        instances = [name for kind, name in stack if kind == "INSTANCE"]
        ancestors = all(kind != "BLOCK" for kind, _ in stack[1:]) and instances == wanted[:len(instances)]
        inside = instances[:len(wanted)] == wanted
        change = len(OPEN.findall(line)) - len(CLOSE.findall(line))
        match = INSTANCE.match(line)
        if change > 0:
            stack.append(("INSTANCE", match.group(1)) if match else ("BLOCK", ""))
        for _ in range(-change):
            stack.pop()
        if match:
            ancestors = ancestors and (instances + [match.group(1)])[:len(wanted)] == wanted[:len(instances) + 1]
        kept[0] += inside
        if inside or (ancestors and (match or change < 0 or not instances)):
            yield line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("end")
    parser.add_argument("window")
    parser.add_argument("--scope", help="instance path, such as bench/dut")
    args = parser.parse_args()
    start_path, end_path, window_path = args.start, args.end, args.window
    with open(start_path) as start_file, open(end_path) as end_file, open(window_path, "w") as window:
        kept = [0]
        start = scoped(start_file, args.scope, [0]) if args.scope else start_file
        end = scoped(end_file, args.scope, kept) if args.scope else end_file
        for number, (early, late) in enumerate(zip(start, end), 1):
            if FIELD.sub("", early) != FIELD.sub("", late):
                sys.exit(f"{window_path}: records differ in line {number}")
            before = dict(FIELD.findall(early))

            def subtract(match):
                value = int(match.group(2)) - int(before[match.group(1)])
                if value < 0:
                    sys.exit(f"{window_path}: {match.group(1)} falls in line {number}")
                if value == 0 and match.group(1) == "DURATION":
                    sys.exit(f"{window_path}: the records stop at the same time, so the window is empty")
                return f"({match.group(1)} {value})"

            window.write(FIELD.sub(subtract, late))
        if next(iter(start), None) is not None or next(iter(end), None) is not None:
            sys.exit(f"{window_path}: records differ in length")
        if args.scope and kept[0] == 0:
            sys.exit(f"{window_path}: the records hold no instance {args.scope}")


if __name__ == "__main__":
    main()
