#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
GRID_TOLERANCE = 0.0005                # um, half a database unit
CORE_CLOCK_TOLERANCE = 0.05
EDGES = ("south", "west", "north", "east")
PIN_EDGES = [
    (r"rx_(clk|data|frame)\d", "south"),
    (r"trk_", "west"),
    (r"byp_in", "west"),
    (r"out_", "east"),
    (r"byp_out", "east"),
    (r"core_clk$|rst$|flag_|scan_", "north"),
]


# SETTINGS
def tcl_words(text):
    """Splits a Tcl list into words, keeping braced groups whole."""
    words, depth, word, index = [], 0, "", 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            word += text[index:index + 2]
            index += 2
            continue
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
        index += 1
    if word:
        words.append(word)
    return words


def read_settings(path):
    """Reads the plain 'set NAME VALUE' lines; values built by commands are left out."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) +", text, re.M):
        name, start = match.group(1), match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            settings[name] = text[start + 1:end - 1]
        elif text[start] not in "[$":
            settings[name] = re.match(r"[^\s;]+", text[start:]).group(0)
    return settings


def read_goal(path, figure):
    """The [[goal]] of a figure in a limits file, as its min and max (None where not given)."""
    with open(path, "rb") as file:
        goals = tomllib.load(file).get("goal", [])
    for goal in goals:
        if goal.get("figure") == figure:
            return goal.get("min"), goal.get("max")
    return None


# LEF
def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            ys = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.findall(r"RECT ([\d.\s-]+);", pin.group(2)):
                    x1, y1, x2, y2 = map(float, rect.split())
                    ys += [y1, y2]
            if ys:
                pins[name] = (min(ys), max(ys))
    return sizes, pins


# DEF
def read_def_cells(path):
    """Units, die and components of a DEF, read line by line up to the end of its components,
    so that a routed DEF's wires are never read."""
    design = {"components": {}}
    components, statement, inside = design["components"], "", False
    with open(path) as file:
        for line in file:
            if not inside:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    design["units"] = float(found.group(1))
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    design["die"] = [int(value) / design["units"] for value in found.groups()]
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            found = re.match(r"\s*- (\S+) (\S+)", statement)
            statement = ""
            if found:
                components[found.group(1)] = found.group(2)
    if "die" not in design or not inside:
        raise ValueError(f"no die area or no components in {path}")
    return design


def statements(section):
    return [part.strip() for part in re.split(r";\s*\n", section) if part.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    units = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / units for value in die.groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    components = {}
    for item in statements(section("COMPONENTS")):
        found = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(section("PINS")):
        found = re.match(r"- (\S+) \+ NET (\S+)", item)
        if not found:
            continue
        name, net = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        pins[name] = {
            "net": net,
            "layers": set(re.findall(r"\+ LAYER (\S+)", item)),
            "special": "+ SPECIAL" in item,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }
    design["pins"] = pins

    nets, wire_layers = {}, defaultdict(set)
    for item in statements(section("NETS")):
        found = re.match(r"- (\S+)(.*)", item, re.S)
        if not found:
            continue
        name, rest = found.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+)", rest):
            wire_layers[name].add(layer)
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (\S+)", section("SPECIALNETS")))
    return design


# CHECKS
class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, name, detail):
        """A reported figure, which is no item and never fails."""
        print(f"NOTE  {name}: {detail}")


def placed_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_edge(pin, die):
    distances = {
        "west": abs(pin["x"] - die[0]),
        "east": abs(die[2] - pin["x"]),
        "south": abs(pin["y"] - die[1]),
        "north": abs(die[3] - pin["y"]),
    }
    return min(distances, key=distances.get)


def stack_macros(components, stack):
    name, master, pattern, index_pattern, indices = stack[:5]
    glob = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))
    found = {}
    for instance, component in components.items():
        if component["master"] != master or not glob.fullmatch(instance):
            continue
        index = re.search(index_pattern, instance)
        if index and index.group(1) in indices:
            found[index.group(1)] = instance
    return found


def core_box(settings, die):
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    return (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)


