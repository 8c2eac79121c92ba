#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

X_FINDINGS = {"x", "undriven", "full_case", "parallel_case", "z"}


def without_port(text, port):
    """The netlist with an output port turned into a plain wire, so that its drivers stay."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header[1].split(",")]
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"{port} is declared {count} times as an output")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--folder", required=True, type=Path, help="the job's folder, which holds the inputs in in/")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--findings", type=Path, help="the findings of the reference")
    parser.add_argument("--hints", type=Path)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    inputs = args.folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    text = args.netlist.read_text()
    for port in args.remove_port:
        text = without_port(text, port)
    (inputs / "netlist.v").write_text(text)

    # An x of the RTL may take any value, as in the sign-off RTL check, where the reference has one.
    golden_x = "free"
    if args.findings:
        unknown = [line for line in args.findings.read_text().splitlines() if line.split(" ")[0] in X_FINDINGS]
        if unknown:
            golden_x = "dont_care"
            print(f"golden_x: dont_care, for {len(unknown)} findings such as: {unknown[0]}")

    boxes = f"in/{args.reference.name}.boxes"
    constants = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
    lines = [
        "input_paths:",
        f"  - ['in/{args.reference.name}', '{boxes}']",
        f"  - ['in/netlist.v', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(args.clock) + "]",
        # Several asynchronous clocks: glitches and crossings are left to the sign-off crossing check.
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.hints:
        lines.append(f"hints: ['{args.hints.resolve()}']")
    for old in ("report.json", "eqcheck.log", "run.log"):
        (args.folder / old).unlink(missing_ok=True)
    (args.folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
