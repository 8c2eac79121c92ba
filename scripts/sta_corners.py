#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
ITEM = re.compile(r"^ITEM (pass|FAIL) (\S+) (.*)$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def run_corner(args, corner):
    env = dict(os.environ, ROI_CORNER=corner, ROI_DEF=str(args.layout))
    problems = []
    if args.estimate:
        env["ROI_PARASITICS"] = "estimate"
        env.pop("ROI_SPEF", None)
    else:
        spef = Path(args.spef.format(corner=corner)) if args.spef else args.spef_dir / f"{CORNERS[corner]}.spef"
        if not spef.is_file():
            return [], [], [f"no parasitics {spef}"], ""
        env["ROI_SPEF"] = str(spef)

    command = shlex.split(args.tool) + [str(args.script)]
    try:
        done = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, errors="replace", timeout=args.timeout)
        output, code = done.stdout, done.returncode
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        code = None
        problems.append(f"timed out after {args.timeout} s")
    except OSError as error:
        return [], [], [f"cannot run {command[0]}: {error}"], ""

    items, rows, summary, setting = [], [], None, ""
    for line in output.splitlines():
        if line.startswith("ITEM"):
            match = ITEM.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            items.append((match.group(1), match.group(2), match.group(3)))
        elif line.startswith("ROW "):
            rows.append(line[4:])
        elif line.startswith("INFO "):
            setting = line[5:]
        elif SUMMARY.match(line):
            summary = tuple(int(value) for value in SUMMARY.match(line).groups())
        elif line.startswith("[ERROR") or line.startswith("Error:"):
            problems.append(line.strip())

    failed = sum(1 for status, _, _ in items if status != "pass")
    if code is not None and summary is None:
        problems.append(f"exit code {code} without a summary line")
    elif summary is not None and summary != (len(items) - failed, failed):
        problems.append(f"summary {summary} does not match {len(items)} items")
    elif code is not None and (code != 0) != (failed > 0):
        problems.append(f"exit code {code} with {failed} failed items")
    if not items and not problems:
        problems.append("no item printed")
    return items, rows, problems, setting


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("script", type=Path)
    parser.add_argument("--tool", required=True, help="command line of the timer, script path appended")
    parser.add_argument("--layout", type=Path, required=True, help="DEF of the placed or routed design")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--spef-dir", type=Path, help="folder with one SPEF per corner from the sign-off run")
    source.add_argument("--spef", help="path of each corner's SPEF, with {corner} for slow or fast")
    source.add_argument("--estimate", action="store_true", help="placement estimates, for a layout that is not routed")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    settings, results, details, passed, failed = [], [], [], 0, 0
    for corner in CORNERS:
        items, rows, problems, setting = run_corner(args, corner)
        settings.append(f"{corner}: {setting or 'no setting printed'}")
        details.extend(rows + [""])
        lines = [f"{status} {name} {text}" for status, name, text in items]
        lines += [f"FAIL {args.script.stem}/{corner} {problem}" for problem in problems]
        for line in lines:
            print(line)
        results.extend(lines)
        passed += sum(1 for status, _, _ in items if status == "pass")
        failed += len(lines) - sum(1 for status, _, _ in items if status == "pass")

    summary = f"{passed} passed, {failed} failed"
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(settings + [""] + results + [summary, ""] + details))
    print(summary)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