def size(box):
    return box[2] - box[0], box[3] - box[1]


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def report_utilization(checks, settings, sizes, floorplan_path, routed_path, placed_die):
    """Starting utilization of the floorplan DEF and, when given, that of a routed DEF: figures
    that are reported, not held to a target. Only a DEF that cannot be read fails."""
    macros = set(tcl_words(settings["sram_masters"]))
    fill = set(tcl_words(settings.get("fill_cells", "")))
    for stage, path in (("starting", floorplan_path), ("routed", routed_path)):
        if path is None:
            continue
        name = f"{stage} utilization"
        try:
            layout = read_def_cells(path)
        except (OSError, ValueError, KeyError) as error:
            checks.item(False, name, f"cannot read {path}: {error}")
            continue
        masters = list(layout["components"].values())
        missing = sorted({master for master in masters if master not in sizes})
        if missing:
            checks.item(False, name, f"no LEF size for {', '.join(missing[:5])} in {path}")
            continue
        if any(abs(a - b) > GRID_TOLERANCE for a, b in zip(layout["die"], placed_die)):
            checks.item(False, name, "{} has a die of {:.2f} x {:.2f} um, the placed DEF one of {:.2f} x {:.2f} um"
                        .format(path, *size(layout["die"]), *size(placed_die)))
            continue
        core = box_area(core_box(settings, layout["die"]))

        def area(selected):
            return sum(sizes[master][0] * sizes[master][1] for master in selected)

        macro_area = area(master for master in masters if master in macros)
        if stage == "starting":
            cell_area = area(master for master in masters if master not in macros)
            checks.note(name, f"{100.0 * (cell_area + macro_area) / core:.2f}% of the core: "
                        f"{cell_area:,.0f} um2 of cells at synthesis and {macro_area:,.0f} um2 of macros "
                        f"over {core:,.0f} um2 ({path})")
        else:
            cells = [master for master in masters if master not in macros and master not in fill]
            cell_area = area(cells)
            filled = sum(1 for master in masters if master in fill)
            checks.note(name, f"{100.0 * (cell_area + macro_area) / core:.2f}% of the core for standard "
                        f"cells and macros, {100.0 * cell_area / (core - macro_area):.2f}% of the free core "
                        f"for standard cells: {len(cells):,} cells of {cell_area:,.0f} um2 ({filled:,} fill "
                        f"cells aside), {macro_area:,.0f} um2 of macros, core {core:,.0f} um2, free core "
                        f"{core - macro_area:,.0f} um2 ({path})")


def check_die(checks, settings, design, limits_path):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height

    # Die area within the goal of the level's limits file.
    try:
        goal = read_goal(limits_path, "die_area_um2")
    except (OSError, tomllib.TOMLDecodeError) as error:
        goal, problem = None, f"cannot read {limits_path}: {error}"
    else:
        problem = f"no goal die_area_um2 in {limits_path}"
    if goal is None or goal == (None, None):
        checks.item(False, "die area", f"{width:.2f} x {height:.2f} um, {area:,.0f} um2; {problem}")
    else:
        low, high = goal
        ok = (low is None or area >= low) and (high is None or area <= high)
        bounds = " and ".join(part for part in (f"at least {low:,.0f} um2" if low is not None else "",
                                                  f"at most {high:,.0f} um2" if high is not None else "") if part)
        checks.item(ok, "die area", f"{width:.2f} x {height:.2f} um, {area:,.0f} um2 against the goal of "
                    f"{bounds} ({limits_path})")

    # A 2:1 outline on the placement grid: whole sites and rows inside the core margins, the
    # width within one site of twice the height, the long edge south.
    core = core_box(settings, die)
    site, row = float(settings["site_width"]), float(settings["row_height"])
    sites, rows = (core[2] - core[0]) / site, (core[3] - core[1]) / row
    whole_sites = abs(sites - round(sites)) * site <= GRID_TOLERANCE
    whole_rows = abs(rows - round(rows)) * row <= GRID_TOLERANCE
    aspect = float(settings["die_aspect"])
    off = width - aspect * height
    ok = whole_sites and whole_rows and abs(off) <= site + GRID_TOLERANCE and width > height
    checks.item(ok, "die outline",
                f"core {sites:.2f} sites by {rows:.2f} rows inside margins of {float(settings['core_margin_x']):.2f} "
                f"and {float(settings['core_margin_y']):.2f} um, width {off:+.2f} um from {aspect:g}:1 "
                f"(within one site, {site:.2f} um), long edge {'south' if width > height else 'west'}")


