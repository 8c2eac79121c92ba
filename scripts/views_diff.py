#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# A port row of the model comparison report (scripts/model_compare.py).
ROW = re.compile(r"^(slow|fast)\s+(\S+)\s+(\S+)\s+(\S+)\s+flat slack\s+(-?[\d.]+)\s+model slack\s+(-?[\d.]+)\s+"
                 r"model - flat [-+][\d.]+$")
SUMMARY = re.compile(r"^\d+ passed, \d+ failed$")
ITEM = re.compile(r"^(pass|FAIL) ")


def read_report(path):
    slacks, problems = {}, []
    if not path.is_file():
        return slacks, [f"no report {path}"]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("# ") or SUMMARY.match(line) or ITEM.match(line):
            continue
        match = ROW.match(line)
        if not match:
            problems.append(f"{path}:{number}: unparsed line: {line}")
            continue
        corner, group, figure, port, _, model = match.groups()
        slacks[(corner, group, figure, port)] = float(model)
    if not slacks:
        problems.append(f"{path}: no port rows")
    return slacks, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=Path, required=True, help="model comparison report of the older views")
    parser.add_argument("--after", type=Path, required=True, help="model comparison report of the newer views")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    before, problems = read_report(args.before)
    after, after_problems = read_report(args.after)
    lines = [f"FAIL {problem}" for problem in problems + after_problems]
    only = sorted(set(before) ^ set(after))
    if only:
        lines.append(f"FAIL ports timed in one report only: {len(only)}, such as "
                     + " ".join("/".join(key) for key in only[:4]))

    # Slack of each port in the chip's view of the block: a smaller slack after the change
    # costs the chip that much.
    groups = defaultdict(list)
    for key in sorted(set(before) & set(after)):
        corner, group, figure, port = key
        groups[(corner, group, figure)].append((after[key] - before[key], port))
    rows = []
    for (corner, group, figure), changes in groups.items():
        worst = min(changes)
        best = max(changes)
        rows.append(f"ROW {corner:5} {group:12} {figure:20} ports {len(changes):3}  "
                    f"slack change {worst[0]:+.4f} ns at {worst[1]:14} to {best[0]:+.4f} ns at {best[1]}")
    failed = sum(1 for line in lines if line.startswith("FAIL"))
    summary = f"{len(groups)} groups compared, {failed} failed"
    text = "\n".join(lines + rows + [summary]) + "\n"
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    print(text, end="")
    sys.exit(1 if failed or not groups else 0)


if __name__ == "__main__":
    main()
