#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PORT = re.compile(r"^PORT (flat|model) (\S+) (\S+) (\S+)$")
GROUPS = [
    ("track", r"trk_"),
    ("output", r"out_"),
    ("reset_flags", r"rst$|flag_"),
    ("bypass", r"byp_"),
] + [(f"lane{lane}", rf"rx_(data|frame){lane}") for lane in range(4)]

# Figures of each kind, from the slack of one port in both views. Model minus flat: a setup,
# hold or late clock-to-output time that is smaller in the model, or an early clock-to-output
# time that is larger, is optimistic at the chip level.
KINDS = {
    "input": [("setup", "max", -1), ("hold", "min", -1)],
    "output": [("clock_to_output_max", "max", -1), ("clock_to_output_min", "min", +1)],
}
OPTIMISTIC = {"setup": -1, "hold": -1, "clock_to_output_max": -1, "clock_to_output_min": +1}


def session(args, corner, side):
    env = dict(os.environ, ROI_CORNER=corner, ROI_MODEL_SIDE=side, ROI_DEF=str(args.layout),
               ROI_SPEF=str(args.views / f"{args.top}_{corner}.spef"), ROI_SDC=str(args.sdc),
               ROI_MODEL_LIB=str(args.views / f"{args.top}_{corner}.lib"),
               ROI_NETLIST_PORTS=str(args.views / f"{args.top}.v"))
    if args.no_model_derate:
        env["ROI_MODEL_NO_DERATE"] = "1"
    command = shlex.split(args.tool) + ["scripts/model_compare.tcl"]
    problems, ports = [], {}
    try:
        done = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, errors="replace", timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return {}, [f"{side} session did not run: {error}"]
    finished = False
    for line in done.stdout.splitlines():
        if line.startswith("PORT"):
            match = PORT.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            ports[match.group(2)] = tuple(None if value == "none" else float(value) for value in match.group(3, 4))
        elif line.startswith("ITEM") and not line.startswith("ITEM pass"):
            problems.append(line)
        elif line.startswith("[ERROR") or line.startswith("Error"):
            problems.append(line.strip())
        elif line == "SESSION DONE":
            finished = True
    if done.returncode != 0 or not finished:
        problems.append(f"{side} session ended with code {done.returncode} before its last line")
    if not ports:
        problems.append(f"{side} session reported no port")
    return ports, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True, help="command line of the timer, script path appended")
    parser.add_argument("--layout", type=Path, required=True, help="routed DEF")
    parser.add_argument("--views", type=Path, required=True, help="folder with the models, their SPEF and the netlist")
    parser.add_argument("--sdc", type=Path, default=Path("scripts/model_ports.sdc"))
    parser.add_argument("--top", default="roi_engine")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns of optimism allowed in the model")
    parser.add_argument("--no-model-derate", action="store_true",
                        help="time the model without the derate on its instance")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    lines, rows = [], []
    for corner in ("slow", "fast"):
        flat, flat_problems = session(args, corner, "flat")
        model, model_problems = session(args, corner, "model")
        lines += [f"FAIL session/{corner} {problem}" for problem in flat_problems + model_problems]
        if not flat or not model:
            continue
        missing = sorted(set(flat) ^ set(model))
        lines.append(f"{'FAIL' if missing else 'pass'} ports/{corner} {len(flat)} ports in the flat design, "
                     f"{len(model)} in the model" + (f", only in one: {' '.join(missing[:8])}" if missing else ""))
        for group, pattern in GROUPS:
            names = [name for name in sorted(flat) if re.match(pattern, name) and name in model]
            if not names:
                lines.append(f"FAIL {group}/{corner} no port matches {pattern}")
                continue
            for kind, figures in KINDS.items():
                members = [name for name in names if (kind == "output") == name_is_output(name)]
                if not members:
                    continue
                for figure, side, sign in figures:
                    index = 0 if side == "max" else 1
                    largest, optimistic = None, None
                    unmatched = []
                    for name in members:
                        flat_slack, model_slack = flat[name][index], model[name][index]
                        if flat_slack is None and model_slack is None:
                            continue
                        if flat_slack is None or model_slack is None:
                            unmatched.append(name)
                            continue
                        # Model minus flat for the time at the port.
                        difference = sign * (model_slack - flat_slack)
                        optimism = OPTIMISTIC[figure] * difference
                        rows.append(f"{corner:5} {group:12} {figure:20} {name:14} flat slack {flat_slack:8.4f}"
                                    f"  model slack {model_slack:8.4f}  model - flat {difference:+.4f}")
                        if largest is None or abs(difference) > abs(largest[0]):
                            largest = (difference, name)
                        if optimistic is None or optimism > optimistic[0]:
                            optimistic = (optimism, name)
                    if unmatched:
                        lines.append(f"FAIL {group}/{figure}/{corner} timed in one view only: {' '.join(unmatched[:8])}")
                    if largest is None:
                        lines.append(f"FAIL {group}/{figure}/{corner} no timed port")
                        continue
                    status = "FAIL" if optimistic[0] > args.tolerance else "pass"
                    lines.append(f"{status} {group}/{figure}/{corner} largest model - flat {largest[0]:+.4f} ns "
                                 f"at {largest[1]}, most optimistic {max(0.0, optimistic[0]):.4f} ns at {optimistic[1]}, "
                                 f"over {len(members)} ports (optimism allowed {args.tolerance:.3f})")

    for line in lines:
        print(line)
    failed = sum(1 for line in lines if line.startswith("FAIL"))
    summary = f"{len(lines) - failed} passed, {failed} failed"
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines + [summary, ""] + rows) + "\n")
    print(summary)
    sys.exit(1 if failed or not lines else 0)


def name_is_output(name):
    return re.match(r"trk_ready|out_(data|valid|sof|eof)|byp_out|flag_", name) is not None


if __name__ == "__main__":
    main()
