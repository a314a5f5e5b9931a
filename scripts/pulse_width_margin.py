#!/usr/bin/env python3
# ============================================================================
# pulse_width_margin.py: duty-cycle range left by the clock pins' pulse widths
# ============================================================================
"""Duty-cycle range of clk that the pulse-width margins of a whole sign-off
run leave: either phase may shrink at the pin by the narrowest margin."""

import argparse
import json
import re
import sys

ITEM = re.compile(r"^pulse_width/func/(\S+)$")
TEXT = re.compile(r"^([-+]?\d+(?:\.\d+)?(?:e[-+]?\d+)?) ns \(at least ([-+]?\d+(?:\.\d+)?)\), (\S+)$")


def fail(message):
    print(f"PULSE WIDTH MARGIN FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("--design", required=True, help="design.json, which gives the clk period")
    parser.add_argument("--corners", type=int, default=3, help="corners expected")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")

    try:
        with open(args.design) as handle:
            clocks = json.load(handle)["clocks"]
        period = float(next(clock["period_ns"] for clock in clocks if clock["port"] == "clk"))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        fail(f"no clk period in {args.design}: {error!r}")

    slack = report.get("checks", {}).get("slack")
    if not isinstance(slack, dict) or "items" not in slack:
        fail("the report has no slack check with items")
    if slack.get("status") != "pass":
        fail(f"the slack check did not pass (status {slack.get('status')!r})")

    margins = {}
    for item in slack["items"]:
        match = ITEM.match(item.get("name", ""))
        if not match:
            continue
        text = TEXT.match(item.get("text", ""))
        if not text:
            fail(f"unparsed item {item.get('name')}: {item.get('text')!r}")
        margins[match.group(1)] = (float(text.group(1)), text.group(3))

    if len(margins) != args.corners:
        fail(f"{len(margins)} functional pulse-width items, expected {args.corners}")

    half = period / 2.0
    for corner, (margin, pin) in sorted(margins.items()):
        print(f"Pulse width: func {corner} margin {margin:.4f} ns at {pin}")
    corner, (margin, pin) = min(margins.items(), key=lambda entry: entry[1][0])
    if margin < 0:
        fail(f"negative pulse-width margin {margin} ns at {corner}")
    low = 100.0 * (half - margin) / period
    high = 100.0 * (half + margin) / period
    print(f"Pulse width: narrowest margin {margin:.4f} ns ({corner}); either phase of the "
          f"{period} ns clock may shrink to {half - margin:.3f} ns, a duty cycle of "
          f"{low:.1f}% to {high:.1f}%")
    print("PULSE WIDTH MARGIN DONE")


if __name__ == "__main__":
    main()
