#!/usr/bin/env python3
# ============================================================================
# report.py : markers of a run of the kit's recommended rules
# ============================================================================
import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

POINT = re.compile(r"(-?[\d.]+),(-?[\d.]+)")


def fail(level, text):
    print(f"FAIL drc_recommended {level}: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--tables", required=True)
    parser.add_argument("run_dir")
    args = parser.parse_args()
    level = args.level

    try:
        with open(args.log, errors="replace") as log:
            text = log.read()
    except OSError as error:
        fail(level, f"{args.log} cannot be read: {error}")
    if "RECOMMENDED enabled: true" not in text:
        fail(level, f"the run did not enable the recommended rules, see {args.log}")
    # One line for each table when the run is split over processes, one line
    # for all of them when it is not.
    completed = set()
    for names in re.findall(r"KLayout DRC run for tables '([^']*)' completed", text):
        completed.update(names.split())
    for table in args.tables.split():
        if table not in completed:
            fail(level, f"table {table} did not complete, see {args.log}")

    # A run over several processes merges its tables' reports into one
    # *_full.lyrdb, and a run in one process writes a single report.
    reports = glob.glob(os.path.join(args.run_dir, "*_full.lyrdb")) \
        or glob.glob(os.path.join(args.run_dir, "*.lyrdb"))
    if len(reports) != 1:
        fail(level, f"expected one merged report in {args.run_dir}, found {len(reports)}")
    try:
        root = ElementTree.parse(reports[0]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(level, f"{reports[0]} cannot be read: {error}")
    if root.find("items") is None:
        fail(level, f"{reports[0]} has no items section")

    markers = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        points = [(float(x), float(y)) for x, y in POINT.findall(values[0] if values else "")]
        if not points:
            fail(level, f"a {category} marker has no shape")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        markers.setdefault(category, []).append((x, y))

    for category, places in sorted(markers.items()):
        shown = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in places[:5])
        more = f" and {len(places) - 5} more" if len(places) > 5 else ""
        print(f"drc_recommended: {len(places)} markers of {category} at {shown}{more}")
    if markers:
        total = sum(len(places) for places in markers.values())
        fail(level, f"{total} markers of {', '.join(sorted(markers))}")
    print(f"PASS drc_recommended {level}: no marker in tables {args.tables}, recommended rules on")


if __name__ == "__main__":
    main()
