#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

FILL = re.compile(r"sg13g2_(fill|decap)_")
NEIGHBOUR_SHARE = 0.05


def read_def(path):
    """Cells (master, place, orientation) and the routing of every net, as text."""
    cells = {}
    routes = {}
    section = None
    net = None
    parts = []
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", line)
                if match:
                    place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match[3])
                    cells[match[1]] = (match[2], place.group(2, 3, 4) if place else None)
            elif section == "nets":
                if net is None:
                    match = re.match(r"\s*-\s+(\S+)", line)
                    if match:
                        net = match[1]
                        parts = [line]
                else:
                    parts.append(line)
                if net is not None and line.rstrip().endswith(";"):
                    text = " ".join("".join(parts).split())
                    index = text.find("+ ROUTED")
                    routes[net] = text[index:] if index >= 0 else ""
                    net = None
    return cells, routes


def timing(folder, mode):
    path = Path(folder) / f"{mode}.rpt"
    if not path.is_file():
        raise SystemExit(f"no timing report {path}")
    rows = {}
    for line in path.read_text().splitlines()[2:4]:
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit(f"unexpected line in {path}: {line}")
        rows[fields[0]] = [float(value) for value in fields[1:]]
    if set(rows) != {"slow", "fast"}:
        raise SystemExit(f"{path} lacks a corner")
    return rows