def check_macros(checks, settings, design, sizes, macro_pins):
    components = design["components"]
    die = design["die"]
    core = (die[0] + float(settings["core_margin_x"]), die[1] + float(settings["core_margin_y"]),
            die[2] - float(settings["core_margin_x"]), die[3] - float(settings["core_margin_y"]))
    site = float(settings["site_width"])
    halo = float(settings["macro_halo"])
    stacks = [tcl_words(stack) for stack in tcl_words(settings["macro_stacks"])]
    tops = {}
    placed = []
    for stack in stacks:
        name, master, pattern, index_pattern, indices, corner, channel = stack[:7]
        indices = tcl_words(indices)
        found = stack_macros(components, [name, master, pattern, index_pattern, indices])
        if len(found) != len(indices):
            checks.item(False, f"macros {name}", f"found {sorted(found)} of indices {indices}")
            continue
        lower, upper = components[found[indices[0]]], components[found[indices[1]]]
        lower_box, upper_box = placed_box(lower, sizes), placed_box(upper, sizes)
        placed += [(found[indices[0]], lower_box), (found[indices[1]], upper_box)]
        fixed = lower["status"] == "FIXED" and upper["status"] == "FIXED"
        checks.item(fixed, f"macros {name} fixed", f"{lower['status']}, {upper['status']}")

        # Pins face the channel: the flipped lower macro has them on top, the upright one below.
        pin_low, pin_high = macro_pins[master]
        height = sizes[master][1]
        south_pins = pin_high < height / 2
        lower_faces = (lower["orient"] == "FS") if south_pins else (lower["orient"] == "N")
        upper_faces = (upper["orient"] == "N") if south_pins else (upper["orient"] == "FS")
        checks.item(lower_faces and upper_faces, f"macros {name} orientation",
                    f"lower {lower['orient']}, upper {upper['orient']}, pins facing the channel")
        gap = upper_box[1] - lower_box[3]
        aligned = abs(upper_box[0] - lower_box[0]) < 1e-3
        checks.item(gap >= float(channel) - 1e-3 and aligned, f"macros {name} channel",
                    f"{gap:.2f} um between pin edges (at least {float(channel):.1f}), columns aligned {aligned}")

        west = abs(lower_box[0] - core[0]) < 1e-3
        east = 0 <= core[2] - lower_box[2] < site
        south = abs(lower_box[1] - core[1]) < 1e-3
        if corner == "south_west":
            ok, where = west and south, "south-west corner of the core"
        elif corner == "south_east":
            ok, where = east and south, "south-east corner of the core"
        elif corner == "above_fifo_west":
            below = tops.get("fifo_west")
            corridor = lower_box[0] - core[0] - float(settings["west_corridor"])
            ok = -1e-3 <= corridor < site and below is not None and lower_box[1] >= below + float(settings["back_gap"]) - 1e-3
            where = "west edge behind its corridor, above the west FIFO stack"
        elif corner == "north_east":
            corridor = core[2] - lower_box[2] - float(settings["east_corridor"])
            ok = 0 <= corridor < site and upper_box[3] <= core[3] - float(settings["north_band"]) + 1e-3
            where = "east edge behind its corridor, below the north band"
        else:
            ok, where = False, f"unknown place {corner}"
        checks.item(ok, f"macros {name} place", f"({lower_box[0]:.2f}, {lower_box[1]:.2f}) "
                    f"to ({upper_box[2]:.2f}, {upper_box[3]:.2f}), {where}")
        tops[name] = upper_box[3]

    clashes = [f"{a} and {b}" for i, (a, box_a) in enumerate(placed) for b, box_b in placed[i + 1:]
               if overlaps(box_a, box_b)]
    outside = [name for name, box in placed
               if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    checks.item(not clashes and not outside, "macros overlap and core",
                f"{len(placed)} macros, overlapping {clashes or 'none'}, outside the core {outside or 'none'}")

    # KEEP-OUTS
    halos = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for name, box in placed]
    blocks = set(tcl_words(settings["sram_masters"]))
    intruders = []
    for instance, component in components.items():
        if component["x"] is None or component["master"] not in sizes or component["master"] in blocks:
            continue
        box = placed_box(component, sizes)
        for name, keep_out in halos:
            if overlaps(box, keep_out):
                intruders.append(f"{instance} in {name}")
    checks.item(not intruders, "macro keep-outs",
                f"{len(intruders)} standard cells inside a {halo:.1f} um halo" +
                (f", such as {intruders[0]}" if intruders else ""))
    return placed


