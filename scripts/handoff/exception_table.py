# ============================================================================
# exception_table.py : excepted endpoint counts into the exception document
# ============================================================================
"""Usage: exception_table.py DOCUMENT LEVEL=RUN=REPORT ... -- LEVEL:MODE=TSV ..."""

import csv
import hashlib
import json
import sys
import textwrap

BEGIN = ".. Counts of {} from here on are written by make exception-table."
END = ".. End of the counts of {}."
MODES = ["func", "shift", "mbist"]
HEADER = ["mode", "site", "command", "matched", "changed", "changed_setup", "changed_hold"]
PATH_COMMANDS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"}


class TableError(Exception):
    pass


def read_counts(path, mode):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != HEADER:
        raise TableError(f"{path}: header {rows[:1]}, expected {HEADER}")
    if len(rows) < 2 or rows[-1][1:3] != ["total", "timed"] or not rows[-1][4].isdigit():
        raise TableError(f"{path}: no closing total line, the run did not finish")
    exceptions = []
    for number, row in enumerate(rows[1:-1], start=2):
        if len(row) != len(HEADER) or row[0] != mode or not row[4].isdigit() \
                or not (row[3].isdigit() or row[3] == "-"):
            raise TableError(f"{path}:{number}: unparsed line {row}")
        exceptions.append(dict(zip(HEADER, row)))
    return exceptions, int(rows[-1][4])


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def table(headers, body):
    widths = [max(len(cell) for cell in column) for column in zip(headers, *body)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headers), rule] + [line(cells) for cells in body] + [rule]


def level_block(level, run, report_path, counts):
    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for key in ("timed_endpoints", "excepted_endpoints"):
        if key not in figures:
            raise TableError(f"{report_path}: no figure {key}")
    netlist = report_path.replace("report.json", "layout/final.v")

    # One row per exception and set of modes with equal counts
    merged = {}
    for mode in MODES:
        exceptions, _ = counts[mode]
        for row in exceptions:
            key = (row["site"], row["command"], row["matched"], row["changed"],
                   row["changed_setup"], row["changed_hold"])
            merged.setdefault(key, []).append(mode)
    body = []
    for (site, command, matched, changed, setup, hold), modes in merged.items():
        file, line = site.split(":")
        body.append([f"{file} line {line}", command, ", ".join(modes), matched, changed, setup, hold])

    timed = sum(counts[mode][1] for mode in MODES)
    excepted = sum(int(row["matched"]) for mode in MODES for row in counts[mode][0]
                   if row["command"] in PATH_COMMANDS)
    changed = sum(int(row["changed"]) for mode in MODES for row in counts[mode][0])
    text = (f"The counts of {level} come from the {run} netlist (final.v, SHA-256 {digest(netlist)}) "
            f"and its slow-corner parasitics. They are listed below.")
    lines = textwrap.wrap(text, 100, break_on_hyphens=False)
    if body:
        lines += [""] + table(["SDC line", "Command", "Modes", "Matched", "Changed", "Setup", "Hold"], body)
    text = (f"Over the three modes {timed:,} endpoints are timed for setup, and signoff's run reports "
            f"{figures['timed_endpoints']:,}. The path exceptions match {excepted:,} endpoints, counted once "
            f"for each exception and mode, and signoff's run reports {figures['excepted_endpoints']:,} "
            f"excepted endpoints. Summed in the same way, the exceptions of every kind change the worst "
            f"slack of {changed:,} endpoints.")
    lines += [""] + textwrap.wrap(text, 100, break_on_hyphens=False)
    return lines, timed, excepted


def main(argv):
    if "--" not in argv or len(argv) < 4:
        print(__doc__)
        return 2
    split = argv.index("--")
    document = argv[1]
    levels = {}
    for entry in argv[2:split]:
        level, run, report = entry.split("=", 2)
        levels[level] = (run, report)
    counts = {}
    try:
        for entry in argv[split + 1:]:
            key, path = entry.split("=", 1)
            level, mode = key.split(":")
            counts.setdefault(level, {})[mode] = read_counts(path, mode)
        for level in levels:
            missing = [mode for mode in MODES if mode not in counts.get(level, {})]
            if missing:
                raise TableError(f"{level}: no counts for {', '.join(missing)}")

        with open(document) as handle:
            text = handle.read()
        for level, (run, report) in levels.items():
            begin, end = BEGIN.format(level), END.format(level)
            if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
                raise TableError(f"{document}: the markers '{begin}' and '{end}' are not there once each")
            lines, timed, excepted = level_block(level, run, report, counts[level])
            text = text[:text.index(begin)] + "\n".join([begin, ""] + lines + ["", end]) \
                + text[text.index(end) + len(end):]
            print(f"exception_table: {level}: {excepted} excepted endpoints of {timed} timed")
    except (TableError, OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL exception_table: {error}")
        return 1

    with open(document, "w") as handle:
        handle.write(text)
    print(f"PASS exception_table: counts of {len(levels)} levels written to {document}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
