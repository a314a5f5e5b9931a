# ============================================================================
# saif_trim.py: activity record cut to its dumped window
# ============================================================================
"""Usage: saif_trim.py IN.saif OUT.saif START_PS

The compiled simulator's record of a dump that starts late counts toggles
and T1, TX and TZ from the dump's start, but DURATION and T0 from time 0.
Both lose the time before the start, so the record describes the window
alone."""

import re
import sys

FIELD = re.compile(r"\((DURATION|T0) (\d+)\)")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, start = sys.argv[1], sys.argv[2], int(sys.argv[3])
    durations = 0

    def trim(match):
        nonlocal durations
        value = int(match.group(2)) - start
        if value < 0:
            sys.exit(f"saif_trim: {match.group(1)} {match.group(2)} is shorter than the start {start}")
        if match.group(1) == "DURATION":
            durations += 1
            if value == 0:
                sys.exit("saif_trim: the window is empty")
        return f"({match.group(1)} {value})"

    with open(source) as record, open(target, "w") as window:
        for line in record:
            window.write(FIELD.sub(trim, line))
    if durations != 1:
        sys.exit(f"saif_trim: {source} holds {durations} DURATION fields, expected 1")


if __name__ == "__main__":
    main()