def check_pins(checks, settings, design, placed):
    die = design["die"]
    wrong, unplaced, layers = [], [], []
    vertical, horizontal = settings["pin_layer_vertical"], settings["pin_layer_horizontal"]
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        edge = pin_edge(pin, die)
        expected = next((side for pattern, side in PIN_EDGES if re.match(pattern, name)), None)
        if expected != edge:
            wrong.append(f"{name} on {edge}, expected {expected}")
        layer = vertical if edge in ("north", "south") else horizontal
        if pin["layers"] != {layer}:
            layers.append(f"{name} on {sorted(pin['layers'])}")
    checks.item(not wrong and not unplaced, "pin edges",
                f"{len(design['pins'])} pins, {len(wrong)} on a wrong edge, {len(unplaced)} unplaced" +
                (f", such as {(wrong + unplaced)[0]}" if wrong or unplaced else ""))
    checks.item(not layers, "pin layers",
                f"{vertical} on north and south, {horizontal} on east and west" +
                (f", but {layers[0]}" if layers else ""))

    # Lanes 0 and 1 just east of the west FIFO stack, 2 and 3 just west of the east one.
    fifo = [box for name, box in placed if "u_fifo" in name]
    lanes_ok, detail = True, []
    if len(fifo) == 4:
        west_x = max(box[2] for box in fifo if box[0] < (die[2] / 2))
        east_x = min(box[0] for box in fifo if box[0] > (die[2] / 2))
        for lane in range(4):
            xs = [pin["x"] for name, pin in design["pins"].items() if re.match(rf"rx_(clk|data|frame){lane}\b", name)]
            inside = all(west_x < x < die[2] / 2 for x in xs) if lane < 2 else all(die[2] / 2 < x < east_x for x in xs)
            lanes_ok &= inside and bool(xs)
            detail.append(f"lane {lane} {min(xs) if xs else 0:.0f}-{max(xs) if xs else 0:.0f} um")
    else:
        lanes_ok = False
        detail.append("FIFO macros not found")
    checks.item(lanes_ok, "lane pins beside their FIFO stacks", ", ".join(detail))

    clock = design["pins"].get("core_clk")
    middle = (die[0] + die[2]) / 2
    ok = clock is not None and clock["x"] is not None and abs(clock["x"] - middle) <= CORE_CLOCK_TOLERANCE * (die[2] - die[0])
    checks.item(ok, "core_clk at the middle of the north edge",
                f"x {clock['x']:.2f} um against {middle:.2f}" if clock and clock["x"] is not None else "not placed")


def check_layers(checks, design):
    signal_high = [f"{name} on {layer}" for name, pin in design["pins"].items() if not pin["special"]
                   for layer in pin["layers"] if layer not in SIGNAL_LAYERS]
    wires_high = [f"{name} on {layer}" for name, layers in design["wire_layers"].items()
                  for layer in layers if layer not in SIGNAL_LAYERS]
    checks.item(not signal_high and not wires_high, "signal layers",
                f"signal pins and wires within Metal1 to Metal5" +
                (f", but {(signal_high + wires_high)[0]}" if signal_high or wires_high else ""))
    supply_pins = {name: pin["layers"] for name, pin in design["pins"].items() if pin["special"]}
    supply_ok = bool(supply_pins) and all(layers == {SUPPLY_LAYER} for layers in supply_pins.values())
    above = sorted(layer for layer in design["special_layers"] if layer.startswith("TopMetal") and layer != SUPPLY_LAYER)
    checks.item(supply_ok and not above, "supply layers",
                f"supply pins {', '.join(f'{n} on {sorted(l)}' for n, l in supply_pins.items()) or 'missing'}, "
                f"grid layers above {SUPPLY_LAYER}: {above or 'none'}")


