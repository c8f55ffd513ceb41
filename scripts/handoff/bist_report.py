#!/usr/bin/env python3
# ============================================================================
# bist_report.py : memory BIST results from the sign-off simulation logs
# ============================================================================
import argparse
import re
import sys
import tomllib
from pathlib import Path

from rst_table import table

TEST           = "bist"
NETLIST_STARTS = ["seed1", "seed2", "seed3", "ones"]

ACTION_SPI_WRITE = 1
ACTION_WAIT_BIST = 5
REG_BIST_INJECT  = 0x06
WAIT_CLEAN       = 1
WAIT_FAILURE     = 2
ALL_MACROS       = 0xFFF

# TEST_MODE window of a BIST wait
WINDOWS = {0: "", 1: "port A phase", 2: "port B phase"}

# STATUS bits
STATUS_BIST_BUSY    = 1
STATUS_BIST_DONE    = 2
STATUS_BIST_PASS    = 3
STATUS_BIST_REFUSED = 4

# BIST_FAIL bit order
PARTITIONS = ["u_defect", "u_object", "u_severe"]
MEMORIES   = ["run buffer", "node table 0", "node table 1", "node table 2"]
MACROS     = [(4 * level + word, partition, memory)
              for level, partition in enumerate(PARTITIONS)
              for word, memory in enumerate(MEMORIES)]

LINE_PATTERNS = {
    "header":    r"test (?P<test>\S+): (?P<lines>\d+) lines, (?P<actions>\d+) actions, (?P<events>\d+) events, "
                 r"CLK (?P<clk>[\d.]+) ns, PCLK (?P<pclk>[\d.]+) ns",
    "note":      r"note: (?P<text>.+)",
    "reading":   r"bist: STATUS (?P<status>[0-9a-f]{4}) BIST_FAIL (?P<fail>[0-9a-f]{4}), (?P<cycles>\d+) CLK "
                 r"cycles from the start to the poll that saw it",
    "reason":    r"reason: (?P<text>.+) \(at (?P<time>[\d.]+) ns\)",
    "counter":   r"counter \d+ \w+ reads \d+, expected (at least )?\d+",
    "events":    r"(?P<received>\d+) events received, (?P<expected>\d+) expected",
    "figure":    r"FIGURE (?P<name>\w+) (?P<value>\d+)",
    "verdict":   r"BENCH (?P<verdict>PASS|FAIL)",
    "finish":    r"- \S+:\d+: Verilog \$finish",
    "place":     r"SIGNOFF place \S+",
    "clock":     r"SIGNOFF clock \w+ [\d.]+ \d+",
    "reset":     r"SIGNOFF reset [\d.]+ [\d.]+",
    "netlist":   r"SIGNOFF netlist",
    "report":    r"- S i m u l a t i o n   R e p o r t: .+",
    "walltime":  r"- Verilator: \$finish at \S+; walltime (?P<seconds>[\d.]+) s; speed .+",
    "simulator": r"- Verilator: .+",
}
LINE_PATTERNS = {kind: re.compile(pattern) for kind, pattern in LINE_PATTERNS.items()}


class ReportError(Exception):
    pass


# ============================================================================
# Case
# ============================================================================

def read_case(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9a-fA-F]{1,8}", text):
                raise ReportError(f"{path}:{number}: unparsed line: {text}")
            words.append(int(text, 16))
    if len(words) < 4:
        raise ReportError(f"{path}: header ends before its fourth word")
    lines, _, _, action_count = words[:4]
    if len(words) != 4 + 3 * action_count:
        raise ReportError(f"{path}: {len(words)} words for {action_count} actions")

    runs = []
    inject = 0
    for index in range(action_count):
        position, kind, argument = words[4 + 3 * index:7 + 3 * index]
        line = position >> 16
        if kind == ACTION_SPI_WRITE and (argument >> 16) & 0x7F == REG_BIST_INJECT:
            inject = argument & 0xFFFF
        if kind != ACTION_WAIT_BIST:
            continue
        outcome = argument & 0x3
        window = (argument >> 4) & 0x3
        expected = (argument >> 16) & 0xFFF
        enabled = bool(inject & 0x10)
        if outcome not in (WAIT_CLEAN, WAIT_FAILURE):
            raise ReportError(f"{path}: the run of line {line} expects a refusal, which this report does not cover")
        if window not in WINDOWS:
            raise ReportError(f"{path}: the run of line {line} has an unknown TEST_MODE window {window}")
        if outcome == WAIT_CLEAN and (enabled or window):
            raise ReportError(f"{path}: the clean run of line {line} has BIST_INJECT {inject:#06x} "
                              f"or a TEST_MODE window")
        if outcome == WAIT_FAILURE and window and (enabled or expected != ALL_MACROS):
            raise ReportError(f"{path}: the test mode run of line {line} expects BIST_FAIL {expected:#06x} "
                              f"with BIST_INJECT {inject:#06x}")
        if outcome == WAIT_FAILURE and not window and (not enabled or expected != 1 << (inject & 0xF)):
            raise ReportError(f"{path}: the run of line {line} expects BIST_FAIL {expected:#06x} "
                              f"with BIST_INJECT {inject:#06x}")
        runs.append({"line": line, "inject": inject, "clean": outcome == WAIT_CLEAN, "expected": expected,
                     "window": window})

    if not any(run["clean"] for run in runs):
        raise ReportError(f"{path}: no clean BIST run")
    return {"lines": lines, "actions": action_count, "runs": runs}


