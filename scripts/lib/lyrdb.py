#!/usr/bin/env python3
# ============================================================================
# lyrdb.py : the markers of a KLayout report database
# ============================================================================
# Shared by the own checks that read a KLayout DRC run's report
# (scripts/antenna/report.py, scripts/drc_recommended/report.py).
import re
import xml.etree.ElementTree as ElementTree

POINT = re.compile(r"(-?[\d.]+),(-?[\d.]+)")


class ReportError(Exception):
    """A report that cannot be read, or a marker without a shape."""


def read_markers(path):
    """Each marker as (category, cell, points in um, the values' texts after its shape)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"{path} cannot be read: {error}") from error
    if root.find("items") is None:
        raise ReportError(f"{path} has no items section")
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip()
        values = [value.text or "" for value in item.find("values")]
        points = [(float(x), float(y)) for x, y in POINT.findall(values[0] if values else "")]
        if not points:
            raise ReportError(f"a {category} marker has no shape")
        markers.append((category, cell, points, values[1:]))
    return markers