def check_scan(checks, settings, design, chain_path):
    components, nets = design["components"], design["nets"]
    scan_pattern = re.compile(settings["scan_flop_pattern"].replace("*", ".*"))
    plain = re.compile(r"sg13g2_df")
    spare = settings["spare_prefix"]
    flops = {name for name, c in components.items() if scan_pattern.fullmatch(c["master"]) and not name.startswith(spare)}
    left_plain = [name for name, c in components.items() if plain.match(c["master"])]
    checks.item(not left_plain, "plain flops swapped",
                f"{len(flops)} scan flops, {len(left_plain)} plain flops left" +
                (f", such as {left_plain[0]}" if left_plain else ""))

    if not os.path.exists(chain_path):
        checks.item(False, "scan chains", f"no chain list {chain_path}")
        return
    chains = defaultdict(list)
    for line in open(chain_path):
        if line.startswith("#") or not line.strip():
            continue
        chain, order, instance, clock, edge = line.split()
        chains[int(chain)].append((int(order), instance, clock, edge))
    for chain in chains:
        chains[chain].sort()

    count = int(settings["scan_chains"])
    checks.item(sorted(chains) == list(range(count)), "scan chain count",
                f"{len(chains)} chains, expected {count}")

    listed = [entry[1] for chain in chains.values() for entry in chain]
    duplicates = len(listed) - len(set(listed))
    missing = flops - set(listed)
    spliced = {name for name in listed if name.startswith(spare) and name in components
               and scan_pattern.fullmatch(components[name]["master"])}
    flops |= spliced
    strangers = set(listed) - flops
    checks.item(not missing and not duplicates and not strangers, "every flop on a chain",
                f"{len(set(listed))} of {len(flops)} scan flops listed, {duplicates} twice, "
                f"{len(strangers)} that are no scan flops")

    # Connectivity through the buffers that repair added.
    driver, pin_net = {}, {}
    for net, terms in nets.items():
        for instance, pin in terms:
            pin_net[(instance, pin)] = net
            master = components.get(instance, {}).get("master", "")
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("net") == net and re.match(r"scan_in|scan_en|rx_clk|core_clk", pin):
                    driver[net] = ("PIN", pin)
            elif pin in ("X", "Y", "Q", "GCLK") or (pin == "Q_N"):
                driver[net] = (instance, pin)

    # Repair leaves buffers and inverter pairs on the way, and the clock passes clock gates.
    def root(net, through_gates=False):
        inverted = False
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return net, inverted
            instance, pin = source
            master = components.get(instance, {}).get("master", "")
            if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate"):
                net = pin_net.get((instance, "A"))
            elif master.startswith("sg13g2_inv_"):
                inverted = not inverted
                net = pin_net.get((instance, "A"))
            elif through_gates and "gcp_" in master:
                net = pin_net.get((instance, "CLK"))
            else:
                return net, inverted
        return net, inverted

    scan_en = design["pins"].get("scan_en", {}).get("net")
    broken, enables, clocks, ends = [], 0, [], []
    lanes = [int(lane) for lane in tcl_words(settings["lane_chains"])]
    sync_first = re.compile(settings["sync_first_pattern"].replace("*", ".*"))
    for chain, entries in sorted(chains.items()):
        previous = design["pins"].get(f"scan_in\\[{chain}\\]", design["pins"].get(f"scan_in[{chain}]", {})).get("net")
        for order, instance, clock, edge in entries:
            scd = pin_net.get((instance, "SCD"))
            if scd is None or root(scd) != (previous, False):
                broken.append(f"chain {chain} at {order} ({instance})")
            if scan_en is None or root(pin_net.get((instance, "SCE"), "")) != (scan_en, False):
                enables += 1
            clock_net, inverted = root(pin_net.get((instance, "CLK"), ""), True)
            source = driver.get(clock_net, (None, None))
            traced = (source[1] if source[0] == "PIN" else None, "fall" if inverted else "rise")
            if traced != (clock, edge):
                clocks.append(f"{instance} listed {clock} {edge}, traced {traced[0]} {traced[1]}")
            previous = pin_net.get((instance, "Q"))
        out = design["pins"].get(f"scan_out\\[{chain}\\]", design["pins"].get(f"scan_out[{chain}]", {})).get("net")
        if out is None or root(out) != (previous, False):
            broken.append(f"chain {chain} at scan_out")
        if entries and sync_first.fullmatch(entries[-1][1]):
            ends.append(f"chain {chain} ends on {entries[-1][1]}")
    checks.item(not broken, "scan chain connections",
                f"scan_in, SCD to the previous Q and scan_out in the placed netlist" +
                (f", broken at {broken[0]} and {len(broken) - 1} more" if broken else ""))
    checks.item(not enables, "scan enables", f"{enables} scan flops whose SCE is not driven from scan_en")
    checks.item(not clocks, "scan chain clocks", f"listed clocks and edges traced in the netlist" +
                (f", but {clocks[0]} and {len(clocks) - 1} more" if clocks else ""))
    checks.item(not ends, "scan chain ends", "no chain ends on a synchronizer first stage" +
                (f", but {ends[0]}" if ends else ""))

    # Domain rule: chain k < 4 holds rx_clk<k> alone, falling edge first; the others core_clk.
    rule = []
    for chain, entries in sorted(chains.items()):
        wanted = f"rx_clk{chain}" if chain in lanes else "core_clk"
        if any(clock != wanted for _, _, clock, _ in entries):
            rule.append(f"chain {chain} holds other clocks than {wanted}")
        edges = [edge for _, _, _, edge in entries]
        if edges != sorted(edges, key=lambda e: e != "fall"):
            rule.append(f"chain {chain} has a falling-edge flop after a rising-edge one")
    checks.item(not rule, "scan domains", "lane chains 0 to 3 on their own rx_clk, falling edge first, "
                "the rest on core_clk" + (f", but {rule[0]}" if rule else ""))
    core = [len(entries) for chain, entries in chains.items() if chain not in lanes]
    spread = max(core) - min(core) if core else 0
    checks.item(bool(core) and spread <= 2, "scan balance",
                f"core chains hold {min(core) if core else 0} to {max(core) if core else 0} flops")


