#!/usr/bin/env python3
# ============================================================================
# inject.py : netlist copy with one found fault built in
# ============================================================================
import argparse
import json
import re
import shutil
import sys
from pathlib import Path

SIMPLE = re.compile(r"sg13g2_(nand2|nor2|and2|or2|xor2|xnor2|a21oi|o21ai)_1$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", help="folder of an ATPG run")
    parser.add_argument("netlist", help="the top's netlist")
    parser.add_argument("out", help="folder for the netlist copy and the vectors")
    parser.add_argument("--response", action="store_true",
                        help="invert the first expected unload bit instead, and copy no netlist")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for item in list(work.glob("*.mem")) + list(work.glob("*.svh")):
        shutil.copy(item, out / item.name)
    if arguments.response:
        return invert_response(out)

    records = json.loads((work / "faults.json").read_text())
    header = (work / "scan_test.svh").read_text()
    sample = int(re.search(r"PATTERNS = (\d+)", header).group(1))
    first = int(re.search(r"FIRST    = (\d+)", header).group(1))
    text = Path(arguments.netlist).read_text()

    # An input pin of a plain gate of the top, found by the last sample pattern
    # or the one nearest it, so that earlier patterns pass through first.
    # Sample pattern k is pattern FIRST + k of the set.
    chosen = None
    with open(work / "status.txt") as handle:
        for line in handle:
            fault, state, pattern = map(int, line.split())
            record = records[fault]
            pattern -= first
            if state != 1 or not 0 <= pattern < sample or "." in record["cell"]:
                continue
            if not SIMPLE.match(record["cell_type"]) or record["pin"] in ("X", "Y"):
                continue
            if chosen is None or pattern > chosen[1]:
                chosen = (record, pattern)
    if chosen is None:
        print("FAIL atpg: no sample pattern finds a fault on a plain gate of the top")
        return 1
    record, pattern = chosen

    instance = re.compile(rf"^\s*{record['cell_type']}\s+\\?{re.escape(record['cell'])}\s*\((.*?)\);",
                          re.MULTILINE | re.DOTALL)
    match = instance.search(text)
    if not match:
        print(f"FAIL atpg: instance {record['cell']} is not in {arguments.netlist}")
        return 1
    body, count = re.subn(rf"\.{record['pin']}\s*\([^()]*\)", f".{record['pin']}(1'b{record['value']})",
                          match.group(1))
    if count != 1:
        print(f"FAIL atpg: pin {record['pin']} of {record['cell']} is not connected once")
        return 1
    (out / "final.v").write_text(text[:match.start(1)] + body + text[match.end(1):])
    print(f"inject: {record['cell']}/{record['pin']} stuck-at-{record['value']} ({record['cell_type']}), "
          f"found by pattern {pattern}")
    return 0


def invert_response(out):
    values = (out / "unload.mem").read_text().split("\n")
    cares = (out / "unload_care.mem").read_text().split("\n")
    for line, (value, care) in enumerate(zip(values, cares)):
        if "1" in care:
            position = care.index("1")
            values[line] = value[:position] + ("1" if value[position] == "0" else "0") + value[position + 1:]
            (out / "unload.mem").write_text("\n".join(values))
            print(f"inject: unload line {line + 1}, bit {len(care) - 1 - position} inverted")
            return 0
    print("FAIL atpg: no expected unload bit to invert")
    return 1


if __name__ == "__main__":
    sys.exit(main())
