# ============================================================================
# test_make_cases.py : case generator checks on small cases
# ============================================================================
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import ccl_model  # noqa: E402
import make_cases  # noqa: E402

STANDARD = make_cases.STANDARD


def small_case(lines, rules=(), mask=0):
    case = make_cases.Case("small", lines)
    case.configure(STANDARD, list(rules), mask)
    return case


def line_start_write(case, line, data):
    case.spi_write(line - 1, make_cases.SWEEP_FIRST_X, ccl_model.REG_THRESH["defect"], data, order_free=True)


# ---- Order-free threshold writes -------------------------------------------

def test_order_free_write_with_equal_outcomes():
    case = small_case(4, [make_cases.rule(make_cases.RULE_DEFECT_RATIO, 250)], 0x01)
    line_start_write(case, 2, make_cases.threshold(115, 0))
    case.image[2, 0] = 110
    case.image[2, 1:21] = 130
    events, counters = make_cases.expect(case)
    assert events == []
    assert counters["OBJECTS"] == (ccl_model.EXACT, 1)


def test_order_free_write_that_decides_a_reject_is_refused():
    case = small_case(4, [make_cases.rule(make_cases.RULE_COUNT_ABOVE, 0)], 0x01)
    line_start_write(case, 2, make_cases.threshold(115, 0))
    case.image[2, 0:21] = 110
    with pytest.raises(ccl_model.CaseError):
        make_cases.expect(case)


def test_order_free_write_mid_line_is_refused():
    case = small_case(4)
    case.spi_write(1, 100, ccl_model.REG_THRESH["defect"], make_cases.threshold(115, 0), order_free=True)
    with pytest.raises(ccl_model.CaseError):
        make_cases.expect(case)


# ---- Line lengths ------------------------------------------------------------

def test_short_and_long_lines_are_counted():
    case = small_case(5)
    case.line_length(1, ccl_model.LINE_PIXELS + 30, make_cases.BELT)
    case.line_length(2, 700, make_cases.BELT)
    case.box(2, 2, 600, 900, make_cases.BODY)
    _, counters = make_cases.expect(case)
    assert counters["PIXELS_DROPPED"] == (ccl_model.EXACT, 30)
    assert counters["LINES_CUT"] == (ccl_model.EXACT, 1)
    assert counters["OBJECTS"] == (ccl_model.EXACT, 1)
    assert (case.image[2, 700:] == make_cases.BELT).all()


def test_line_length_with_other_actions_is_refused():
    case = small_case(4)
    case.line_length(1, 1000, make_cases.BELT)
    case.spi_write(1, 100, ccl_model.REG_RULE_BASE, 0)
    with pytest.raises(ccl_model.CaseError):
        make_cases.expect(case)


# ---- Test mode frames --------------------------------------------------------

def test_test_frame_write_is_read_back():
    case = small_case(4)
    case.test_frame(1, ccl_model.REG_BIST_INJECT, 0x000B)
    case.spi_check(2, 100, ccl_model.REG_BIST_INJECT)
    make_cases.expect(case)
    check = [action for action in case.actions if action["kind"] == make_cases.SPI_CHECK][0]
    assert check["arg"] == ccl_model.REG_BIST_INJECT << 16 | 0x000B


def test_test_frame_to_a_setup_register_is_refused():
    case = small_case(4)
    case.test_frame(1, ccl_model.REG_IRQ_ENABLE, 0x0001)
    with pytest.raises(ccl_model.CaseError):
        make_cases.expect(case)


# ---- Model at the defect and severe levels -------------------------------------

def test_defect_labels_held_after_merges():
    case = small_case(6)
    case.box(1, 3, 0, 700, make_cases.BODY)
    case.image[1, 0:256:2] = make_cases.SPOT
    case.image[2, 0:255] = make_cases.SPOT
    case.image[3, 400:660:2] = make_cases.SPOT
    _, counters = make_cases.expect(case)
    assert counters["LABELS_EXHAUSTED"] == (ccl_model.EXACT, 2)


def test_severe_sum_saturates_only_at_the_merge():
    case = make_cases.Case("small", 14)
    case.configure({"object": make_cases.threshold(10, 0), "defect": make_cases.threshold(20, 0),
                    "severe": make_cases.threshold(30, 0)}, [], 0)
    case.image[:] = 5
    case.box(1, 9, 0, 943, 255)
    case.box(1, 9, 1104, 2047, 255)
    case.box(10, 10, 0, 2047, 255)
    _, counters = make_cases.expect(case)
    assert counters["SATURATED"] == (ccl_model.EXACT, 2)