def check_bypass(checks, settings, design):
    components, die = design["components"], design["die"]
    core = (die[0] + float(settings["core_margin_x"]), die[2] - float(settings["core_margin_x"]),
            die[3] - float(settings["core_margin_y"]))
    band_y0 = core[2] - float(settings["north_band"])
    reach = float(settings["bypass_columns"]) * float(settings["bypass_pitch"]) / 2 + float(settings["clock_gate_reach"])
    for stage, fraction in zip(("stage", "byp_out"), tcl_words(settings["bypass_fractions"])):
        target = core[0] + float(fraction) * (core[1] - core[0])
        pattern = re.compile(rf"u_bypass_pipe\.{stage}\\?\[\d+\\?\].*")
        flops = [c for name, c in components.items() if pattern.fullmatch(name)]
        away = [c for c in flops if c["x"] is None or abs(c["x"] - target) > reach or c["y"] < band_y0]
        checks.item(len(flops) == 96 and not away, f"bypass {stage}",
                    f"{len(flops)} flops, {len(away)} outside the north band or over {reach:.0f} um "
                    f"from x = {target:.1f} um")


def check_clock_gates(checks, settings, design):
    components, nets = design["components"], design["nets"]
    reach = float(settings["clock_gate_reach"])
    loads = defaultdict(list)
    for net, terms in nets.items():
        for instance, pin in terms:
            loads[net].append((instance, pin))
    gclk = {}
    for net, terms in nets.items():
        for instance, pin in terms:
            if pin == "GCLK" and "gcp_" in components.get(instance, {}).get("master", ""):
                gclk[instance] = net

    # Registers behind each gate, through the buffers of its branch.
    far, bare = [], []
    for gate, net in sorted(gclk.items()):
        sinks, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                master = components.get(instance, {}).get("master", "")
                if master.startswith("sg13g2_buf_") and pin == "A":
                    pending.extend(n for n, terms in nets.items() if (instance, "X") in terms)
                elif pin == "CLK":
                    sinks.append(components[instance])
        if not sinks:
            bare.append(gate)
            continue
        box = (min(c["x"] for c in sinks) - reach, min(c["y"] for c in sinks) - reach,
               max(c["x"] for c in sinks) + reach, max(c["y"] for c in sinks) + reach)
        place = components[gate]
        if not (box[0] <= place["x"] <= box[2] and box[1] <= place["y"] <= box[3]):
            far.append(gate)
    checks.item(gclk and not far and not bare, "clock gates by their registers",
                f"{len(gclk)} gates, {len(far)} more than {reach:.0f} um outside the box of their registers, "
                f"{len(bare)} without registers" + (f", such as {(far + bare)[0]}" if far or bare else ""))


