#!/usr/bin/env python3
# ============================================================================
# report.py : markers of a run of the kit's recommended rules
# ============================================================================
import argparse
import fnmatch
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib"))
from lyrdb import ReportError, read_markers  # noqa: E402


def fail(level, text):
    print(f"FAIL drc_recommended {level}: {text}")
    sys.exit(1)


def pad_cell_boxes(gds, topcell, patterns):
    """Outlines in um of the top cell's instances of the pad ring cells."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    if top is None:
        return None
    boxes = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            boxes.append(instance.dbbox())
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--topcell")
    parser.add_argument("--pad-cells", default="",
                        help="cell name patterns of the kit's pad ring, whose own markers are not counted")
    parser.add_argument("run_dir")
    args = parser.parse_args()
    level = args.level

    boxes = []
    patterns = args.pad_cells.split()
    if patterns:
        boxes = pad_cell_boxes(args.gds, args.topcell, patterns)
        if boxes is None:
            fail(level, f"{args.gds} has no cell {args.topcell}")
        if not boxes:
            fail(level, f"no instance of {' '.join(patterns)} in {args.topcell}")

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
        found = read_markers(reports[0])
    except ReportError as error:
        fail(level, str(error))

    markers = {}
    inside = {}
    for category, cell, points, _ in found:
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        # A marker found inside a cell is given in that cell's own frame.
        in_pad_cell = any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)
        in_pad_box = cell == args.topcell and any(
            box.left <= x <= box.right and box.bottom <= y <= box.top for box in boxes)
        if in_pad_cell or in_pad_box:
            inside[category] = inside.get(category, 0) + 1
        else:
            markers.setdefault(category, []).append((x, y))

    for category, count in sorted(inside.items()):
        print(f"drc_recommended: {count} markers of {category} inside the kit's pad ring cells, not counted")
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
