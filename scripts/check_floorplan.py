#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
FLOORPLAN_TOLERANCE_PCT = 1.0
ASPECT_TOLERANCE = 0.01
CORE_CLOCK_TOLERANCE = 0.05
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


def check_utilization(checks, settings, floorplan, sizes):
    if floorplan is None:
        checks.item(False, "utilization", "no floorplan DEF to read")
        return
    die = floorplan["die"]
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    core_area = (die[2] - die[0] - 2 * margin_x) * (die[3] - die[1] - 2 * margin_y)
    missing = sorted({c["master"] for c in floorplan["components"].values() if c["master"] not in sizes})
    if missing:
        checks.item(False, "utilization", f"no LEF size for {', '.join(missing[:5])}")
        return
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan["components"].values())
    percent = 100.0 * area / core_area
    target = 100.0 * float(settings["target_utilization"])
    checks.item(abs(percent - target) <= FLOORPLAN_TOLERANCE_PCT, "utilization",
                f"{percent:.2f}% of the core at floorplan, target {target:.0f}%")


def check_die(checks, settings, design):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    target = float(settings["die_aspect"])
    checks.item(abs(aspect - target) <= ASPECT_TOLERANCE * target and width > height, "die aspect",
                f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1 with the long edge south")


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
            ok = west and below is not None and lower_box[1] >= below + float(settings["back_gap"]) - 1e-3
            where = "west edge, above the west FIFO stack"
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


def main():
    parser = argparse.ArgumentParser(description="Holds the placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", default="build/place/roi_engine.def", help="placed DEF")
    parser.add_argument("--floorplan", default=None, help="floorplan DEF (default: beside the placed one)")
    parser.add_argument("--chains", default=None, help="scan chain list (default: beside the placed DEF)")
    parser.add_argument("--settings", default="flow/settings.tcl")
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
    floorplan = read_def(floorplan_path) if os.path.exists(floorplan_path) else None

    check_utilization(checks, settings, floorplan, sizes)
    check_die(checks, settings, design)
    placed = check_macros(checks, settings, design, sizes, macro_pins)
    check_pins(checks, settings, design, placed)
    check_frozen_pins(checks, settings, design)
    check_layers(checks, design)
    check_scan(checks, settings, design, chain_path)
    check_bypass(checks, settings, design)
    check_clock_gates(checks, settings, design)
    check_spares(checks, settings, design, lefs[0])

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