def check_spares(checks, settings, design, lef):
    import spare_report

    components = [(name.replace("\\", ""), c["master"], c["x"], c["y"], c["orient"])
                  for name, c in design["components"].items() if c["x"] is not None]
    bound = float(settings["spare_bound"])
    sizes = spare_report.read_cell_sizes(lef)
    used = spare_report.used_spares(design["nets"], settings["spare_prefix"])
    reach, spares, cells = spare_report.spare_reach(components, sizes, settings, used)
    missing = [master for master, (count, _, _) in reach.items() if not count]
    far = [(distance, master, cell) for master, (count, distance, cell) in reach.items()
           if count and distance > bound]
    worst = max((distance, master, cell) for master, (count, distance, cell) in reach.items() if count) \
        if len(missing) < len(reach) else None
    detail = (f"{sum(len(items) for items in spares.values())} free spares ({len(used)} taken), "
              f"{len(missing)} of {len(reach)} kinds missing")
    if worst:
        detail += f", farthest {worst[0]:.1f} um ({worst[2]} to {worst[1]}) against {bound:.0f}"
    if far:
        detail += f", {len(far)} kinds beyond"
    checks.item(not missing and not far, "spares within reach", detail)


def check_frozen_pins(checks, settings, design):
    path = settings["frozen_pins"]
    if not os.path.exists(path):
        checks.item(False, "pins of the frozen list", f"no pin list {path}")
        return
    pins = design["pins"]
    listed, moved = 0, []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, layer, x, y = line.split()[:4]
        listed += 1
        pin = pins.get(name.replace("[", "\\[").replace("]", "\\]"), pins.get(name))
        if pin is None or pin["x"] is None or layer not in pin["layers"] \
                or abs(pin["x"] - float(x)) > 0.005 or abs(pin["y"] - float(y)) > 0.005:
            moved.append(name)
    checks.item(listed > 0 and not moved, "pins of the frozen list",
                f"{listed} pins listed in {path}, {len(moved)} elsewhere" + (f", such as {moved[0]}" if moved else ""))


def read_pin_list(path):
    """Pins of a pin list (name, layer, centre x and y, width and height in um), by name."""
    pins = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, layer, x, y, width, height = line.split()[:6]
        pins[name] = {"layer": layer, "x": float(x), "y": float(y), "width": float(width), "height": float(height)}
    return pins


def along(pin, edge, die):
    """A pin's place along its edge, from the die's west or south end."""
    return pin["x"] - die[0] if edge in ("north", "south") else pin["y"] - die[1]