def write_include(path, preroute, except_lists):
    """Exceptions and goals of the ECO's sign-off, from the figures before routing."""
    figures = {}
    for line in preroute.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = int(fields[1])
    for key in ("cells_added", "cells_moved", "nets_touched", "nets_removed"):
        if key not in figures:
            raise SystemExit(f"{preroute} lacks {key}")
    names = [line.split(" ", 1)[1] for each in except_lists for line in each.read_text().splitlines() if line.strip()]
    sources = " and ".join(str(each) for each in [preroute] + except_lists)
    lines = [f"# Written by scripts/eco_report.py from {sources}; do not edit.", ""]
    lines.append("[frozen]")
    lines.append("except = [")
    lines.extend(f"  {json.dumps(name)}," for name in names)
    lines.append("]")
    lines.append('reason = "cells of the old logic that the functional patch removed, the new scan flops, and the new '
                 'leaf and graft buffers that clock them, hung where their flops arrive within the release tree\'s '
                 'insertion range"')
    # Sign-off counts a net that the patch removed as rerouted too. The router may also have to
    # move held release wiring where a new net joins a release pin that such wiring encloses, so
    # the goal allows a share of neighbours on top of the netlist difference.
    difference = figures["nets_touched"] + figures["nets_removed"]
    rerouted = difference + int(NEIGHBOUR_SHARE * difference)
    for figure, value in (("cells_added", figures["cells_added"]), ("cells_moved", figures["cells_moved"]),
                          ("nets_rerouted", rerouted)):
        lines.extend(["", "[[goal]]", f'figure = "{figure}"', f"max = {value}"])
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, type=Path, help="DEF of the release")
    parser.add_argument("--final", required=True, type=Path, help="DEF after the ECO")
    parser.add_argument("--difference", required=True, type=Path)
    parser.add_argument("--preroute", required=True, type=Path)
    parser.add_argument("--stage-report", required=True, type=Path)
    parser.add_argument("--eco-nets", required=True, type=Path, help="nets that the ECO stage rerouted on purpose")
    parser.add_argument("--released", required=True, type=Path, help="held release nets that the ECO stage released")
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--before", required=True, type=Path)
    parser.add_argument("--after", required=True, type=Path)
    parser.add_argument("--except-list", type=Path, action="append", default=[],
                        help="cells that the patch removed or added to the clock tree, one file each time given")
    parser.add_argument("--signoff-include", type=Path, help="sign-off file to write with exceptions and goals")
    args = parser.parse_args()

    start_cells, start_routes = read_def(args.start)
    final_cells, final_routes = read_def(args.final)
    start_cells = {name: cell for name, cell in start_cells.items() if not FILL.match(cell[0])}
    final_cells = {name: cell for name, cell in final_cells.items() if not FILL.match(cell[0])}
    added = [name for name in final_cells if name not in start_cells]
    removed = [name for name in start_cells if name not in final_cells]
    kept = [name for name in start_cells if name in final_cells]
    resized = [name for name in kept if start_cells[name][0] != final_cells[name][0]]
    moved = [name for name in kept if start_cells[name][1] != final_cells[name][1]]

    eco_nets = set(args.eco_nets.read_text().split())
    rerouted = [net for net in final_routes if net in start_routes and final_routes[net] != start_routes[net]]
    new_nets = [net for net in final_routes if net not in start_routes]
    gone = [net for net in start_routes if net not in final_routes]
    released = args.released.read_text().split()
    neighbours = [net for net in rerouted if net not in eco_nets or net in released]
    unrouted = [net for net in new_nets if not final_routes[net]]

    log = args.log.read_text(errors="replace")
    violations = re.findall(r"Number of violations = (\d+)", log)
    if not violations:
        raise SystemExit(f"{args.log} has no router violation count")
    placement_errors = len(re.findall(r"\[ERROR DPL", log))

    lines = ["ECO 1 on the routed database of release 1.0", ""]
    lines.append("Patch")
    lines.extend("  " + line for line in args.difference.read_text().splitlines()[6:30] if line.strip()
                 and not line.startswith("Changed"))
    lines.append("")
    lines.append("Before routing (ECO stage)")
    lines.extend("  " + line for line in args.preroute.read_text().splitlines()[1:])
    lines.append("")
    lines.append(f"Final layout against the release, from {args.start} and {args.final}, fill aside")
    for key, value in (("cells_added", len(added)), ("cells_removed", len(removed)), ("cells_resized", len(resized)),
                       ("cells_moved", len(moved)), ("nets_touched", len(eco_nets)), ("nets_new", len(new_nets)),
                       ("nets_rerouted", len(rerouted) + len(new_nets) + len(gone)),
                       ("  existing nets rerouted", len(rerouted)),
                       ("    of them not touched by the ECO", len(neighbours)),
                       ("    of them released from held wiring", len(released)),
                       ("  nets removed", len(gone)),
                       ("new nets without wires", len(unrouted))):
        lines.append(f"  {key:34s} {value:7d}")
    lines.append("")
    lines.append("Timing on extracted wires, ns (before: release database, after: ECO database)")
    lines.append(f"  {'mode':6s} {'corner':6s} {'setup_wns':>18s} {'setup_tns':>18s} {'hold_wns':>18s} {'hold_tns':>18s}")
    for mode in ("func", "shift"):
        before = timing(args.before, mode)
        after = timing(args.after, mode)
        for corner in ("slow", "fast"):
            cells = [f"{old:8.3f} -> {new:7.3f}" for old, new in zip(before[corner], after[corner])]
            lines.append(f"  {mode:6s} {corner:6s} " + " ".join(f"{cell:>18s}" for cell in cells))
    lines.append("")
    lines.append(f"  router violations after the last detailed route: {violations[-1]}")
    lines.append(f"  placement errors in the stage log: {placement_errors}")
    lines.append("")
    if released:
        lines.append("Release nets released from held wiring")
        lines.extend("  " + " ".join(released[index:index + 6]) for index in range(0, len(released), 6))
        lines.append("")
    lines.append("Stage notes")
    lines.extend("  " + line for line in args.stage_report.read_text().splitlines() if line.strip())
    print("\n".join(lines))
    if args.signoff_include:
        write_include(args.signoff_include, args.preroute, args.except_list)
    if unrouted or placement_errors or int(violations[-1]):
        sys.exit(1)


if __name__ == "__main__":
    main()
