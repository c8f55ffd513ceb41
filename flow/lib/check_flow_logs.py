#!/usr/bin/env python3
# ============================================================================
# check_flow_logs.py : flow logs free of the messages that stop CI
# ============================================================================
import pathlib
import re
import sys

RULES = [
    ("unconstrained endpoint", re.compile(r"unconstrained endpoint|unclocked register|unclocked latch", re.I)),
    ("constraint matching nothing", re.compile(r"\[WARNING STA-\d+\].*\bnot found\b|\bno (ports|pins|cells|nets|clocks) matched\b", re.I)),
    ("illegal macro", re.compile(r"\[(ERROR|WARNING) (MPL|DPL|ODB)-\d+\].*\b(macro|overlap|outside)\b", re.I)),
    ("unconnected supply", re.compile(r"PSM-0069|\[WARNING PSM-00(38|39)\]|^supply: .* unconnected")),
    ("tool error", re.compile(r"^\[ERROR |^Error: ")),
]


def main():
    folder = pathlib.Path(sys.argv[1])
    logs = sorted(folder.glob("*.log"))
    if not logs:
        print(f"FAIL logs: no flow logs in {folder}")
        print("flow logs: 0 passed, 1 failed")
        return 1
    passed = failed = 0
    for name, pattern in RULES:
        hits = []
        for log in logs:
            for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
                if pattern.search(line):
                    hits.append(f"{log.name}:{number}: {line.strip()[:160]}")
        if hits:
            failed += 1
            print(f"FAIL {name}: {len(hits)} lines")
            for hit in hits[:10]:
                print(f"    {hit}")
        else:
            passed += 1
            print(f"PASS {name}: none in {len(logs)} logs")
    print(f"flow logs: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
