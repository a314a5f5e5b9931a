#!/usr/bin/env python3
# ============================================================================
# antenna_report.py: verdict on a KLayout antenna report
# ============================================================================
"""Judges the report database of the strict antenna deck. Every rule
category of the kit's deck must be present. Any item fails, except an item
against a limit of 200 whose ratio is given and is at most 220."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METAL_RATIOS = {
    "Metal1":    "m1_ratio",
    "Metal2":    "sum_m1_m2",
    "Metal3":    "sum_m1_m3",
    "Metal4":    "sum_m1_m4",
    "Metal5":    "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Via1":    "sum_v1",
    "Via2":    "sum_v1_v2",
    "Via3":    "sum_v1_v3",
    "Via4":    "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}

# category: property that holds the item's ratio, or None where none is given
RATIO_PROPERTY = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for metal, name in METAL_RATIOS.items():
    RATIO_PROPERTY[f"Ant.b_{metal}"] = name
    RATIO_PROPERTY[f"Ant.e_{metal}"] = name
for via, name in VIA_RATIOS.items():
    RATIO_PROPERTY[f"Ant.d_{via}"] = name
    RATIO_PROPERTY[f"Ant.f_{via}"] = name

# A ratio above the limit of 200 and up to 220 may stand. It is listed, and
# passes.
STANDING_LIMIT = 200.0
STANDING_RATIO = 220.0

PROPERTY = re.compile(r"^\[#(\w+)\]\s+float:\s*(\S+)$")
GEOMETRY = re.compile(r"^(polygon|box|edge-pair|edge|path|text):\s*(.*)$")
POINT    = re.compile(r"(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?),(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)")
LIMIT    = re.compile(r"(?:=|:)\s*(\d+(?:\.\d+)?)\.?\s*$")


def fail(message):
    print(f"ANTENNA REPORT FAIL: {message}")
    sys.exit(1)


def category_name(text):
    return (text or "").strip().strip("'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report database (.lyrdb) of the strict antenna deck")
    parser.add_argument("--top", required=True, help="top cell that the run must have read")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except FileNotFoundError:
        fail(f"{args.report} is missing")
    except (ElementTree.ParseError, OSError) as error:
        fail(f"{args.report} cannot be read: {error}")
    if root.tag != "report-database":
        fail(f"{args.report} is not a report database")

    top = (root.findtext("top-cell") or "").strip()
    if top != args.top:
        fail(f"the report's top cell is '{top}', not '{args.top}'")

    # Rule categories and their limits
    limits = {}
    categories = root.find("categories")
    for category in categories.iter("category") if categories is not None else []:
        name = category_name(category.findtext("name"))
        match = LIMIT.search(category.findtext("description") or "")
        limits[name] = float(match.group(1)) if match else None
    if not limits:
        fail("the report holds no rule categories")
    missing = sorted(set(RATIO_PROPERTY) - set(limits))
    if missing:
        fail(f"{len(missing)} rule categories are missing: {' '.join(missing)}")

    # Items
    if root.find("items") is None:
        fail("the report holds no item list")
    failing = standing = 0
    items = root.findall("./items/item")
    for item in items:
        category = category_name(item.findtext("category"))
        cell = (item.findtext("cell") or "").strip()
        properties = {}
        location = "at an unknown place"
        for value in item.iterfind("./values/value"):
            text = (value.text or "").strip()
            match = PROPERTY.match(text)
            if match:
                try:
                    properties[match.group(1)] = float(match.group(2))
                except ValueError:
                    pass
                continue
            match = GEOMETRY.match(text)
            if match and location == "at an unknown place":
                points = [(float(x), float(y)) for x, y in POINT.findall(match.group(2))]
                if points:
                    xs, ys = [p[0] for p in points], [p[1] for p in points]
                    location = f"at ({min(xs):.3f},{min(ys):.3f};{max(xs):.3f},{max(ys):.3f}) um"

        limit = limits.get(category)
        ratio = properties.get(RATIO_PROPERTY.get(category) or "")
        ratio_text = f"ratio {ratio:.1f}" if ratio is not None else "no ratio given"
        limit_text = f"limit {limit:g}" if limit is not None else "no limit given"
        stands = (ratio is not None and limit == STANDING_LIMIT and ratio <= STANDING_RATIO)
        verdict = "stands" if stands else "fails"
        print(f"Antenna: {category} in {cell} {location}, {ratio_text}, {limit_text}, {verdict}")
        if stands:
            standing += 1
        else:
            failing += 1

    print(f"Antenna: {len(limits)} rule categories, {len(items)} items, "
          f"{standing} standing (ratio {STANDING_LIMIT:g} to {STANDING_RATIO:g}), {failing} failing")
    if failing:
        fail(f"{failing} items in {args.report}")
    print(f"ANTENNA REPORT PASS: {args.report}")


if __name__ == "__main__":
    main()
