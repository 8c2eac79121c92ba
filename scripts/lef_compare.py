#!/usr/bin/env python3
"""Compares the block's LEF with an earlier release's, line by line.

The chip keeps its floorplan when it takes a respin's views, so the abstract must be the same:
size, pins with their layers and shapes, and obstructions. Antenna figures (every statement
that starts with ANTENNA) follow the routing inside the block and may change; they are counted
and left out of the comparison, as are comments and blank lines. Both files come from the
router's abstract writer, which puts one statement on a line.
"""
import argparse
import sys
from pathlib import Path


def read(path):
    """Lines of the LEF as (pin, text), antenna lines apart; or None and the problem."""
    if not path.is_file():
        return None, None, f"no file {path}"
    kept, antenna, pin = [], [], "top"
    for line in path.read_text().splitlines():
        text = " ".join(line.split("#", 1)[0].split())
        if not text:
            continue
        words = text.split()
        if words[0] == "PIN" and len(words) == 2:
            pin = words[1]
        if words[0].startswith("ANTENNA"):
            antenna.append((pin, text))
        else:
            kept.append((pin, text))
        if words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = "top"
    return kept, antenna, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=Path, required=True, help="LEF of the earlier release")
    parser.add_argument("--after", type=Path, required=True, help="LEF just written")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    lines = []
    kept_before, antenna_before, problem = read(args.before)
    if problem:
        lines.append(f"FAIL read: {problem}")
    kept_after, antenna_after, problem = read(args.after)
    if problem:
        lines.append(f"FAIL read: {problem}")

    if kept_before is not None and kept_after is not None:
        pins_before = sum(1 for _, text in kept_before if text.startswith("PIN "))
        pins_after = sum(1 for _, text in kept_after if text.startswith("PIN "))
        macros = sum(1 for _, text in kept_after if text.startswith("MACRO "))
        if not macros or not pins_after:
            lines.append(f"FAIL content: {macros} macros and {pins_after} pins in {args.after}")
        if len(kept_before) != len(kept_after):
            lines.append(f"FAIL lines: {len(kept_before)} before, {len(kept_after)} after (antenna aside)")
        differing = [(a, b) for a, b in zip(kept_before, kept_after) if a != b]
        if differing:
            a, b = differing[0]
            lines.append(f"FAIL abstract: {len(differing)} lines differ, the first in {a[0]}: "
                         f"'{a[1]}' became '{b[1]}'")
        if not any(line.startswith("FAIL") for line in lines):
            lines.append(f"pass abstract: {len(kept_after)} lines equal (antenna aside), {pins_after} pins, "
                         "size and obstructions included")
        changed = len(set(antenna_before) ^ set(antenna_after))
        lines.append(f"note antenna: {len(antenna_before)} lines before, {len(antenna_after)} after, "
                     f"{changed} differ between the two (not compared)")

    failed = 1 if any(line.startswith("FAIL") for line in lines) else 0
    lines.append(f"{1 - failed} passed, {failed} failed")
    text = "\n".join(lines) + "\n"
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    print(text, end="")
    sys.exit(failed)


if __name__ == "__main__":
    main()
