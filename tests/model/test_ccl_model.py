# ============================================================================
# test_ccl_model.py : known images with hand-computed answers
# ============================================================================
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import ccl_model  # noqa: E402

BELT = 20
BODY = 200
SPOT = 80


def blank(lines):
    return np.full((lines, ccl_model.LINE_PIXELS), BELT, dtype=np.uint8)


def config(rules, mask):
    writes = [(0x08, 50), (0x09, 0x100 | 100), (0x0A, 0x100 | 70)]
    writes += [(0x10 + index, rule) for index, rule in enumerate(rules)]
    writes += [(0x0B, mask), (0x01, 1)]
    return writes


def run(image, rules=(), mask=0):
    model = ccl_model.ChipModel(rule_count=8)
    return model.run(image, config(list(rules), mask))


def counter(result, name):
    mode, value = result["counters"][name]
    assert mode == ccl_model.EXACT
    return value


def events(result):
    return [(event["line"], event["x"], event["x_min"], event["x_max"]) for event in result["events"]]


# ---- Closes and proving pixels ---------------------------------------------

def test_object_with_one_defect():
    image = blank(6)
    image[1, 10:15] = BODY
    image[2, 10:15] = BODY
    image[2, 12] = SPOT
    image[3, 11:14] = BODY
    result = run(image, rules=[2 << 14 | 0], mask=1)
    assert events(result) == [(4, 14, 10, 14)]
    assert counter(result, "OBJECTS") == 1
    assert counter(result, "REJECTS") == 1
    assert counter(result, "LINES") == 6


def test_proving_pixel_at_line_end():
    image = blank(6)
    image[1, 2040:2048] = SPOT
    image[3, 2030:2047] = SPOT
    result = run(image, rules=[2 << 14 | 0], mask=1)
    assert events(result) == [(2, 2047, 2040, 2047), (4, 2047, 2030, 2046)]


def test_child_closed_by_the_object_pixel():
    image = blank(5)
    image[1:3, 10:21] = BODY
    image[2, 20] = SPOT
    result = run(image, rules=[2 << 14 | 0], mask=1)
    assert events(result) == [(3, 21, 10, 20)]


# ---- Connectivity ----------------------------------------------------------

def test_diagonal_pixels_join():
    image = blank(6)
    image[1, 100] = BODY
    image[2, 101] = BODY
    image[3, 102] = BODY
    image[1, 200] = BODY
    image[2, 202] = BODY
    result = run(image)
    assert counter(result, "OBJECTS") == 3


def test_v_joins_into_one_object():
    image = blank(6)
    image[1, 10] = SPOT
    image[1, 14] = SPOT
    image[2, 11] = BODY
    image[2, 13] = BODY
    image[3, 12] = BODY
    result = run(image, rules=[2 << 14 | 1], mask=1)
    assert events(result) == [(4, 13, 10, 14)]
    assert counter(result, "OBJECTS") == 1


# ---- Rules -----------------------------------------------------------------

@pytest.mark.parametrize("value, rejected", [(63, True), (64, False)])
def test_defect_ratio_is_strict(value, rejected):
    image = blank(4)
    image[1, 100:116] = BODY
    image[1, 104:108] = SPOT
    result = run(image, rules=[0 << 14 | value], mask=1)
    assert len(result["events"]) == int(rejected)


def test_defect_count_saturates():
    image = blank(4)
    image[1, 0:101] = BODY
    image[1, 2:36:2] = SPOT
    result = run(image, rules=[2 << 14 | 14], mask=1)
    assert len(result["events"]) == 1
    assert counter(result, "SATURATED") == 2


# ---- Limits ----------------------------------------------------------------

def test_run_beyond_256_is_dropped():
    image = blank(4)
    image[1, 0:514:2] = BODY
    result = run(image)
    assert counter(result, "RUNS_DROPPED") == 1
    assert counter(result, "OBJECTS") == 256


def test_labels_held_after_merges():
    image = blank(6)
    image[0, 0:256:2] = BODY
    image[1, 0:255] = BODY
    image[2, 400:660:2] = BODY
    image[3, 1000:1004:2] = BODY
    result = run(image)
    assert counter(result, "LABELS_EXHAUSTED") == 2
    assert counter(result, "OBJECTS") == 131


def test_rule_count_from_package():
    assert 4 <= ccl_model.read_rule_count() <= 12