# ============================================================================
# Logs
# ============================================================================

def read_log(path, case, netlist):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    found = {kind: [] for kind in LINE_PATTERNS}
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            for kind, pattern in LINE_PATTERNS.items():
                match = pattern.fullmatch(text)
                if match:
                    found[kind].append(match)
                    break
            else:
                raise ReportError(f"{path}:{number}: unparsed line: {text}")

    if len(found["header"]) != 1:
        raise ReportError(f"{path}: {len(found['header'])} test lines, one expected")
    header = found["header"][0]
    if header["test"] != TEST:
        raise ReportError(f"{path}: the log is of test {header['test']}, not {TEST}")
    if (int(header["lines"]), int(header["actions"])) != (case["lines"], case["actions"]):
        raise ReportError(f"{path}: {header['lines']} lines and {header['actions']} actions, "
                          f"the case has {case['lines']} and {case['actions']}")
    if len(found["verdict"]) != 1:
        raise ReportError(f"{path}: {len(found['verdict'])} BENCH verdicts, one expected")
    if len(found["walltime"]) != 1:
        raise ReportError(f"{path}: no simulator end line")
    if bool(found["netlist"]) != netlist:
        raise ReportError(f"{path}: the log {'lacks' if netlist else 'has'} the netlist marker")

    verdict = found["verdict"][0]["verdict"]
    figures = {match["name"]: int(match["value"]) for match in found["figure"]}
    if set(figures) - {"bist_cycles"}:
        raise ReportError(f"{path}: unexpected figures {sorted(set(figures) - {'bist_cycles'})}")
    if verdict == "PASS" and "bist_cycles" not in figures:
        raise ReportError(f"{path}: BENCH PASS without FIGURE bist_cycles")
    if verdict == "PASS" and found["reason"]:
        raise ReportError(f"{path}: BENCH PASS with a failure reason")
    readings = [{"status": int(match["status"], 16), "fail": int(match["fail"], 16),
                 "cycles": int(match["cycles"])} for match in found["reading"]]
    if verdict == "PASS" and len(readings) != len(case["runs"]):
        raise ReportError(f"{path}: {len(readings)} STATUS readings for the case's {len(case['runs'])} BIST runs")

    return {
        "path": path,
        "verdict": verdict,
        "cycles": figures.get("bist_cycles"),
        "clk_ns": float(header["clk"]),
        "notes": [match["text"] for match in found["note"]],
        "reason": found["reason"][0]["text"] if found["reason"] else "",
        "seconds": float(found["walltime"][0]["seconds"]),
        "readings": readings,
    }


