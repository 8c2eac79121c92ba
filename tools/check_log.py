#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STOPS = [
    ("error", re.compile(r"^\[ERROR [A-Z]+-\d+\]|^Error:|^ERROR:")),
    ("constraint matches nothing", re.compile(r"^\[WARNING STA-\d+\] .*(not found|does nothing)")),
    ("constraint matches nothing", re.compile(r"^Warning: \[SDC-002\]")),
    ("unconstrained", re.compile(r"unconstrained endpoint|missing set_(input|output)_delay|pins? with no clock|no clock defined")),
    ("check failed", re.compile(r"^CHECK FAIL ")),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", type=Path)
    parser.add_argument("--require", action="append", default=[], help="text that the logs must hold, as a sign that a step ran to its end")
    args = parser.parse_args()

    failed = 0
    text = ""
    for log in args.logs:
        if not log.is_file():
            print(f"FAIL {log}: no log")
            failed += 1
            continue
        lines = log.read_text(errors="replace").splitlines()
        text += "\n".join(lines)
        for number, line in enumerate(lines, 1):
            for kind, pattern in STOPS:
                if pattern.search(line):
                    print(f"FAIL {log}:{number}: {kind}: {line.strip()}")
                    failed += 1
                    break
    for wanted in args.require:
        if wanted not in text:
            print(f"FAIL the logs never say '{wanted}'")
            failed += 1
    print(f"log check: {failed} findings in {len(args.logs)} logs")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
