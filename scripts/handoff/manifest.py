#!/usr/bin/env python3
# ============================================================================
# manifest.py : sizes and SHA-256 of the hand-off files
# ============================================================================
import argparse
import csv
import glob
import hashlib
import sys
from pathlib import Path

from rst_table import table

LEVELS  = ["object_labeler", "defect_labeler", "ccl_chip"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES   = ["func", "shift", "mbist"]


def expected_files(level):
    files = {f"{level}.gds": "GDS", f"{level}.lef": "LEF", f"{level}.v": "netlist"}
    for corner in ("slow", "typ", "fast"):
        files[f"{level}_{corner}.lib"] = f"Liberty {corner}"
    for corner in CORNERS:
        files[f"{level}_{corner}.spef"] = f"SPEF {corner}"
    for mode in MODES:
        files[f"{mode}.sdc"] = f"SDC {mode}"
    return files


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder that make handoff wrote")
    parser.add_argument("--report", action="append", default=[], metavar="NAME=PATTERN",
                        help="a report listed when its files exist, such as 'pad_list=build/scripts/handoff/pad_list*'")
    parser.add_argument("--out", required=True, help="folder for manifest.rst and manifest.csv")
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff)
    out = Path(arguments.out)
    written = {(out / "manifest.rst").resolve(), (out / "manifest.csv").resolve()}
    if not handoff.is_dir():
        print(f"FAIL manifest: {handoff} is missing")
        return 1

    # hand-off files
    kinds = {f"{level}/{name}": kind for level in LEVELS for name, kind in expected_files(level).items()}
    missing = []
    for relative, kind in kinds.items():
        path = handoff / relative
        if not path.is_file():
            missing.append(f"{relative} ({kind}) is missing")
        elif path.stat().st_size == 0:
            missing.append(f"{relative} ({kind}) is empty")

    entries = []
    for path in sorted(path for path in handoff.rglob("*") if path.is_file()):
        relative = path.relative_to(handoff).as_posix()
        entries.append(["hand-off", relative, kinds.get(relative, "other"), path.stat().st_size, digest(path)])

    # reports beside the hand-off
    absent = []
    for item in arguments.report:
        name, separator, pattern = item.partition("=")
        if not separator or not name or not pattern:
            print(f"FAIL manifest: --report {item} is not NAME=PATTERN")
            return 1
        matches = sorted(Path(match) for match in glob.glob(pattern) if Path(match).is_file()
                         and Path(match).resolve() not in written)
        if not matches:
            absent.append((name, pattern))
        for path in matches:
            entries.append(["report", path.as_posix(), name, path.stat().st_size, digest(path)])

    # tables
    out.mkdir(parents=True, exist_ok=True)
    header = ["Part", "File", "Kind", "Bytes", "SHA-256"]
    with open(out / "manifest.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["part", "file", "kind", "bytes", "sha256"])
        writer.writerows(entries)

    title = "bajada-ccl hand-off manifest"
    lines = ["=" * len(title), title, "=" * len(title), "",
             f"Written by scripts/handoff/manifest.py from {handoff}. Paths of the hand-off files are relative to "
             "that folder. Each file was read whole for its digest.", ""]
    lines += ["1. Files", "========", "", "The files found are listed below.", ""]
    lines += table(header, [[part, path, kind, f"{size:,}", sha] for part, path, kind, size, sha in entries])
    lines += ["2. Missing", "==========", ""]
    if missing or absent:
        lines += ["The expected files and reports below were not found.", ""]
        lines += [f"* {text}" for text in missing]
        lines += [f"* report {name} (``{pattern}``) is not present" for name, pattern in absent]
        lines += [""]
    else:
        lines += ["Every expected file and report was found.", ""]
    (out / "manifest.rst").write_text("\n".join(lines))

    summary = (f"{len(entries)} files listed, {len(missing)} expected files missing or empty, "
               f"{len(absent)} reports not present; tables in {out}")
    for text in missing:
        print(f"manifest: {text}")
    for name, pattern in absent:
        print(f"manifest: report {name} ({pattern}) is not present")
    if missing:
        print(f"FAIL manifest: {summary}")
        return 1
    print(f"PASS manifest: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
