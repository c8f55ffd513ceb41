#!/usr/bin/env python3
# ============================================================================
# top_layer.py : signal wiring above the top routing layer
# ============================================================================
"""Counts the wires and vias of signal nets on layers above the routing limit.

Reads the NETS section of a routed DEF. Port pins are left out, since a
pad-ring chip's ports are its bond pads on the top metal. Supply nets
(SPECIALNETS) are left out as well.
"""
import argparse
import re
import sys

ROUTE_START = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s+(\S+)")
ROUTE_NEXT = re.compile(r"\bNEW\s+(\S+)")
POINTS = re.compile(r"\([^)]*\)")


def via_layers(lines):
    """Layers of each via that the DEF defines, by name."""
    layers = {}
    inside = False
    name = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "VIAS":
            inside = True
            continue
        if inside and words[:2] == ["END", "VIAS"]:
            break
        if not inside:
            continue
        if words[0] == "-":
            name = words[1]
            layers[name] = set()
        if name is None:
            continue
        match = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            layers[name].update(match.groups())
        match = re.search(r"\+\s+(RECT|POLYGON)\s+(\S+)", line)
        if match:
            layers[name].add(match.group(2))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--above", nargs="+", required=True, help="layers above the limit")
    parser.add_argument("--limit", required=True, help="the top routing layer, for the report")
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL top_layer: {error}")
        return 1

    above = set(args.above)
    vias = via_layers(lines)
    start = next((index for index, line in enumerate(lines) if re.match(r"^NETS\s+\d+\s*;", line)), None)
    if start is None:
        print(f"FAIL top_layer: no NETS section in {args.def_file}")
        return 1

    nets = 0
    net = None
    found = {}
    ended = False
    for line in lines[start + 1:]:
        if line.startswith("END NETS"):
            ended = True
            break
        words = line.split()
        if words and words[0] == "-":
            net = words[1]
            nets += 1
        starts = [match.group(2) for match in ROUTE_START.finditer(line)]
        starts += ROUTE_NEXT.findall(line)
        for layer in starts:
            if layer in above:
                found.setdefault(net, []).append(layer)
        if starts:
            # A via name follows the last point of a segment.
            for word in POINTS.sub(" ", line).split():
                if word in vias and vias[word] & above:
                    found.setdefault(net, []).append(word)
    if not ended:
        print(f"FAIL top_layer: NETS section of {args.def_file} has no end")
        return 1
    if nets == 0:
        print(f"FAIL top_layer: no net read in {args.def_file}")
        return 1

    if found:
        names = ", ".join(f"{name} ({', '.join(sorted(set(layers)))})" for name, layers in list(found.items())[:5])
        print(f"FAIL top_layer: {len(found)} of {nets} signal nets are wired above {args.limit}: {names}")
        return 1
    print(f"PASS top_layer: none of {nets} signal nets is wired above {args.limit} (port pins left out)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