def check_reference_pins(checks, settings, design):
    """Each signal pin of the reference list on its edge and in its order along the edge."""
    path = settings.get("reference_pins", "")
    if not path or not os.path.exists(path):
        checks.item(False, "reference pins present", f"no reference pin list '{path}'")
        return
    reference = read_pin_list(path)
    if not reference:
        checks.item(False, "reference pins present", f"no pin in {path}")
        return
    # The list holds no die; its pins touch all four edges, so their shapes give it.
    reference_die = (min(p["x"] - p["width"] / 2 for p in reference.values()),
                     min(p["y"] - p["height"] / 2 for p in reference.values()),
                     max(p["x"] + p["width"] / 2 for p in reference.values()),
                     max(p["y"] + p["height"] / 2 for p in reference.values()))
    die = design["die"]
    pins = {name.replace("\\", ""): pin for name, pin in design["pins"].items() if not pin["special"]}
    unplaced = sorted(name for name, pin in pins.items() if pin["x"] is None)
    placed = {name: pin for name, pin in pins.items() if pin["x"] is not None}
    missing = sorted(set(reference) - set(pins))
    added = sorted(set(pins) - set(reference))
    problems = [f"{name} missing" for name in missing] + [f"{name} not in the list" for name in added] + \
        [f"{name} unplaced" for name in unplaced]
    checks.item(not problems, "reference pins present",
                f"{len(reference)} signal pins in {path}, {len(pins)} in the DEF: {len(missing)} missing, "
                f"{len(added)} not in the list, {len(unplaced)} unplaced" +
                (f", such as {problems[0]}" if problems else ""))

    reference_edges = {name: pin_edge(pin, reference_die) for name, pin in reference.items()}
    edges = {name: pin_edge(pin, die) for name, pin in placed.items()}
    moved = sorted(f"{name} on {edges[name]}, {reference_edges[name]} in the list"
                   for name in set(edges) & set(reference_edges) if edges[name] != reference_edges[name])
    counts = ", ".join(f"{edge} {sum(1 for e in edges.values() if e == edge)}" for edge in EDGES)
    checks.item(not moved, "reference pin edges",
                f"{len(moved)} of {len(set(edges) & set(reference))} pins on another edge than in the list "
                f"({counts})" + (f", such as {moved[0]}" if moved else ""))

    # Per edge, the names in the order of their places along it, in the list and in the DEF.
    disorder, moves = [], []
    for edge in EDGES:
        listed = sorted((along(pin, edge, reference_die), name) for name, pin in reference.items()
                        if reference_edges[name] == edge)
        found = sorted((along(pin, edge, die), name) for name, pin in placed.items() if edges[name] == edge)
        listed, found = [name for _, name in listed], [name for _, name in found]
        if listed != found:
            index = next((i for i, (a, b) in enumerate(zip(listed, found)) if a != b), min(len(listed), len(found)))
            disorder.append(f"{edge} pin {index + 1} is {found[index] if index < len(found) else 'none'}, "
                            f"{listed[index] if index < len(listed) else 'none'} in the list")
        shifts = [(along(placed[name], edge, die) - along(reference[name], edge, reference_die), name)
                  for name in found if name in reference and reference_edges[name] == edge]
        if shifts:
            shift, name = max(shifts, key=lambda item: (abs(item[0]), item[1]))
            moves.append(f"{edge} {shift:+.2f} um ({name})")
    checks.item(not disorder, "reference pin order",
                (f"{len(disorder)} of 4 edges out of the list's order, such as {disorder[0]}" if disorder
                 else "every edge in the list's order") +
                f"; largest move along each edge: {', '.join(moves) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description="Holds the placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", default="build/place/roi_engine.def", help="placed DEF")
    parser.add_argument("--floorplan", default=None, help="floorplan DEF (default: beside the placed one)")
    parser.add_argument("--chains", default=None, help="scan chain list (default: beside the placed DEF)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/roi_engine_compact.limits.toml",
                        help="limits file of the level, whose goal die_area_um2 bounds the die")
    parser.add_argument("--routed", default=None, help="routed DEF, whose utilization is reported")
    parser.add_argument("--lef", action="append", default=None, help="LEF files for the cell and macro sizes")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    folder = os.path.dirname(args.def_path)
    floorplan_path = args.floorplan or os.path.join(folder, "..", "floorplan", os.path.basename(args.def_path))
    chain_path = args.chains or os.path.join(folder, "scan_chains.txt")
    lefs = args.lef or [
        os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        *[os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{master}.lef")
          for master in tcl_words(settings["sram_masters"])],
    ]

    checks = Checks()
    try:
        sizes, macro_pins = read_lef_sizes(lefs)
        design = read_def(args.def_path)
    except (OSError, AttributeError) as error:
        checks.item(False, "inputs", f"cannot read the layout: {error}")
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1

    report_utilization(checks, settings, sizes, floorplan_path, args.routed, design["die"])
    check_die(checks, settings, design, args.limits)
    placed = check_macros(checks, settings, design, sizes, macro_pins)
    check_pins(checks, settings, design, placed)
    # A release that keeps an earlier abstract freezes every pin's place; one without a frozen
    # list keeps each pin's edge and order of the reference list.
    if settings.get("frozen_pins"):
        check_frozen_pins(checks, settings, design)
    else:
        check_reference_pins(checks, settings, design)
    check_layers(checks, design)
    check_scan(checks, settings, design, chain_path)
    check_bypass(checks, settings, design)
    check_clock_gates(checks, settings, design)
    check_spares(checks, settings, design, lefs[0])

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
