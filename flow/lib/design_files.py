#!/usr/bin/env python3
# ============================================================================
# design_files.py : RTL files of a level from its module hierarchy
# ============================================================================
import pathlib
import re
import sys

DEFINITION = re.compile(r"^\s*(module|package)\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^;]*?)\))?\s*\w+\s*(?:\[[^\]]*\]\s*)?\(", re.M)
IMPORT = re.compile(r"\b(\w+)::")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def main():
    top, folder = sys.argv[1], pathlib.Path(sys.argv[2]).resolve()
    owner = {}
    texts = {}
    for path in sorted(folder.glob("*.sv")):
        text = strip_comments(path.read_text())
        texts[path] = text
        for _, name in DEFINITION.findall(text):
            owner[name] = path
    if top not in owner:
        sys.exit(f"design_files: no module {top} in {folder}")

    needed = []
    pending = [top]
    while pending:
        name = pending.pop()
        path = owner.get(name)
        if path is None or path in needed:
            continue
        needed.append(path)
        text = texts[path]
        pending += [word for word in INSTANCE.findall(text) if word in owner]
        pending += [word for word in IMPORT.findall(text) if word in owner]

    packages = [path for path in needed if re.search(r"^\s*package\s", texts[path], re.M)]
    modules = sorted(path for path in needed if path not in packages)
    print(" ".join(str(path) for path in packages + modules))


if __name__ == "__main__":
    main()