def read_limit(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "bench_bist_cycles" and "max" in goal:
            return int(goal["max"])
    raise ReportError(f"{path}: no goal on bench_bist_cycles")


# ============================================================================
# Report
# ============================================================================

def section(title):
    return [title, "=" * len(title), ""]


def reading_of(log, index):
    readings = log["readings"]
    return readings[index] if index < len(readings) else None


def reading_cell(log, index):
    reading = reading_of(log, index)
    if reading is None:
        return "none"
    return f"PASS={reading['status'] >> STATUS_BIST_PASS & 1} BIST_FAIL={reading['fail']:#06x}"


def mismatches(case, log):
    found = []
    for index, run in enumerate(case["runs"]):
        reading = reading_of(log, index)
        if reading is None:
            found.append(f"run of line {run['line']} has no reading")
            continue
        done = reading["status"] >> STATUS_BIST_DONE & 1
        passed = reading["status"] >> STATUS_BIST_PASS & 1
        expected_pass = 1 if run["clean"] else 0
        if not done or passed != expected_pass or reading["fail"] != run["expected"]:
            found.append(f"run of line {run['line']} read STATUS {reading['status']:#06x} and BIST_FAIL "
                         f"{reading['fail']:#06x}, expected BIST_FAIL {run['expected']:#06x}")
    return found


def write_report(path, signoff, case, runs, limit):
    names = [name for name, _ in runs]
    logs = [log for _, log in runs]
    title = "ccl_chip memory BIST results"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += [f"Written by scripts/handoff/bist_report.py from signoff's logs of test=bist in {signoff}.",
              "Every line of each log was read.", ""]

    lines += section("1. Runs")
    lines += ["The simulations that were read are listed below. Each holds all of the case's BIST runs. The "
              "netlist is the final routed one, which gatesim runs from each of four starting states.", ""]
    rows = []
    for name, log in runs:
        cycles = "none" if log["cycles"] is None else log["cycles"]
        rows.append([name, log["path"].relative_to(signoff), log["verdict"], cycles, f"{log['clk_ns']:.3f}",
                     f"{log['seconds']:.1f}"])
    lines += table(["Design", "Log", "Verdict", "bist_cycles", "CLK (ns)", "Wall time (s)"], rows)
    for name, log in runs:
        if log["reason"]:
            lines += [f"{name} failed: {log['reason']}", ""]

    lines += section("2. Cycle count")
    counts = sorted({log["cycles"] for log in logs if log["cycles"] is not None})
    methods = sorted({note for log in logs for note in log["notes"] if note.startswith("bist_cycles")})
    if counts:
        figure = " and ".join(f"{count:,}" for count in counts)
        printed = all(log["cycles"] is not None for log in logs)
        agreement = "on every simulation" if len(counts) == 1 and printed else "over the simulations that printed it"
        lines += [f"FIGURE bist_cycles is {figure} {agreement}, against the specification's limit of "
                  f"{limit:,} CLK cycles. It counts from the 32nd SCK rising edge of the clean run's BIST_START "
                  "write. The bench notes: " + ", ".join(methods or ["none"]) + ".", ""]
    else:
        lines += ["No simulation printed FIGURE bist_cycles.", ""]

    lines += section("3. Macros")
    clean = [index for index, run in enumerate(case["runs"]) if run["clean"]]
    windowed = [index for index, run in enumerate(case["runs"]) if run["window"]]
    lines += ["The case runs March C- on all twelve macros with no fault (line "
              + ", ".join(str(case["runs"][index]["line"]) for index in clean)
              + "), once with each macro's expected data inverted through BIST_INJECT, and once with TEST_MODE "
              "raised over each port's March phase (line "
              + ", ".join(str(case["runs"][index]["line"]) for index in windowed)
              + "), in which every wrapper deselects its macro, so every macro must fail. After each run the "
              "bench reads STATUS and BIST_FAIL over SPI, prints both, and fails the simulation unless they hold "
              "exactly the case's values. The readings of each simulation are listed below.", ""]
    rows = []
    for index in clean + windowed:
        run = case["runs"][index]
        cells = [reading_cell(log, index) for log in logs]
        what = f"TEST_MODE over the {WINDOWS[run['window']]}" if run["window"] else "no fault"
        rows.append(["all", "all", what, run["line"], f"{run['inject']:#06x}", f"{run['expected']:#06x}"] + cells)
    for bit, partition, macro in MACROS:
        found = [index for index, run in enumerate(case["runs"])
                 if not run["clean"] and not run["window"] and run["inject"] & 0xF == bit]
        if not found:
            rows.append([bit, partition, macro, "none", "none", "none"] + ["not tested"] * len(logs))
            continue
        index = found[0]
        run = case["runs"][index]
        cells = [reading_cell(log, index) for log in logs]
        rows.append([bit, partition, macro, run["line"], f"{run['inject']:#06x}", f"{run['expected']:#06x}"]
                    + cells)
    lines += table(["Bit", "Partition", "Macro", "Line", "BIST_INJECT", "Expected BIST_FAIL"] + names, rows)

    lines += section("4. Not in the logs")
    lines += [f"The bench measures bist_cycles on the first clean run alone, so the cycle count of the other "
              f"{len(case['runs']) - 1} runs is known only from the STATUS poll that saw each end, which the logs "
              "give with the poll's granularity.", ""]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the top's signoff folder, holding bench/ and gatesim/")
    parser.add_argument("--case", required=True, help="header file of the bist case")
    parser.add_argument("--limits", required=True, help="the top's limits file")
    parser.add_argument("--out", required=True, help="report to write")
    arguments = parser.parse_args()
    signoff = Path(arguments.signoff)

    try:
        case = read_case(arguments.case)
        limit = read_limit(arguments.limits)
        runs = [("RTL", read_log(signoff / "bench" / f"run.test={TEST}.log", case, netlist=False))]
        for start in NETLIST_STARTS:
            log = signoff / "gatesim" / "final" / f"run.test={TEST}.{start}.log"
            runs.append((f"netlist {start}", read_log(log, case, netlist=True)))
    except (OSError, ValueError, tomllib.TOMLDecodeError, ReportError) as error:
        print(f"FAIL bist_report: {error}")
        return 1

    write_report(arguments.out, signoff, case, runs, limit)
    failed = [name for name, log in runs if log["verdict"] != "PASS" or mismatches(case, log)]
    for name, log in runs:
        for text in mismatches(case, log):
            print(f"bist_report: {name}: {text}")
    over = [name for name, log in runs if log["cycles"] is not None and log["cycles"] > limit]
    cycles = sorted({log["cycles"] for _, log in runs if log["cycles"] is not None})
    summary = (f"{len(runs) - len(failed)} of {len(runs)} simulations passed, bist_cycles "
               f"{'/'.join(str(count) for count in cycles) or 'none'} (limit {limit}); "
               f"STATUS and BIST_FAIL read after each of the case's {len(case['runs'])} runs; report in {arguments.out}")
    if failed or over:
        print(f"FAIL bist_report: {summary}; failed: {', '.join(failed) or 'none'}, "
              f"over the limit: {', '.join(over) or 'none'}")
        return 1
    print(f"bist_report: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
