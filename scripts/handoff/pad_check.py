# ============================================================================
# pad_check.py : pad list against the interface specification's pinout
# ============================================================================
"""Usage: pad_check.py PADS_CSV INTERFACE_RST PADS_RST"""

import csv
import re
import sys
from collections import Counter

SIDES = ["west", "east", "north", "south"]
COLUMNS = ["side", "position", "signal", "direction", "pad_cell", "drive", "domain",
           "instance", "bond_x_um", "bond_y_um"]


class CheckError(Exception):
    pass


# ---- Interface specification ---------------------------------------------------

def section(lines, title):
    """The lines of a numbered section, up to the next one."""
    start = None
    for number, line in enumerate(lines):
        if start is None and line.strip() == title:
            start = number + 2
        elif start is not None and number > start and re.match(r"^\d+\.\s", line) \
                and lines[number + 1].startswith("==="):
            return lines[start:number - 1]
    if start is None:
        raise CheckError(f"no section '{title}'")
    return lines[start:]


def simple_tables(lines):
    """Each simple table as a list of rows, each a list of cells."""
    tables = []
    at = 0
    while at < len(lines):
        if not re.match(r"^=+( +=+)+\s*$", lines[at]):
            at += 1
            continue
        border = lines[at]
        spans = [match.span() for match in re.finditer(r"=+", border)]
        rows = []
        rules = 1
        at += 1
        while at < len(lines) and rules < 3:
            line = lines[at]
            if line.strip() == border.strip():
                rules += 1
            elif line.strip():
                cells = []
                for index, (begin, end) in enumerate(spans):
                    stop = spans[index + 1][0] if index + 1 < len(spans) else len(line)
                    cells.append(line[begin:stop].strip())
                rows.append(cells)
            at += 1
        if rules < 3:
            raise CheckError("a table in the pad section is not closed")
        tables.append(rows)
    return tables


def expected_pads(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    tables = simple_tables(section(lines, "1. Pads"))
    order = [table for table in tables if table and table[0][:2] == ["Pos", "West"]]
    cells = [table for table in tables if table and table[0] == ["Pads", "Dir", "Pad cell"]]
    if len(order) != 1 or len(cells) != 1:
        raise CheckError(f"{path}: the pad order table or the pad cell table is missing")

    header = [name.lower() for name in order[0][0][1:]]
    if sorted(header) != sorted(SIDES):
        raise CheckError(f"{path}: unexpected sides {header} in the pad order table")
    sides = {side: [] for side in SIDES}
    for row in order[0][1:]:
        if not row[0].isdigit():
            raise CheckError(f"{path}: unread row {row} in the pad order table")
        for side, signal in zip(header, row[1:]):
            if signal:
                if len(sides[side]) + 1 != int(row[0]):
                    raise CheckError(f"{path}: {side} position {row[0]} follows a gap")
                sides[side].append(signal)

    groups = []
    for row in cells[0][1:]:
        names, direction, cell = row
        if direction:
            groups.append([names, direction, cell])
        elif groups and not cell:
            groups[-1][0] += " " + names
        else:
            raise CheckError(f"{path}: unread row {row} in the pad cell table")
    kinds = {}
    for names, direction, cell in groups:
        for name in re.split(r"[,\s]+", names.strip()):
            if name:
                kinds[name] = (direction, cell)
    return sides, kinds


def kind_of(signal, kinds):
    base = re.sub(r"\[\d+\]$", "", signal)
    for name in (signal, base):
        if name in kinds:
            return kinds[name]
    raise CheckError(f"no direction or pad cell is given for {signal}")


# ---- Pad list --------------------------------------------------------------------

def read_pads(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise CheckError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        if row["side"] not in SIDES or not row["position"].isdigit() or None in row.values():
            raise CheckError(f"{path}:{number}: unparsed line")
        try:
            float(row["bond_x_um"])
            float(row["bond_y_um"])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed bond pad centre")
    return rows


def write_table(rows, path):
    headers = ["Side", "Pos", "Signal", "Dir", "Pad cell", "Drive", "Supplies",
               "Bond x (um)", "Bond y (um)"]
    fields = ["side", "position", "signal", "direction", "pad_cell", "drive", "domain",
              "bond_x_um", "bond_y_um"]
    body = [[row[field] for field in fields] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(headers, *body)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    with open(path, "w") as handle:
        handle.write(".. Written by scripts/handoff/pad_check.py from the pad list of the final database.\n\n")
        handle.write("The pads of the final database are listed below, by side and position. Positions count "
                     "from the south end on the west and east sides and from the west end on the north and "
                     "south sides. The drive is the output strength in the kit's pad cell name, and the "
                     "supplies are the nets on each pad cell's I/O and core supply pins. Each bond pad centre "
                     "is the centre of the TopMetal2 pin of the bond pad cell on the pad's net, the one "
                     "nearest the pad cell.\n\n")
        handle.write("\n".join([rule, line(headers), rule] + [line(cells) for cells in body] + [rule]))
        handle.write("\n")


# ---- Comparison ------------------------------------------------------------------

def compare(rows, sides, kinds):
    faults = []
    built = {side: [row["signal"] for row in sorted((row for row in rows if row["side"] == side),
                                                     key=lambda row: int(row["position"]))]
             for side in SIDES}
    for side in SIDES:
        have = built[side]
        want = sides[side]
        if Counter(have) == Counter(want):
            for position, (signal, wanted) in enumerate(zip(have, want), start=1):
                if signal != wanted:
                    faults.append(f"{side} position {position}: {signal}, the pinout gives {wanted}")
            continue
        for signal in sorted((Counter(want) - Counter(have)).elements()):
            found = [other for other in SIDES if other != side and signal in built[other]]
            where = f", found on the {' and '.join(found)} side" if found else ""
            faults.append(f"{signal} is missing from the {side} side{where}")
        for signal in sorted((Counter(have) - Counter(want)).elements()):
            faults.append(f"{side}: {signal} is not in the pinout of this side")
    for row in rows:
        try:
            direction, cell = kind_of(row["signal"], kinds)
        except CheckError as error:
            faults.append(str(error))
            continue
        if row["direction"] != direction:
            faults.append(f"{row['signal']}: direction {row['direction']}, the pinout gives {direction}")
        if row["pad_cell"] != cell:
            faults.append(f"{row['signal']}: pad cell {row['pad_cell']}, the pinout gives {cell}")
    return faults


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    pads_csv, interface, pads_rst = argv[1:]
    try:
        sides, kinds = expected_pads(interface)
        rows = read_pads(pads_csv)
    except (CheckError, OSError) as error:
        print(f"FAIL pad_list: {error}")
        return 1
    write_table(rows, pads_rst)

    faults = compare(rows, sides, kinds)
    wanted = sum(len(names) for names in sides.values())
    for fault in faults:
        print(f"pad_list: {fault}")
    if faults:
        print(f"FAIL pad_list: {len(faults)} differences between {len(rows)} pads and the pinout of {wanted}")
        return 1
    print(f"PASS pad_list: {len(rows)} pads match the pinout by side, order, direction and pad cell")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
