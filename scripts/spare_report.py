#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_def, read_settings, tcl_words

BUCKET = 100.0                         # um, grid of the nearest-spare search
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna)|tap", re.I)
ORIENT_TURNED = ("E", "W", "FE", "FW")


# INPUTS
def read_components(path):
    """Placed components of a DEF as (name, master, x, y, orient), in microns."""
    components = []
    units = None
    inside = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                continue
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            found = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                             statement, re.S)
            if found:
                name, master, x, y, orient = found.groups()
                components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
            statement = ""
    if units is None or not inside:
        raise ValueError(f"{path} has no units or no COMPONENTS section")
    return components


def read_cell_sizes(path):
    sizes = {}
    text = open(path).read()
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
        sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def spare_plan(settings):
    """Masters a cluster holds, with their counts, ties included."""
    words = tcl_words(settings["spare_cells"]) + tcl_words(settings["spare_ties"])
    return dict(zip(words[0::2], map(int, words[1::2])))


# GEOMETRY
def center(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ORIENT_TURNED:
        width, height = height, width
    return x + width / 2, y + height / 2


# A clock gate's enables on a cluster's tie-high net pass the clock: that is a fix's logic one.
# Any other spare input there (the inputs of spare_high_pins, or the input that the ECO stage puts
# there to keep the tie-high cell loaded) is idle, as on a tie-low net.
ENABLE_PINS = {"GATE", "SCE"}


def used_spares(nets, prefix):
    """Spares that a fix has taken: a pin other than a clock input on a net that is neither a
    cluster's tie-low net nor its spare clock, nor its tie-high net but for a clock gate's enable."""
    idle = re.compile(rf"{re.escape(prefix)}\d+_(tie\d+|clock)$")
    high = re.compile(rf"{re.escape(prefix)}\d+_tiehi$")
    used = set()
    for net, terms in nets.items():
        if idle.match(net.replace("\\", "")):
            continue
        tie_high = bool(high.match(net.replace("\\", "")))
        for instance, pin in terms:
            name = instance.replace("\\", "")
            if name.startswith(prefix) and pin != "CLK" and not (tie_high and pin not in ENABLE_PINS):
                used.add(name)
    # A flop behind a clock gate that a fix has enabled would load with that enable.
    for net, terms in nets.items():
        names = [(instance.replace("\\", ""), pin) for instance, pin in terms]
        if any(pin == "GCLK" and name in used for name, pin in names):
            used.update(name for name, pin in names if pin == "CLK" and name.startswith(prefix))
    return used


def split_cells(components, sizes, prefix, used=()):
    """Free spares by master, and the logic cells they serve (no spare, fill, tap, diode or macro)."""
    spares, cells = defaultdict(list), []
    for component in components:
        name, master = component[:2]
        if master not in sizes:
            continue
        if name.startswith(prefix):
            if name not in used:
                spares[master].append((name, *center(component, sizes)))
        elif not NOT_LOGIC.search(master):
            cells.append((name, *center(component, sizes)))
    return spares, cells


def farthest(cells, points):
    """Largest Manhattan distance from a cell to its nearest point, with that cell."""
    if not points or not cells:
        return None, None
    grid = defaultdict(list)
    for _, x, y in points:
        grid[(int(x // BUCKET), int(y // BUCKET))].append((x, y))
    worst, worst_cell = -1.0, None
    for name, x, y in cells:
        column, row = int(x // BUCKET), int(y // BUCKET)
        best = float("inf")
        ring = 0
        while True:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for px, py in grid.get((i, j), ()):
                        distance = abs(px - x) + abs(py - y)
                        if distance < best:
                            best = distance
            if best <= ring * BUCKET or ring > 1000:
                break
            ring += 1
        if best > worst:
            worst, worst_cell = best, name
    return worst, worst_cell


def spare_reach(components, sizes, settings, used=()):
    """Per master of the plan: free spare count and (largest distance, cell that sets it)."""
    spares, cells = split_cells(components, sizes, settings["spare_prefix"], used)
    reach = {}
    for master in spare_plan(settings):
        reach[master] = (len(spares.get(master, [])), *farthest(cells, spares.get(master, [])))
    return reach, spares, cells


# CLOCKS
# A flop's clock is traced from its clock pin through buffers, inverters and clock gates to a port.
THROUGH = {"sg13g2_buf_": "A", "sg13g2_dlygate": "A", "sg13g2_inv_": "A"}
OUTPUTS = {"X", "Y", "GCLK", "Q", "Q_N", "L_HI", "L_LO"}


class Tracer:
    def __init__(self, design):
        self.components = design["components"]
        self.pin_net, self.driver = {}, {}
        for net, terms in design["nets"].items():
            for instance, pin in terms:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    # A port drives its net unless a cell does (an output port).
                    self.driver.setdefault(net, ("PIN", pin))
                elif pin in OUTPUTS:
                    self.driver[net] = (instance, pin)
        self.cache = {}

    def port(self, net, through_gates=True, inverters=True):
        """Port that drives a net through the cells named, or None."""
        key = (net, through_gates, inverters)
        if key in self.cache:
            return self.cache[key]
        start, found = net, None
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                break
            instance, pin = source
            if instance == "PIN":
                found = pin.replace("\\", "")
                break
            master = self.components.get(instance, {}).get("master", "")
            step = next((input_pin for prefix, input_pin in THROUGH.items() if master.startswith(prefix)), None)
            if step == "A" and master.startswith("sg13g2_inv_") and not inverters:
                step = None
            if step is None and through_gates and "gcp_" in master:
                step = "CLK"
            if step is None:
                break
            net = self.pin_net.get((instance, step))
        self.cache[(start, through_gates, inverters)] = found
        return found

    def clock(self, instance):
        net = self.pin_net.get((instance, "CLK"))
        return self.port(net) if net else None


def cluster_of(name, prefix):
    found = re.match(rf"{re.escape(prefix)}(\d+)_", name)
    return int(found.group(1)) if found else None


def cluster_depth(registers, flops, prefix, depth, bound):
    """For registers and the free spare flops of their clock: the largest distance from a register
    to its depth-th nearest cluster with such a flop (a cluster counts once, at its nearest flop),
    with the register that sets it, and the fewest clusters that lie within the bound of one
    register, with that register."""
    places = defaultdict(list)
    for name, x, y in flops:
        places[cluster_of(name, prefix)].append((x, y))
    if not registers:
        return None, None, 0, None
    worst, worst_cell, fewest, fewest_cell = None, None, None, None
    for name, x, y in registers:
        distances = sorted(min(abs(px - x) + abs(py - y) for px, py in points) for points in places.values())
        if len(distances) >= depth and (worst is None or distances[depth - 1] > worst):
            worst, worst_cell = distances[depth - 1], name
        within = sum(1 for distance in distances if distance <= bound)
        if fewest is None or within < fewest:
            fewest, fewest_cell = within, name
    return worst, worst_cell, fewest, fewest_cell


def clock_reach(design, sizes, settings, used, lanes):
    """For core_clk and each lane clock: free spare flops on it, the farthest register from one
    (all its registers; for a lane also its capture flops, those whose D takes a lane pin, and its
    other registers apart), and each register's second nearest cluster with such a flop."""
    prefix = settings["spare_prefix"]
    flop = settings["spare_flop"]
    bound = float(settings["spare_bound"])
    pattern = re.compile(settings["scan_flop_pattern"].replace("*", ".*"))
    tracer = Tracer(design)
    spares, registers, capture, rest = (defaultdict(list) for _ in range(4))
    for instance, component in design["components"].items():
        if component["x"] is None or component["master"] not in sizes:
            continue
        name = instance.replace("\\", "")
        point = (name, *center((name, component["master"], component["x"], component["y"], component["orient"]), sizes))
        if name.startswith(prefix):
            if component["master"] == flop and name not in used:
                spares[tracer.clock(instance)].append(point)
        elif pattern.fullmatch(component["master"]):
            clock = tracer.clock(instance)
            registers[clock].append(point)
            d_net = tracer.pin_net.get((instance, "D"))
            source = tracer.port(d_net, through_gates=False, inverters=False) if d_net else None
            if source and re.fullmatch(r"rx_(data\d+\[\d+\]|frame\d+)", source):
                capture[clock].append(point)
            else:
                rest[clock].append(point)
    clocks = ["core_clk"] + [f"rx_clk{lane}" for lane in lanes]
    result = {}
    for clock in clocks:
        flops = spares.get(clock, [])
        result[clock] = {
            "flops": flops,
            "clusters": sorted({cluster_of(name, prefix) for name, *_ in flops}),
            "registers": len(registers.get(clock, [])),
            "capture_count": len(capture.get(clock, [])),
            "all": farthest(registers.get(clock, []), flops),
            "capture": farthest(capture.get(clock, []), flops),
            "rest": farthest(rest.get(clock, []), flops),
            "second": cluster_depth(registers.get(clock, []), flops, prefix, 2, bound),
        }
    return result


# UNITS
def cluster_units(components, sizes, settings, spares):
    """Unit of each cluster (most registers within spare_unit_reach of its middle, else the nearest
    register's) and its cell count."""
    prefix = settings["spare_prefix"]
    pattern = re.compile(settings["scan_flop_pattern"].replace("*", ".*"))
    registers = [(name.split(".")[0], *center(c, sizes)) for c in components for name in [c[0]]
                 if pattern.fullmatch(c[1]) and not name.startswith(prefix)]
    reach = float(settings["spare_unit_reach"])
    members = defaultdict(list)
    for master_spares in spares.values():
        for name, x, y in master_spares:
            found = re.match(rf"{re.escape(prefix)}(\d+)_", name)
            if found:
                members[int(found.group(1))].append((x, y))
    units, sizes_of = {}, {}
    for cluster, points in sorted(members.items()):
        sizes_of[cluster] = len(points)
        mx = sum(x for x, _ in points) / len(points)
        my = sum(y for _, y in points) / len(points)
        near = Counter(unit for unit, x, y in registers if abs(x - mx) + abs(y - my) <= reach)
        if near:
            units[cluster] = sorted(near.items(), key=lambda item: (-item[1], item[0]))[0][0]
        elif registers:
            units[cluster] = min(registers, key=lambda r: abs(r[1] - mx) + abs(r[2] - my))[0]
        else:
            units[cluster] = "none"
    return units, sizes_of


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Spare cells of a placed or routed DEF: kinds, units, area, reach.")
    parser.add_argument("--def", dest="def_path", default="build/final/roi_engine.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--report", default=None, help="file for the report (default: standard output only)")
    args = parser.parse_args()

    lines, failures = [], []
    try:
        settings = read_settings(args.settings)
        sizes = read_cell_sizes(args.lef)
        components = read_components(args.def_path)
        design = read_def(args.def_path)
        used = used_spares(design["nets"], settings["spare_prefix"])
        lanes = tcl_words(settings["spare_lane_clocks"])
        depth = int(settings["spare_flop_depth"])
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL  inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    plan = spare_plan(settings)
    reach, spares, cells = spare_reach(components, sizes, settings, used)
    units, cluster_cells = cluster_units(components, sizes, settings, spares)
    spare_count = sum(len(items) for items in spares.values())

    def area(master):
        return sizes[master][0] * sizes[master][1]

    logic_area = sum(area(c[1]) for c in components if c[1] in sizes and not NOT_LOGIC.search(c[1])
                     and not c[0].startswith(settings["spare_prefix"]))
    spare_area = sum(area(master) * len(items) for master, items in spares.items())
    lines.append(f"spares of {args.def_path}")
    lines.append(f"clusters {len(units)}, free spare and tie cells {spare_count}, {spare_area:.1f} um2")
    masters = {name: master for name, master, *_ in components}
    used_kinds = Counter(masters[name] for name in used if name in masters)
    lines.append(f"spares taken by fixes {len(used)}" +
                 (": " + ", ".join(f"{master} {count}" for master, count in sorted(used_kinds.items())) if used else ""))
    lines.append(f"logic cells {len(cells)} (fill, taps, antenna diodes and macros aside), {logic_area:.1f} um2")
    if cells:
        lines.append(f"spares {100.0 * spare_count / (spare_count + len(cells)):.2f}% of the placed cells, "
                     f"{100.0 * spare_area / (spare_area + logic_area):.2f}% of their area")
    lines.append("")
    lines.append(f"{'kind':24s} {'count':>6s} {'area_um2':>10s} {'farthest_um':>12s}  cell")
    for master in plan:
        count, distance, cell = reach[master]
        lines.append(f"{master:24s} {count:6d} {area(master) * count:10.1f} "
                     f"{distance if distance is not None else float('nan'):12.1f}  {cell or '-'}")
        if not count:
            failures.append(f"kind {master}: no spare in the layout")
    others = sorted(set(spares) - set(plan))
    for master in others:
        lines.append(f"{master:24s} {len(spares[master]):6d} {area(master) * len(spares[master]):10.1f}  not in the plan")
    lines.append("")

    # Spare flops by clock. A fix's register needs a free spare flop on its own clock within the
    # spare bound: every core_clk register, and every register of each lane clock of
    # spare_lane_clocks, from the capture flops to the FIFO write logic. A fix on core_clk enables
    # its cluster's gate and takes both of the cluster's flops, so on a layout that no fix has
    # touched every core_clk register also lies within the bound of spare_flop_depth clusters with
    # free flops on core_clk, and the bound still holds after one such fix. second_um is the
    # farthest register from its second nearest cluster with a free flop on its clock, and depth
    # the fewest such clusters within the bound of one register: the number of fixes, each taking
    # one cluster's flops next to that register, after which the bound no longer holds.
    bound = float(settings["spare_bound"])
    lines.append(f"{'clock':9s} {'spare_flops':>11s} {'clusters':>8s} {'registers':>9s} {'farthest_um':>11s} "
                 f"{'capture':>7s} {'capture_um':>10s} {'rest_um':>8s} {'second_um':>9s} {'depth':>5s}")
    notes = []

    def figure(value):
        return value if value is not None else float("nan")

    for clock, reach in clock_reach(design, sizes, settings, used, lanes).items():
        flops, count, capture_count = reach["flops"], reach["registers"], reach["capture_count"]
        far, far_cell = reach["all"]
        cap, cap_cell = reach["capture"]
        rest, rest_cell = reach["rest"]
        second, second_cell, fewest, fewest_cell = reach["second"]
        lines.append(f"{clock:9s} {len(flops):11d} {len(reach['clusters']):8d} {count:9d} {figure(far):11.1f} "
                     f"{capture_count:7d} {figure(cap):10.1f} {figure(rest):8.1f} {figure(second):9.1f} {fewest:5d}")
        notes.append(f"{clock}: farthest {far_cell or '-'}" +
                     (f"; capture {cap_cell}; rest {rest_cell}" if clock != "core_clk" else "") +
                     f"; second {second_cell or '-'}; fewest clusters {fewest_cell or '-'}")
        if clock != "core_clk":
            notes.append(f"{clock}: clusters " + ", ".join(f"c{c}" for c in reach["clusters"]))
        if not flops:
            failures.append(f"{clock}: no free spare flop on it")
            continue
        if not count:
            failures.append(f"{clock}: no register traced to it")
            continue
        if far > bound:
            failures.append(f"{clock}: register {far_cell} {far:.1f} um from a spare flop on its clock, bound {bound:.0f}")
        if clock == "core_clk":
            if used:
                notes.append(f"core_clk: fixes have taken spares, so depth {depth} is a figure here, not a check")
            elif fewest < depth:
                failures.append(f"core_clk: register {fewest_cell} within the bound of {fewest} "
                                f"cluster{'' if fewest == 1 else 's'} with free spare flops on its clock, "
                                f"{depth} needed")
        elif capture_count != 18:
            failures.append(f"{clock}: {capture_count} capture flops traced, 18 expected")
    lines.extend(notes)
    lines.append("")
    lines.append(f"{'unit':20s} {'clusters':>8s} {'cells':>6s}")
    unit_cells = Counter()
    for cluster, unit in units.items():
        unit_cells[unit] += cluster_cells[cluster]
    for unit, count in sorted(Counter(units.values()).items()):
        lines.append(f"{unit:20s} {count:8d} {unit_cells[unit]:6d}")
    lines.append("")
    if not spare_count:
        failures.insert(0, f"spares: no cell named {settings['spare_prefix']}* in the layout")
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    passed = 0 if failures else 1
    lines.append(f"{passed} passed, {len(failures)} failed")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
