#!/usr/bin/env python3
# ============================================================================
# stamp.py : content hash of the inputs of one flow stage
# ============================================================================
"""Write the hash of a stage's inputs to its stamp file, only when it changed.

A stage reads the ORFS variables that variables.yaml gives it, and the
project's own variables of the ruled config.mk section for that stage, or of
every stage when config.mk sets them outside such a section. Other variables
of the environment, such as a report's settings on make's command line, are
left out. The hash covers their values, the project files that they name, the
files that those name in turn, and the previous stage's stamp.
"""
import argparse
import hashlib
import os
import pathlib
import re
import sys

import yaml

from settings import read_vars

SECTION_STAGES = {
    "Libraries and corners": None,
    "Synthesis": ["synth"],
    "Floorplan": ["floorplan"],
    "Placement": ["place"],
    "Clock tree and repair": ["cts"],
    "Routing": ["grt", "route"],
    "Finishing": ["final"],
    "Checks": [],
}
VOLATILE = re.compile(r"^(RESULTS_(ODB|GDS|OAS|V|DEF)|NUM_CORES)$")
REFERENCE = re.compile(r"([\w.-]+\.(?:tcl|sdc|py|mk))")


def config_sections(config):
    stages = {}
    current = None
    lines = pathlib.Path(config).read_text().splitlines()
    for index, line in enumerate(lines):
        title = line.lstrip("# ").strip()
        if line.startswith("# ") and index > 0 and lines[index - 1].startswith("# ====") and title in SECTION_STAGES:
            current = SECTION_STAGES[title]
            continue
        match = re.match(r"^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?+]?=", line)
        if match:
            stages[match.group(1)] = current
    return stages


def project_files(value, root, seen, config):
    for word in value.split():
        path = pathlib.Path(word)
        if not path.is_absolute():
            path = root / path
        try:
            path = path.resolve()
        except OSError:
            continue
        if path == config:
            continue
        if path.is_file() and root in path.parents and (root / "build") not in path.parents:
            add_file(path, root, seen)


def add_file(path, root, seen):
    if path in seen:
        return
    seen.add(path)
    if path.suffix not in (".tcl", ".sdc", ".py", ".mk"):
        return
    for name in REFERENCE.findall(path.read_text(errors="replace")):
        for folder in (path.parent, root / "flow" / "lib"):
            candidate = folder / name
            if candidate.is_file():
                add_file(candidate.resolve(), root, seen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vars", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--previous")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = pathlib.Path.cwd().resolve()
    flow_home = pathlib.Path(os.environ["FLOW_HOME"])
    known = yaml.safe_load((flow_home / "scripts" / "variables.yaml").read_text())
    sections = config_sections(args.config)
    values = read_vars(args.vars)

    digest = hashlib.sha256()
    files = set()
    for name in sorted(values):
        if VOLATILE.match(name):
            continue
        if name in known:
            stages = known[name].get("stages")
        elif name in sections:
            stages = sections[name]
        else:
            continue
        if stages is not None and "All stages" not in stages and args.stage not in stages:
            continue
        # A clone elsewhere (CI's, say) shares build/ and must hash alike.
        digest.update(f"{name}={values[name]}\n".replace(str(root), ".").encode())
        project_files(values[name], root, files, pathlib.Path(args.config).resolve())
    for path in sorted(files):
        digest.update(f"file {path.relative_to(root)}\n".encode())
        digest.update(path.read_bytes())
    if args.previous:
        digest.update(pathlib.Path(args.previous).read_bytes())

    text = f"{digest.hexdigest()}\n" + "".join(f"{path.relative_to(root)}\n" for path in sorted(files))
    out = pathlib.Path(args.out)
    if out.is_file() and out.read_text() == text:
        return 0
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"stamp: {args.stage} inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
