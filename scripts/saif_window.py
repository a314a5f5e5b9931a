# ============================================================================
# saif_window.py: activity of a window between two SAIF records
# ============================================================================
"""Write the SAIF of the window between two records of one run that both
start at time 0, the first stopping at the window's start and the second at
its end: durations, state times and toggle counts are subtracted net by net."""

import re
import sys

FIELD = re.compile(r"\((DURATION|T0|T1|TZ|TX|TB|TC) (\d+)\)")


def main():
    start_path, end_path, window_path = sys.argv[1:]
    with open(start_path) as start, open(end_path) as end, open(window_path, "w") as window:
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
        if start.readline() or end.readline():
            sys.exit(f"{window_path}: records differ in length")


if __name__ == "__main__":
    main()
