#!/usr/bin/env python3
# ============================================================================
# report.py : gates over the antenna ratio in a strict-deck report
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib"))
from lyrdb import ReportError, read_markers  # noqa: E402

LIMIT = 200.0
STANDING = 220.0
LAST_RULE = "Executing rule Ant.i"
CUMULATIVE = {
    "Metal1":    "m1_ratio",
    "Metal2":    "sum_m1_m2",
    "Metal3":    "sum_m1_m3",
    "Metal4":    "sum_m1_m4",
    "Metal5":    "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
PROPERTY = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def fail(level, text):
    print(f"FAIL antenna_strict {level}: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("report")
    args = parser.parse_args()
    level = args.level

    with open(args.log, errors="replace") as log:
        if LAST_RULE not in log.read():
            fail(level, f"the deck did not reach its last rule, see {args.log}")
    try:
        markers = read_markers(args.report)
    except ReportError as error:
        fail(level, str(error))

    # Worst ratio of each gate shape
    gates = {}
    others = {}
    for category, cell, points, values in markers:
        cell = cell or "?"
        if not category.startswith("Ant.b_"):
            others[category] = others.get(category, 0) + 1
            continue
        layer = category[len("Ant.b_"):]
        if layer not in CUMULATIVE:
            fail(level, f"unknown antenna layer {layer}")
        found = {}
        for value in values:
            match = PROPERTY.match(value.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
        if CUMULATIVE[layer] not in found:
            fail(level, f"a {category} marker in {cell} gives no {CUMULATIVE[layer]}")
        ratio = found[CUMULATIVE[layer]]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        key = (cell, round(x, 2), round(y, 2))
        if key not in gates or gates[key][0] < ratio:
            gates[key] = (ratio, layer)

    # Verdict
    standing = sorted((gate for gate in gates.items() if gate[1][0] <= STANDING), key=lambda gate: -gate[1][0])
    over = sorted((gate for gate in gates.items() if gate[1][0] > STANDING), key=lambda gate: -gate[1][0])
    for (cell, x, y), (ratio, layer) in over + standing:
        mark = "over" if ratio > STANDING else "between"
        print(f"antenna_strict: {mark} gate shape in {cell} at {x:.2f}, {y:.2f} um: ratio {ratio:.0f} at {layer}")
    for category, count in sorted(others.items()):
        print(f"antenna_strict: {count} markers of {category}")
    if others:
        fail(level, f"markers of {', '.join(sorted(others))}, which have no standing allowance")
    if over:
        fail(level, f"{len(over)} gate shapes over a ratio of {STANDING:.0f} (worst {over[0][1][0]:.0f}), "
                    f"{len(standing)} between {LIMIT:.0f} and {STANDING:.0f}")
    worst = f" (worst {standing[0][1][0]:.0f})" if standing else ""
    print(f"PASS antenna_strict {level}: no gate shape over a ratio of {STANDING:.0f}, "
          f"{len(standing)} between {LIMIT:.0f} and {STANDING:.0f}{worst}")


if __name__ == "__main__":
    main()
