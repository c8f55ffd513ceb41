#!/usr/bin/env python3
# ============================================================================
# atpg.py : stuck-at patterns, fault coverage and the scan test vectors
# ============================================================================
import argparse
import json
import multiprocessing
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sat  # noqa: E402

CLASSES = ["macro shadow", "clock gating", "scan lockups", "asynchronous resets", "tied logic", "other"]

circuit = None


class AtpgError(Exception):
    pass


class FaultSimulator:
    def __init__(self, binary, model, log):
        self.log = log
        self.process = subprocess.Popen([binary, model], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.reply("model")

    def reply(self, command):
        line = self.process.stdout.readline().strip()
        self.log.write(f"fault_sim {command}: {line}\n")
        self.log.flush()
        if not line.startswith("ok"):
            raise AtpgError(f"fault simulator: {line or 'no answer'} ({command})")
        return dict(item.split("=", 1) for item in line.split()[1:] if "=" in item), line

    def send(self, command):
        self.process.stdin.write(command + "\n")
        self.process.stdin.flush()
        return self.reply(command.split()[0])

    def close(self):
        self.send("quit")
        self.process.wait(timeout=30)


def read_status(path):
    status = {}
    with open(path) as handle:
        for line in handle:
            fault, state, pattern = map(int, line.split())
            status[fault] = (state, pattern)
    return status


# ---- SAT workers -----------------------------------------------------------------

def solve(task):
    fault, conflicts = task
    started = time.monotonic()
    result, cube = sat.generate(circuit, circuit.faults[fault], conflicts, outputs_limit=32)
    return fault, result, cube, time.monotonic() - started


# The shift view is asked too, since a scan enable fault shows only there
def recheck(task):
    fault, conflicts = task
    for scan_enable in (0, 1):
        macros, _ = sat.generate(circuit, circuit.faults[fault], conflicts, free_macros=True, scan_enable=scan_enable)
        if macros == "detected":
            return fault, "macro shadow"
    held, _ = sat.generate(circuit, circuit.faults[fault], conflicts, free_held=True)
    if held == "detected":
        return fault, "tied logic"
    return fault, "other"


# Cubes that agree on every input they share go into one pattern
def merge(cubes, window=64):
    merged = []
    for fault, cube in sorted(cubes, key=lambda item: -len(item[1])):
        for faults, pattern in merged[-window:]:
            if all(pattern.get(control, value) == value for control, value in cube):
                pattern.update(cube)
                faults.append(fault)
                break
        else:
            merged.append(([fault], dict(cube)))
    return merged


# ---- Untestable classes ------------------------------------------------------------

def structural_class(record, tied_nets, net):
    roles = set(record["roles"])
    if record["cell_type"].startswith("sg13g2_dllrq") or roles == {"lockup"}:
        return "scan lockups"
    if net in tied_nets:
        return "tied logic"
    if roles and roles <= {"reset"}:
        return "asynchronous resets"
    if roles and roles <= {"gate"}:
        return "clock gating"
    if roles and roles <= {"macro"}:
        return "macro shadow"
    if roles and roles <= {"reset", "gate", "macro", "lockup"}:
        return "other"
    if not roles or roles <= {"load"}:
        return "unloaded"
    return None


def tie_driven(circuit):
    nets = set()
    for index, program in enumerate(circuit.programs):
        if not circuit.inputs_of[index] and program and program[0][0] in (sat.ZERO, sat.ONE):
            nets.add(circuit.outputs_of[index])
    return nets


# ---- Scan test vectors ----------------------------------------------------------------

def write_vectors(folder, view, patterns, responses, sample):
    chains = view["chains"]
    longest = max(len(chain) for chain in chains)
    controls = [item for item in view["inputs"] if item["kind"] in ("free", "state")]
    state_index = {item["label"]: index for index, item in enumerate(controls) if item["kind"] == "state"}
    # SCAN_IN reaches only scan data pins, and the testbench drives it from the loads
    free = [(index, item["label"]) for index, item in enumerate(controls)
            if item["kind"] == "free" and not item["label"].startswith("SCAN_IN")]
    outputs = view["outputs"]
    flop_output = {name: index for index, name in enumerate(outputs[:len(view["flops"])])}
    ports = view["primary_outputs"]
    port_output = {name: outputs.index(name) for name in ports}
    for chain in chains:
        if any(item["inversions"] for item in chain):
            raise AtpgError("a chain holds inverting cells, which the vector writer does not handle")

    offset = len(patterns) - sample
    load_lines, unload_lines, capture_lines = [], [], []
    for number in range(sample + 1):
        for cycle in range(longest):
            bits = ""
            for chain in reversed(chains):
                position = longest - 1 - cycle
                if number < sample and position < len(chain):
                    bits += patterns[offset + number][state_index[chain[position]["name"]]]
                else:
                    bits += "0"
            load_lines.append(bits)
    for number in range(sample):
        response = responses[number]
        for cycle in range(longest):
            bits = ""
            for chain in reversed(chains):
                position = len(chain) - 1 - cycle
                bits += response[flop_output[chain[position]["name"]]] if position >= 0 else "x"
            unload_lines.append(bits)
        applied = "".join(patterns[offset + number][index] for index, _ in reversed(free))
        expected = "".join(response[port_output[name]] for name in reversed(ports))
        capture_lines.append(applied + "_" + expected)

    header = "// generated by scripts/atpg/atpg.py, do not edit"
    # Verilator reads x as 0, so each expected bit has a care bit beside it
    def care(lines):
        return [line.replace("0", "1").replace("x", "0") for line in lines]

    def value(lines):
        return [line.replace("x", "0") for line in lines]

    (folder / "load.mem").write_text("\n".join(load_lines) + "\n")
    (folder / "unload.mem").write_text("\n".join(value(unload_lines)) + "\n")
    (folder / "unload_care.mem").write_text("\n".join(care(unload_lines)) + "\n")
    (folder / "capture.mem").write_text("\n".join(value(capture_lines)) + "\n")
    (folder / "capture_care.mem").write_text("\n".join(care(capture_lines)) + "\n")
    free_names = [label for _, label in free]
    with open(folder / "scan_test.svh", "w") as handle:
        handle.write(f"{header}\n")
        handle.write(f"localparam int PATTERNS = {sample};\n")
        handle.write(f"localparam int FIRST    = {offset};\n")
        handle.write(f"localparam int LONGEST  = {longest};\n")
        handle.write(f"localparam int APPLIED  = {len(free_names)};\n")
        handle.write(f"localparam int OBSERVED = {len(ports)};\n")
        handle.write(f"localparam int CHAINS   = {len(chains)};\n")
    with open(folder / "scan_test_ports.svh", "w") as handle:
        handle.write(f"{header}\n")
        for index, name in enumerate(free_names):
            handle.write(f"assign {verilog_name(name)} = applied[{index}];\n")
        for index, name in enumerate(ports):
            handle.write(f"assign observed[{index}] = {verilog_name(name)};\n")
    return longest


def verilog_name(label):
    return label.replace("SCAN_IN", "scan_in").replace("SCAN_OUT", "scan_out") if label.startswith("SCAN") \
        else "pin_" + label


# ---- Report ------------------------------------------------------------------------

def write_report(folder, figures, missed, started):
    rows = figures["rows"]
    width = max(len(label) for label, _ in rows)
    lines = [
        "stuck-at test of ccl_chip, final netlists of the chip and its partitions",
        "",
        f"{'item':<{width}}  {'faults':>9}",
    ]
    for label, count in rows:
        lines.append(f"{label:<{width}}  {count:>9,}")
    lines += [
        *figures["notes"],
        "",
        f"fault coverage (detected / all)                    {figures['fault_coverage']:7.2f} %",
        f"fault coverage of the capture patterns alone       {figures['capture_fault_coverage']:7.2f} %",
        f"test coverage (detected / (all - untestable))      {figures['test_coverage']:7.2f} %",
        f"test coverage of the capture patterns alone        {figures['capture_test_coverage']:7.2f} %",
        f"patterns                                           {figures['patterns']:>7,}",
        f"longest chain                                      {figures['longest']:>7,} flip-flops",
        f"tester cycles = {figures['longest']} x ({figures['patterns']} + 1) + {figures['patterns']}"
        f"          {figures['cycles']:>9,}",
        f"tester time at 25 MHz                              {figures['test_ms']:7.3f} ms",
        f"SAT patterns that the fault simulator missed       {len(missed):>7}",
        f"SAT time summed over the workers                   {figures['sat_seconds']:7.1f} s",
        f"wall time                                          {time.monotonic() - started:7.1f} s",
    ]
    text = "\n".join(lines) + "\n"
    (folder / "report.txt").write_text(text)

    table = [("Item", "Faults")] + [(label, f"{count:,}") for label, count in rows]
    first = max(len(row[0]) for row in table)
    second = max(len(row[1]) for row in table)
    rule = f"{'=' * first} {'=' * second}"
    rst = [
        ".. Written by scripts/atpg/atpg.py (make atpg) from the final netlists.",
        "",
        "The collapsed stuck-at faults of the chip's final netlists are counted below.",
        "",
        rule,
        f"{table[0][0]:<{first}} {table[0][1]:>{second}}",
        rule,
        *[f"{label:<{first}} {count:>{second}}" for label, count in table[1:]],
        rule,
        "",
        f"Fault coverage is {figures['fault_coverage']:.2f}% and test coverage "
        f"{figures['test_coverage']:.2f}% ({figures['capture_test_coverage']:.2f}% from the capture patterns "
        f"alone). The {figures['patterns']:,} patterns take {figures['longest']:,} x "
        f"({figures['patterns']:,} + 1) + {figures['patterns']:,} = {figures['cycles']:,} tester cycles, "
        f"{figures['test_ms']:.2f} ms at 25 MHz.",
    ]
    (folder / "report.rst").write_text("\n".join(rst) + "\n")
    print(text, end="")


def main():
    global circuit
    parser = argparse.ArgumentParser()
    parser.add_argument("work", help="folder with model.txt, faults.json and view.json")
    parser.add_argument("--fault-sim", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-limit", type=int, default=32768)
    parser.add_argument("--conflicts", type=int, default=5000)
    parser.add_argument("--round", type=int, default=400)
    parser.add_argument("--sample", type=int, default=8)
    parser.add_argument("--aim", type=float, default=95.0)
    arguments = parser.parse_args()
    started = time.monotonic()
    work = Path(arguments.work)

    try:
        view = json.loads((work / "view.json").read_text())
        records = json.loads((work / "faults.json").read_text())
        log = open(work / "atpg.log", "w")
        simulator = FaultSimulator(arguments.fault_sim, str(work / "model.txt"), log)

        # ---- Random patterns and the shift view --------------------------------
        figures, _ = simulator.send(f"random {arguments.random_limit} 4 20 {arguments.seed}")
        print(f"atpg: random patterns detected {figures['detected']} faults, {figures['kept']} patterns kept")
        figures, _ = simulator.send(f"shift 16 {arguments.seed + 1}")
        print(f"atpg: shift detected {figures['detected']} faults")
        simulator.send(f"status {work / 'status.txt'}")
        status = read_status(work / "status.txt")

        circuit = sat.Circuit(str(work / "model.txt"), view["macro_inputs"])
        if len(circuit.faults) != len(records):
            raise AtpgError("the fault list and the model differ")

        # ---- SAT on every open fault ---------------------------------------------
        verdict = {}
        missed = []
        solve_time = Counter()
        with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
            while True:
                open_faults = [fault for fault, (state, _) in status.items()
                               if state == 0 and fault not in verdict]
                if not open_faults:
                    break
                batch = open_faults[:arguments.round]
                cubes = []
                for fault, result, cube, seconds in pool.imap_unordered(
                        solve, [(fault, arguments.conflicts) for fault in batch], chunksize=8):
                    solve_time[result] += seconds
                    if result == "detected":
                        cubes.append((fault, cube))
                    else:
                        verdict[fault] = result
                if cubes:
                    merged = merge(cubes)
                    with open(work / "cubes.txt", "w") as handle:
                        for faults, cube in merged:
                            handle.write(",".join(map(str, faults)) + f" {len(cube)} "
                                         + " ".join(f"{c} {v}" for c, v in cube.items()) + "\n")
                    figures, line = simulator.send(f"cubes {work / 'cubes.txt'} {arguments.seed + len(verdict)}")
                    for fault in line.split("missed=")[1].split()[1:]:
                        if fault.startswith("seconds"):
                            break
                        verdict[int(fault)] = "aborted"
                        missed.append(int(fault))
                simulator.send(f"status {work / 'status.txt'}")
                status = read_status(work / "status.txt")
                remaining = sum(1 for fault, (state, _) in status.items() if state == 0 and fault not in verdict)
                print(f"atpg: SAT round of {len(batch)}: {len(cubes)} cubes in {len(merged) if cubes else 0} "
                      f"patterns, {remaining} faults open")

            # ---- A second try at the aborted faults ---------------------------------
            retry = [fault for fault, result in verdict.items() if result == "aborted" and fault not in missed]
            cubes = []
            for fault, result, cube, seconds in pool.imap_unordered(
                    solve, [(fault, 20 * arguments.conflicts) for fault in retry], chunksize=1):
                solve_time[result] += seconds
                if result == "detected":
                    cubes.append((fault, cube))
                    del verdict[fault]
                else:
                    verdict[fault] = result
            if cubes:
                with open(work / "cubes.txt", "w") as handle:
                    for faults, cube in merge(cubes):
                        handle.write(",".join(map(str, faults)) + f" {len(cube)} "
                                     + " ".join(f"{c} {v}" for c, v in cube.items()) + "\n")
                figures, line = simulator.send(f"cubes {work / 'cubes.txt'} {arguments.seed + 7}")
                for fault in line.split("missed=")[1].split()[1:]:
                    if fault.startswith("seconds"):
                        break
                    verdict[int(fault)] = "aborted"
                    missed.append(int(fault))
            print(f"atpg: second try at {len(retry)} aborted faults found {len(cubes)} patterns")

            # ---- Untestable classes ----------------------------------------------
            tied_nets = tie_driven(circuit)
            classes = {}
            pending = []
            for fault, result in verdict.items():
                if result != "untestable":
                    continue
                label = structural_class(records[fault], tied_nets, circuit.faults[fault][0])
                if label:
                    classes[fault] = label
                else:
                    pending.append(fault)
            for fault, label in pool.imap_unordered(recheck, [(fault, arguments.conflicts) for fault in pending],
                                                    chunksize=8):
                classes[fault] = label

        # ---- Compaction and the vectors ------------------------------------------
        figures, _ = simulator.send("compact")
        print(f"atpg: compaction from {figures['before']} to {figures['after']} patterns")
        simulator.send(f"patterns {work / 'patterns.txt'}")
        simulator.send(f"responses {work / 'responses.txt'} {arguments.sample}")
        simulator.send(f"status {work / 'status.txt'}")
        simulator.close()
        status = read_status(work / "status.txt")
        patterns = (work / "patterns.txt").read_text().split()
        responses = (work / "responses.txt").read_text().split()
        sample = min(arguments.sample, len(patterns))
        longest = write_vectors(work, view, patterns, responses, sample)

        # ---- Figures ---------------------------------------------------------------
        total = len(records)
        captured = sum(1 for state, _ in status.values() if state == 1)
        shifted = sum(1 for state, _ in status.values() if state == 2)
        lost = [fault for fault, (state, _) in status.items()
                if state == 0 and fault not in verdict]
        if lost:
            raise AtpgError(f"{len(lost)} faults lost their detection in compaction")
        unloaded = sum(1 for label in classes.values() if label == "unloaded")
        by_class = Counter("other" if label == "unloaded" else label for label in classes.values())
        untestable = sum(by_class.values())
        aborted = sum(1 for result in verdict.values() if result == "aborted")
        detected = captured + shifted
        rows = [("all collapsed faults", total), ("detected by the capture patterns", captured),
                ("detected in shift only", shifted)]
        rows += [(f"untestable, {label}", by_class.get(label, 0)) for label in CLASSES]
        rows += [("aborted", aborted)]
        notes = [f"{unloaded:,} of the other untestable faults lie on cells whose output nothing reads "
                 "(clock tree loads)"]
        figures = {
            "rows": rows,
            "notes": notes,
            "fault_coverage": 100.0 * detected / total,
            "capture_fault_coverage": 100.0 * captured / total,
            "test_coverage": 100.0 * detected / (total - untestable),
            "capture_test_coverage": 100.0 * captured / (total - untestable),
            "patterns": len(patterns),
            "sat_seconds": sum(solve_time.values()),
            "longest": longest,
            "cycles": longest * (len(patterns) + 1) + len(patterns),
        }
        figures["test_ms"] = figures["cycles"] / 25e6 * 1e3
        with open(work / "classes.txt", "w") as handle:
            handle.write("# generated by scripts/atpg/atpg.py, do not edit\n")
            for fault in sorted(verdict):
                record = records[fault]
                label = classes.get(fault, verdict[fault])
                handle.write(f"{label:<20} {record['cell']}/{record['pin']} stuck-at-{record['value']}\n")
        write_report(work, figures, missed, started)
        log.close()
    except (AtpgError, OSError, ValueError) as error:
        print(f"FAIL atpg: {error}")
        return 1

    if missed:
        print(f"FAIL atpg: the fault simulator missed {len(missed)} faults that SAT had a pattern for")
        return 1
    if figures["test_coverage"] < arguments.aim:
        print(f"atpg: test coverage {figures['test_coverage']:.2f}% is short of {arguments.aim}%")
    print(f"PASS atpg: {figures['test_coverage']:.2f}% test coverage with {figures['patterns']} patterns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
