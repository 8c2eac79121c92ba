#!/usr/bin/env python3
import argparse
import hashlib
import math
import random
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_proof import prove, prove_pairs  # noqa: E402
from netlist import (Library, Netlist, View, is_buffer, is_clock_gate, is_delay, is_diode, is_inverter,  # noqa: E402
                     is_macro, is_register, is_tie, register_name)

# Random patterns in blocks of different densities, so that wide AND and OR terms also toggle.
BLOCK = 2048
DENSITIES = [(1, 1), (1, 1), (1, 1), (2, "and"), (2, "or"), (4, "and"), (4, "or"), (1, 1)]
WIDTH = BLOCK * len(DENSITIES)
MASK = (1 << WIDTH) - 1
TRUSTED = 64                     # ones and zeros a signature needs before it stands for a net
FANOUT_LIMIT = 8                 # Liberty default_max_fanout of the cell library
FULL_PENALTY = 1000.0            # um added to a net without room
DELAY_PENALTY = 20.0             # um added to a net behind a hold delay cell
LEAF_REACH = 60.0                # um from a new flop to an existing clock leaf it may join
CHAIN_GROWTH = 0.05              # share by which the longest chain of a clock may grow
TIE_REACH = 150.0                # um within which a new constant load takes an existing tie net
RARE_CLASS = 16                  # most nets of a class with too few ones or zeros that the proof tries


def pattern(key):
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    value = 0
    for index, (count, mode) in enumerate(DENSITIES):
        bits = generator.getrandbits(BLOCK)
        for _ in range(count - 1):
            other = generator.getrandbits(BLOCK)
            bits = bits & other if mode == "and" else bits | other
        value |= bits << (index * BLOCK)
    return value


def trusted(value):
    ones = bin(value).count("1")
    return ones >= TRUSTED and WIDTH - ones >= TRUSTED


class Simulation:
    """Values of every net over the random patterns, with registers, macro outputs, clock
    gate outputs and input ports as free inputs that carry the same pattern in every netlist."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.functions = {}
        for (cell, pin), text in library.functions.items():
            if "IQ" in text or "int_" in text:
                continue
            text = text.strip()
            expression = "-1" if text == "1" else text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
        self.values = {}
        for net in netlist.driver:
            self.value(net)

    def source(self, instance, pin):
        master = self.netlist.master(instance)
        if is_register(master):
            value = pattern("register:" + register_name(instance))
            return value if pin == "Q" else MASK ^ value
        if is_macro(master) or is_clock_gate(master):
            return pattern(f"anchor:{instance}:{pin}")
        return None

    def value(self, net):
        values = self.values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise SystemExit(f"net {current} has no driver")
            instance, pin = driver
            if instance == "port":
                values[current] = pattern("port:" + pin)
                stack.pop()
                continue
            fixed = self.source(instance, pin)
            if fixed is not None:
                values[current] = fixed
                stack.pop()
                continue
            master = self.netlist.master(instance)
            inputs = {name: each for name, each in self.netlist.pins(instance).items()
                      if not self.netlist.library.is_output(master, name)}
            waiting = [each for each in inputs.values() if each not in values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                raise SystemExit(f"no function for {master}/{pin}")
            values[current] = eval(function, {}, {name: values[each] for name, each in inputs.items()}) & MASK
            stack.pop()
        return values[net]


def endpoints(netlist, library):
    """Register data and reset pins, macro and clock gate inputs and output ports, keyed so
    that the same endpoint has the same key in every netlist."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if is_register(master):
            for pin in ("D", "RESET_B"):
                if pin in pins:
                    found[("register", register_name(name), pin)] = (name, pin, pins[pin])
        elif is_macro(master) or is_clock_gate(master):
            for pin, net in pins.items():
                if pin != "CLK" and not library.is_output(master, pin):
                    found[("cell", name, pin)] = (name, pin, net)
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            found[("port", port)] = ("port", port, port)
    return found


def read_def(path):
    """Cell origins from the DEF, in database units, and the units per micron."""
    places = {}
    units = 1000
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match[1]] = (int(match[3]), int(match[4]))
    return places, units


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match[1]
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match[1]), float(match[2]))
    return sizes


def read_chains(path):
    chains = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, order, instance, clock, edge = line.split()
        chains[int(chain)].append((int(order), instance, clock, edge))
    for chain in chains:
        chains[chain].sort()
        if [order for order, *_ in chains[chain]] != list(range(len(chains[chain]))):
            raise SystemExit(f"scan chain {chain} is not numbered from 0 without gaps")
    return {chain: [(instance, clock, edge) for _, instance, clock, edge in items] for chain, items in chains.items()}


class Patch:
    def __init__(self, args):
        self.args = args
        self.library = Library(args.lib)
        self.old = Netlist(args.old, self.library)
        self.new = Netlist(args.new, self.library)
        self.layout = Netlist(args.layout, self.library)
        self.places, self.units = read_def(args.def_file)
        self.sizes = read_sizes(args.lef)
        self.chains = read_chains(args.chains)

        self.old_values = Simulation(self.old, self.library).values
        self.new_values = Simulation(self.new, self.library).values
        self.layout_values = Simulation(self.layout, self.library).values

        self.point_cache = {}
        self.clock_cache = {}
        self.pair_status = {}            # layout net, new net, inverted -> proven
        self.reset()

    def reset(self):
        self.cells = {}                  # new cell: master, pins (pin -> reference), place, kind
        self.new_nets = set()
        self.connections = []           # existing instance, pin, reference
        self.disconnected = []          # existing instance, pin
        self.removed = []
        self.figures = Counter(getattr(self, "compare_figures", {}))
        self.serial = 0
        self.clock_leaves = set()

    # NAMES
    def fresh(self, kind):
        self.serial += 1
        name = f"eco1_{kind}_{self.serial}"
        if name in self.layout.instances or name in self.layout.driver or name in self.layout.loads:
            raise SystemExit(f"{name} exists in the layout")
        return name

    # PLACES
    def center(self, instance):
        if instance not in self.places:
            return None
        x, y = self.places[instance]
        width, height = self.sizes.get(self.layout.master(instance), (0.0, 0.0))
        return (x / self.units + width / 2.0, y / self.units + height / 2.0)

    def net_points(self, net):
        if net in self.point_cache:
            return self.point_cache[net]
        points = []
        for instance, _ in self.layout.loads.get(net, []) + [self.layout.driver.get(net, ("port", None))]:
            if instance == "port" or is_macro(self.layout.master(instance)):
                continue
            point = self.center(instance)
            if point:
                points.append(point)
        self.point_cache[net] = points
        return points

    @staticmethod
    def distance(point, points):
        if not points:
            return math.inf
        return min(abs(point[0] - x) + abs(point[1] - y) for x, y in points)

    # LAYOUT CLASSES
    def classify_layout(self):
        layout = self.layout
        self.signature_nets = defaultdict(list)
        clock_nets = set()
        frontier = list(self.args.clock)
        self.clock_ports = set(frontier)
        while frontier:
            net = frontier.pop()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            for instance, pin in layout.loads.get(net, []):
                if instance == "port":
                    continue
                master = layout.master(instance)
                if is_buffer(master) or is_inverter(master) or (is_clock_gate(master) and pin == "CLK"):
                    for output in self.library.output_pins(master):
                        if output in layout.pins(instance):
                            frontier.append(layout.pins(instance)[output])
        self.clock_nets = clock_nets
        self.constants = {}
        for net, (instance, pin) in layout.driver.items():
            if instance != "port" and is_tie(layout.master(instance)):
                value = 1 if layout.master(instance) == "sg13g2_tiehi" else 0
                self.follow_constant(net, value)
        for net, value in self.layout_values.items():
            if net in clock_nets or net in self.constants:
                continue
            if any(instance == "port" for instance, _ in layout.loads.get(net, [])):
                continue
            self.signature_nets[value].append(net)

    def is_copy(self, net):
        """Whether a net is a register, macro, clock gate or port output, or a buffered copy of one."""
        for _ in range(64):
            driver = self.layout.driver.get(net)
            if driver is None:
                return False
            instance, _ = driver
            if instance == "port":
                return True
            master = self.layout.master(instance)
            if is_register(master) or is_macro(master) or is_clock_gate(master):
                return True
            if not (is_buffer(master) or is_delay(master)):
                return False
            net = self.layout.pins(instance)["A"]
        return False

    def fanout_cells(self, net):
        return [(instance, pin) for instance, pin in self.layout.loads.get(net, []) if instance != "port"]

    def follow_constant(self, net, value):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.constants:
                continue
            self.constants[current] = value
            for instance, pin in self.fanout_cells(current):
                master = self.layout.master(instance)
                if is_buffer(master) or is_delay(master):
                    stack.append(self.layout.pins(instance)["X"])

    # DIFFERENCE
    def compare(self):
        old_ends = endpoints(self.old, self.library)
        new_ends = endpoints(self.new, self.library)
        layout_ends = endpoints(self.layout, self.library)

        unequal = [key for key, (_, _, net) in old_ends.items()
                   if key in layout_ends and self.old_values[net] != self.layout_values[layout_ends[key][2]]]
        if unequal:
            raise SystemExit(f"the layout differs from the release netlist at {len(unequal)} endpoints, such as {unequal[0]}")
        missing = [key for key in old_ends if key not in layout_ends]
        if missing:
            raise SystemExit(f"{len(missing)} endpoints of the release netlist are not in the layout, such as {missing[0]}")

        self.changed = sorted(key for key, (_, _, net) in new_ends.items()
                              if key in old_ends and self.new_values[net] != self.old_values[old_ends[key][2]])
        self.added_ends = sorted(key for key in new_ends if key not in old_ends)
        self.new_ends = new_ends
        self.layout_ends = layout_ends

        old_registers = {register_name(name) for name, (master, _) in self.old.instances.items() if is_register(master)}
        new_registers = {register_name(name): name for name, (master, _) in self.new.instances.items() if is_register(master)}
        self.added_registers = sorted(new_registers[key] for key in new_registers if key not in old_registers)
        self.removed_registers = sorted(name for name, (master, _) in self.layout.instances.items()
                                        if is_register(master) and register_name(name) not in new_registers)
        stale = [end for end in self.added_ends if end[0] == "cell"]
        if stale:
            raise SystemExit(f"macro or clock gate pins appear that the release lacks, such as {stale[0]}")
        self.compare_figures = {"endpoints changed": len(self.changed), "registers added": len(self.added_registers),
                                "registers removed": len(self.removed_registers)}

    # NEW LOGIC
    def realize(self, net, plain=False):
        """The signal of a net of the new netlist in the layout: an existing signature class,
        a constant, or a new net whose driver is copied. A plain cone reuses only the outputs
        of registers, macros, clock gates and ports."""
        realized = self.realized_plain if plain else self.realized
        if net in realized:
            return realized[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in realized:
                stack.pop()
                continue
            instance, pin = self.new.driver[current]
            value = self.new_values[current]
            master = None if instance == "port" else self.new.master(instance)
            anchored = master is None or is_register(master) or is_macro(master) or is_clock_gate(master)
            tie = master is not None and is_tie(master)
            found = None if plain or tie else self.match(current, anchored)
            if tie:
                realized[current] = ("constant", 1 if master == "sg13g2_tiehi" else 0)
            elif plain and anchored and trusted(value) and value in self.signature_nets:
                realized[current] = ("copies", value)
            elif found == value:
                realized[current] = ("class", value, current)
            elif found is not None:
                name = self.fresh("cell")
                output = self.fresh("net")
                self.new_nets.add(output)
                self.cells[name] = {"master": "sg13g2_inv_1", "pins": {"A": ("class", found, current), "Y": ("net", output)},
                                    "kind": "inverter"}
                realized[current] = ("net", output)
            elif instance == "port":
                raise SystemExit(f"input port {pin} has no net in the layout")
            elif is_register(master):
                net_name = self.flop_output(instance, pin)
                if instance not in self.added_registers:
                    existing = self.layout_register(instance)
                    self.hookups.append((existing, pin, ("net", net_name)))
                realized[current] = ("net", net_name)
            elif is_macro(master) or is_clock_gate(master):
                raise SystemExit(f"{instance}/{pin} has no net in the layout")
            elif is_buffer(master):
                source = self.new.pins(instance)["A"]
                if source not in realized:
                    stack.append(source)
                    continue
                realized[current] = realized[source]
            else:
                inputs = {name: each for name, each in self.new.pins(instance).items()
                          if not self.library.is_output(master, name)}
                waiting = [each for each in inputs.values() if each not in realized]
                if waiting:
                    stack.extend(waiting)
                    continue
                name = self.fresh("cell")
                pins = {name_: realized[each] for name_, each in inputs.items()}
                outputs = {}
                for output_pin, output_net in self.new.pins(instance).items():
                    if self.library.is_output(master, output_pin):
                        new_net = self.fresh("net")
                        self.new_nets.add(new_net)
                        pins[output_pin] = ("net", new_net)
                        outputs[output_net] = ("net", new_net)
                self.cells[name] = {"master": master, "pins": pins, "kind": "logic", "source": instance}
                if current in self.unmatched:
                    self.figures["cells copied where no candidate proved"] += 1
                realized.update(outputs)
                if current not in realized:
                    raise SystemExit(f"{instance} does not drive {current}")
            stack.pop()
        return realized[net]

    def candidates(self, net, value):
        """Layout nets of a signature class that no proof has refuted as the signal of a new
        net. Pairs not yet proven are queued for the next proof."""
        nets = self.signature_nets.get(value)
        if not nets or not (trusted(value) or len(nets) <= RARE_CLASS):
            return []
        inverted = value != self.new_values[net]
        kept = []
        for each in nets:
            status = self.pair_status.get((each, net, inverted))
            if status is None:
                self.pending.add((each, net, inverted))
            if status is not False:
                kept.append(each)
        if not kept:
            self.unmatched.add(net)
        return kept

    def match(self, net, anchored):
        """The signature class that can carry a new net, its own or the inverted one, or None.
        Both are queued at once, so that a refuted class does not cost another proof round."""
        value = self.new_values[net]
        direct = self.candidates(net, value)
        opposite = [] if anchored else self.candidates(net, MASK ^ value)
        if direct:
            return value
        if opposite:
            return MASK ^ value
        return None

    def proven_nets(self, reference):
        _, value, net = reference
        inverted = value != self.new_values[net]
        nets = [each for each in self.signature_nets[value] if self.pair_status.get((each, net, inverted))]
        if not nets:
            raise SystemExit(f"no proven layout net carries {net}")
        return nets

    def check_pairs(self, folder, cell_lib):
        pairs = sorted(self.pending)
        proven = prove_pairs(self.layout, self.new, pairs, folder, cell_lib)
        for pair, result in zip(pairs, proven):
            self.pair_status[pair] = result
        return sum(proven), len(pairs) - sum(proven)

    def layout_register(self, instance):
        if instance in self.layout.instances:
            return instance
        matches = [name for name in self.layout.instances if register_name(name) == register_name(instance)]
        if len(matches) != 1:
            raise SystemExit(f"register {instance} is not in the layout")
        return matches[0]

    def flop_output(self, instance, pin):
        key = (instance, pin)
        if key not in self.flop_nets:
            net = self.new.pins(instance).get(pin, "")
            if not net or net in self.layout.driver or net in self.layout.loads or net in self.new_nets:
                net = self.fresh("net")
            self.new_nets.add(net)
            self.flop_nets[key] = net
        return self.flop_nets[key]

    def build(self, forced=(), plain=()):
        self.realized = {}
        self.realized_plain = {}
        self.pending = set()
        self.unmatched = set()
        self.flop_nets = {}
        self.hookups = []
        self.forced = sorted(key for key in forced if key not in self.changed and key not in self.added_ends)
        self.plain = set(plain)
        for instance in self.added_registers:
            master, pins = self.new.instances[instance]
            if instance in self.layout.instances:
                raise SystemExit(f"new register {instance} already exists in the layout")
            cell = {"master": master, "pins": {}, "kind": "flop", "clock": self.clock_domain(pins["CLK"])}
            for pin in sorted(self.library.output_pins(master)):
                if pin in pins or pin == "Q":
                    cell["pins"][pin] = ("net", self.flop_output(instance, pin))
            self.cells[instance] = cell
        for instance in self.added_registers:
            for pin, net in self.new.pins(instance).items():
                if pin != "CLK" and not self.library.is_output(self.new.master(instance), pin):
                    plain = ("register", register_name(instance), pin) in self.plain
                    self.cells[instance]["pins"][pin] = self.realize(net, plain)
        for key in self.changed + self.forced:
            instance, pin, net = self.new_ends[key]
            target = self.realize(net, key in self.plain)
            layout_instance, layout_pin, _ = self.layout_ends[key]
            if layout_instance == "port":
                layout_instance, layout_pin = self.output_buffer(layout_pin)
            self.disconnected.append((layout_instance, layout_pin))
            self.connections.append((layout_instance, layout_pin, target))
        self.connections.extend(self.hookups)

    def output_buffer(self, port):
        instance, pin = self.layout.driver[port]
        if instance == "port" or not is_buffer(self.layout.master(instance)):
            raise SystemExit(f"output port {port} changes and has no output buffer to rewire")
        return instance, "A"

    def clock_domain(self, net):
        inverted = False
        for _ in range(32):
            instance, pin = self.new.driver[net]
            if instance == "port":
                return (pin, None, "fall" if inverted else "rise")
            master = self.new.master(instance)
            if is_clock_gate(master):
                return (None, instance, "fall" if inverted else "rise")
            if is_inverter(master):
                inverted = not inverted
            elif not is_buffer(master):
                raise SystemExit(f"clock of a new register passes {master}")
            net = self.new.pins(instance)["A"]
        raise SystemExit("clock of a new register is too deep")

    # PLACEMENT OF NEW CELLS
    def place(self):
        members = defaultdict(list)      # net reference -> new cells on it
        for name, cell in self.cells.items():
            for pin, reference in cell["pins"].items():
                members[reference].append(name)
        fixed = defaultdict(list)        # new net -> existing cells on it
        for instance, pin, reference in self.connections:
            if reference[0] == "net" and instance in self.places:
                fixed[reference].append(self.center(instance))

        class_points = {}

        def class_point(value, near):
            nets = self.signature_nets[value]
            if len(nets) == 1 or near is None:
                key = (value, None)
                if key not in class_points:
                    points = [point for net in nets[:8] for point in self.net_points(net)]
                    class_points[key] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) \
                        if points else None
                return class_points[key]
            best = min(nets, key=lambda net: self.distance(near, self.net_points(net)))
            points = self.net_points(best)
            return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else None

        places = {name: None for name in self.cells}
        for round_ in range(40):
            moved = 0.0
            updated = {}
            for name, cell in self.cells.items():
                weight_sum = 0.0
                x_sum = 0.0
                y_sum = 0.0
                for pin, reference in cell["pins"].items():
                    if reference[0] == "class":
                        point = class_point(reference[1], places[name])
                        weight = 1.0
                        points = [point] if point else []
                    elif reference[0] == "net":
                        others = [places[other] for other in members[reference] if other != name and places[other]]
                        points = others + fixed.get(reference, [])
                        weight = 1.0 / max(1, len(points))
                    else:
                        points = []
                        weight = 0.0
                    for x, y in points:
                        x_sum += weight * x
                        y_sum += weight * y
                        weight_sum += weight
                updated[name] = (x_sum / weight_sum, y_sum / weight_sum) if weight_sum else places[name]
            for name, point in updated.items():
                if point and places[name]:
                    moved = max(moved, abs(point[0] - places[name][0]) + abs(point[1] - places[name][1]))
                elif point:
                    moved = math.inf
            places = updated
            if round_ > 3 and moved < 0.5:
                break
        known = [point for point in places.values() if point]
        if not known:
            raise SystemExit("no new cell could be placed near the logic it serves")
        middle = (sum(x for x, _ in known) / len(known), sum(y for _, y in known) / len(known))
        for name in places:
            if places[name] is None:
                places[name] = middle
        self.cell_places = places

    # NETS FOR EACH LOAD
    def assign(self):
        extra = Counter()

        def room(net):
            return FANOUT_LIMIT - len(self.layout.loads.get(net, [])) - extra[net]

        def choose(nets, point, penalty=lambda net: 0.0):
            best = None
            best_cost = math.inf
            for net in nets:
                cost = self.distance(point, self.net_points(net)) + penalty(net)
                if room(net) <= 0:
                    cost += FULL_PENALTY
                if cost < best_cost:
                    best = net
                    best_cost = cost
            extra[best] += 1
            return best, best_cost

        def delay_penalty(net):
            instance, _ = self.layout.driver[net]
            return DELAY_PENALTY if instance != "port" and is_delay(self.layout.master(instance)) else 0.0

        tie_nets = {0: [], 1: []}
        for net, value in self.constants.items():
            if not any(instance == "port" for instance, _ in self.layout.loads.get(net, [])):
                tie_nets[value].append(net)

        new_ties = {0: [], 1: []}
        new_tie_loads = Counter()

        def resolve(reference, point):
            kind = reference[0]
            if kind == "copies":
                nets = [net for net in self.signature_nets[reference[1]] if self.is_copy(net)]
                if not nets:
                    raise SystemExit("a register, macro or port output has no net in the layout")
                net, _ = choose(nets, point, delay_penalty)
                return ("existing", net)
            if kind == "class":
                net, cost = choose(self.proven_nets(reference), point, delay_penalty)
                if cost >= FULL_PENALTY:
                    self.figures["loads on nets without room"] += 1
                return ("existing", net)
            if kind == "constant":
                value = reference[1]
                candidates = [net for net in tie_nets[value] if room(net) > 0]
                if candidates:
                    net = min(candidates, key=lambda each: self.distance(point, self.net_points(each)))
                    if self.distance(point, self.net_points(net)) <= TIE_REACH:
                        extra[net] += 1
                        return ("existing", net)
                # A new tie cell takes up to the fanout limit of nearby constant loads.
                for output, place in new_ties[value]:
                    if new_tie_loads[output] < FANOUT_LIMIT and self.distance(point, [place]) <= TIE_REACH:
                        new_tie_loads[output] += 1
                        return ("new", output)
                name = self.fresh("tie")
                output = self.fresh("net")
                self.new_nets.add(output)
                master = "sg13g2_tiehi" if value else "sg13g2_tielo"
                pin = "L_HI" if value else "L_LO"
                self.cells[name] = {"master": master, "pins": {pin: ("net", output)}, "kind": "tie",
                                    "nets": {pin: ("new", output)}}
                self.cell_places[name] = point
                new_ties[value].append((output, point))
                new_tie_loads[output] = 1
                return ("new", output)
            return ("new", reference[1])

        for name in list(self.cells):
            cell = self.cells[name]
            point = self.cell_places[name]
            cell["nets"] = {pin: resolve(reference, point) for pin, reference in cell["pins"].items()}
        self.rewires = []
        for instance, pin, reference in self.connections:
            point = self.center(instance)
            self.rewires.append((instance, pin, resolve(reference, point)))

        # Clock, scan enable and chain of the new flops.
        flops = [name for name, cell in self.cells.items() if cell["kind"] == "flop"]
        scan_enable = self.layout_values.get("scan_en")
        enable_nets = [net for net in self.signature_nets.get(scan_enable, [])
                       if any(pin == "SCE" for _, pin in self.fanout_cells(net))]
        if flops and not enable_nets:
            raise SystemExit("no scan_en net drives a scan flop in the layout")
        for name in flops:
            point = self.cell_places[name]
            enable, cost = choose(enable_nets, point)
            if cost >= FULL_PENALTY:
                self.figures["scan enable loads on nets without room"] += 1
            self.cells[name]["nets"]["SCE"] = ("existing", enable)

        # A flop takes a leaf of its clock with room nearby. The others are grouped by place,
        # up to the fanout limit, each group behind a new leaf buffer on the level above the
        # leaves, so that the buffers of the tree keep their loads and arrivals.
        waiting = defaultdict(list)
        for name in sorted(flops, key=lambda name: self.cell_places[name]):
            domain = self.cells[name]["clock"]
            leaves, upper = self.clock_nets_of(domain)
            point = self.cell_places[name]
            near = [net for net in leaves if room(net) > 0 and self.distance(point, self.net_points(net)) <= LEAF_REACH]
            if near:
                net, _ = choose(near, point)
                self.cells[name]["nets"]["CLK"] = ("existing", net)
                self.figures["flops on existing clock leaves"] += 1
            else:
                waiting[domain].append(name)
        # Every new leaf buffer and its wire slow the upper net's driver for all the leaves it
        # drives. In release 1.1, three or four of them on one net, some behind a buffer of
        # strength 2 and up to 300 um from it, made the release flops below up to 0.18 ns late.
        # So each upper net takes at most one, and only from a driver of strength 4 or more,
        # the nearest driver first. The layout stage chooses again once the flops are placed.
        hung = set()
        for domain, names in waiting.items():
            leaves, upper = self.clock_nets_of(domain)
            masters = Counter(self.layout.master(self.layout.driver[net][0]) for net in leaves)
            master = masters.most_common(1)[0][0]
            for group in self.groups(names, FANOUT_LIMIT):
                points = [self.cell_places[name] for name in group]
                middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                free = [net for net in upper if net not in hung and room(net) > 0 and not self.weak_driver(net)]
                if not free:
                    raise SystemExit(f"no clock net with room for a new leaf buffer at {middle}")
                net = min(free, key=lambda each: (self.distance(middle, [self.center(self.layout.driver[each][0])]), each))
                hung.add(net)
                extra[net] += 1
                buffer = self.fresh("clock")
                leaf = self.fresh("clknet")
                self.new_nets.add(leaf)
                self.clock_leaves.add(leaf)
                self.cells[buffer] = {"master": master, "pins": {}, "kind": "clock",
                                      "nets": {"A": ("existing", net), "X": ("new", leaf)}}
                self.cell_places[buffer] = middle
                for name in group:
                    self.cells[name]["nets"]["CLK"] = ("new", leaf)
                self.figures["flops on new clock leaves"] += len(group)
                self.figures["new clock leaf buffers"] += 1
        self.stitch(flops)

    def weak_driver(self, net):
        master = self.layout.master(self.layout.driver[net][0])
        return bool(re.match(r"sg13g2_buf_[12]$", master))

    def groups(self, names, size):
        """Names cut in halves along the longer side of their spread until each part fits."""
        if len(names) <= size:
            return [names]
        points = [self.cell_places[name] for name in names]
        spread_x = max(x for x, _ in points) - min(x for x, _ in points)
        spread_y = max(y for _, y in points) - min(y for _, y in points)
        axis = 0 if spread_x >= spread_y else 1
        ordered = sorted(names, key=lambda name: self.cell_places[name][axis])
        parts = math.ceil(len(names) / size)
        cut = math.ceil(parts / 2) * size if parts > 1 else len(names)
        cut = min(cut, len(names) - 1)
        return self.groups(ordered[:cut], size) + self.groups(ordered[cut:], size)

    def clock_nets_of(self, domain):
        """Leaf nets of a clock with the right polarity, and the nets that drive the leaf
        buffers at the most common depth of the tree, where a new leaf buffer arrives with
        the same latency as most registers."""
        if domain in self.clock_cache:
            return self.clock_cache[domain]
        port, gate, edge = domain
        start = self.layout.pins(gate)["GCLK"] if gate else port
        depth = {start: 0}
        parent = {}
        leaves = []
        queue = [(start, False)]
        for net, inverted in queue:
            sinks = 0
            buffers = 0
            for instance, pin in self.fanout_cells(net):
                master = self.layout.master(instance)
                if is_buffer(master) or is_inverter(master):
                    buffers += 1
                    output = self.layout.pins(instance)["X" if is_buffer(master) else "Y"]
                    if output not in depth:
                        depth[output] = depth[net] + 1
                        parent[output] = net
                        queue.append((output, inverted ^ is_inverter(master)))
                elif pin == "CLK" and (is_register(master) or is_clock_gate(master)):
                    sinks += 1
            if (edge == "fall") != inverted or net in self.clock_ports:
                continue
            if sinks and not buffers:
                leaves.append(net)
        if not leaves:
            raise SystemExit(f"clock {port or gate} has no leaf nets")
        typical = Counter(depth[net] for net in leaves).most_common(1)[0][0]
        upper = sorted({parent[net] for net in leaves if depth[net] == typical and net in parent})
        self.clock_cache[domain] = (leaves, upper)
        return leaves, upper

    # SCAN CHAINS
    def stitch(self, flops):
        chains = {chain: list(items) for chain, items in self.chains.items()}
        where = {}
        for chain, items in chains.items():
            for index, (instance, clock, edge) in enumerate(items):
                where[instance] = (chain, index)

        # Removed registers leave their chain, whose next flop takes over their scan input.
        self.chain_rewires = []
        for instance in self.removed_registers:
            if instance not in where:
                raise SystemExit(f"removed register {instance} is on no scan chain")
            chain, index = where[instance]
            items = chains[chain]
            if index == len(items) - 1:
                raise SystemExit(f"removed register {instance} ends scan chain {chain}")
            following = items[index + 1][0]
            scan_input = self.layout.pins(instance)["SCD"]
            self.chain_rewires.append((following, "SCD", ("existing", scan_input)))
            items[index] = None
        for chain in chains:
            chains[chain] = [item for item in chains[chain] if item]

        sync_first = re.compile(self.args.sync_first.replace("*", ".*"))
        openings = defaultdict(list)
        for chain, items in chains.items():
            for index in range(len(items) - 1):
                before, after = items[index], items[index + 1]
                if before[1:] != after[1:] or sync_first.search(before[0]):
                    continue
                first = self.center(before[0])
                second = self.center(after[0])
                span = abs(first[0] - second[0]) + abs(first[1] - second[1])
                openings[before[1:]].append((chain, before[0], first, second, span))

        # The shift time follows the longest chain. In release 1.1 every new flop took the
        # nearest opening, so the one chain passing the sorter grew from 807 to 978 flops.
        # Each chain of a clock may therefore grow to the longest chain of that clock plus
        # CHAIN_GROWTH, and the new flops that share a clock net go in as one group, into the
        # opening with the smallest detour among the chains with room. The group with the
        # cheapest such opening goes first, so that the near chains fill before far ones.
        lengths = {chain: len(items) for chain, items in chains.items()}
        limits = {}
        for chain, items in chains.items():
            key = items[0][1:]
            longest = max(len(other) for other in chains.values() if other[0][1:] == key)
            limits[chain] = math.floor(longest * (1 + CHAIN_GROWTH))

        parts = defaultdict(list)
        for name in flops:
            port, gate, edge = self.cells[name]["clock"]
            clock = port if port else self.gate_clock(gate)
            parts[(clock, edge, self.cells[name]["nets"]["CLK"])].append(name)

        options = {}
        for key, names in parts.items():
            clock, edge, _ = key
            if not openings[(clock, edge)]:
                raise SystemExit(f"no scan chain of clock {clock} ({edge}) for {names[0]}")
            points = [self.cell_places[name] for name in names]
            middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            inner = sum(abs(x - middle[0]) + abs(y - middle[1]) for x, y in points)
            costs = []
            for chain, before, first, second, span in openings[(clock, edge)]:
                detour = (abs(middle[0] - first[0]) + abs(middle[1] - first[1]) + abs(middle[0] - second[0])
                          + abs(middle[1] - second[1]) - span + inner)
                costs.append((detour, chain, before))
            options[key] = sorted(costs)

        gaps = defaultdict(list)
        waiting = sorted(parts)
        while waiting:
            best = None
            for key in waiting:
                size = len(parts[key])
                for detour, chain, before in options[key]:
                    if lengths[chain] + size <= limits[chain]:
                        if best is None or (detour, key) < best[:2]:
                            best = (detour, key, chain, before)
                        break
            if best is None:
                key = waiting[0]
                raise SystemExit(f"no scan chain of clock {key[0]} ({key[1]}) has room for {len(parts[key])} "
                                 f"flops such as {parts[key][0]}")
            _, key, chain, before = best
            waiting.remove(key)
            lengths[chain] += len(parts[key])
            for name in parts[key]:
                gaps[(chain, before)].append(name)
                self.cells[name]["chain"] = chain

        for (chain, before), names in gaps.items():
            items = chains[chain]
            index = [item[0] for item in items].index(before)
            following = items[index + 1][0]
            ordered = []
            point = self.center(before)
            left = list(names)
            while left:
                nearest = min(left, key=lambda name: self.distance(point, [self.cell_places[name]]))
                ordered.append(nearest)
                left.remove(nearest)
                point = self.cell_places[nearest]
            scan_input = ("existing", self.layout.pins(following)["SCD"])
            for name in ordered:
                self.cells[name]["nets"]["SCD"] = scan_input
                scan_input = self.cells[name]["nets"]["Q"]
            self.chain_rewires.append((following, "SCD", scan_input))
            clock, edge = items[index][1], items[index][2]
            items[index + 1:index + 1] = [(name, clock, edge) for name in ordered]
        self.new_chains = chains

    def gate_clock(self, gate):
        net = self.layout.pins(gate)["CLK"]
        for _ in range(64):
            instance, pin = self.layout.driver[net]
            if instance == "port":
                return pin
            net = self.layout.pins(instance)["A" if not is_clock_gate(self.layout.master(instance)) else "CLK"]
        raise SystemExit(f"clock of {gate} not traced to a port")

    # DEAD LOGIC
    def sweep(self):
        loads = {net: set(items) for net, items in self.layout.loads.items()}
        touched = set()
        for instance, pin in self.disconnected + [(instance, pin) for instance, pin, _ in self.chain_rewires]:
            net = self.layout.pins(instance).get(pin)
            if net is not None:
                loads[net].discard((instance, pin))
                touched.add(net)
        for instance, pin, (kind, net) in self.rewires + self.chain_rewires:
            if kind == "existing":
                loads.setdefault(net, set()).add((instance, pin))
                touched.add(net)
        for name, cell in self.cells.items():
            for pin, (kind, net) in cell["nets"].items():
                if kind == "existing":
                    loads.setdefault(net, set()).add((name, pin))
                    touched.add(net)
        for instance in self.removed_registers:
            for pin, net in self.layout.pins(instance).items():
                if pin in ("Q", "Q_N"):
                    if loads.get(net):
                        raise SystemExit(f"removed register {instance} still drives {sorted(loads[net])[0]}")
                else:
                    loads[net].discard((instance, pin))
                    touched.add(net)
            self.removed.append(instance)

        work = list(touched)
        removed = set(self.removed)
        while work:
            net = work.pop()
            if any(instance == "port" for instance, _ in loads.get(net, ())):
                continue
            live = [(instance, pin) for instance, pin in loads.get(net, ())
                    if instance not in removed and not (instance in self.layout.instances and is_diode(self.layout.master(instance)))]
            if live:
                continue
            driver = self.layout.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            instance = driver[0]
            master = self.layout.master(instance)
            if instance in removed or is_register(master) or is_macro(master) or is_clock_gate(master) or net in self.clock_nets:
                continue
            outputs = [self.layout.pins(instance)[pin] for pin in self.library.output_pins(master) if pin in self.layout.pins(instance)]
            if any(output != net and any(load[0] not in removed for load in loads.get(output, ())) for output in outputs):
                continue
            removed.add(instance)
            self.removed.append(instance)
            for diode, _ in loads.get(net, ()):
                if diode in self.layout.instances and is_diode(self.layout.master(diode)) and diode not in removed:
                    removed.add(diode)
                    self.removed.append(diode)
            for pin, each in self.layout.pins(instance).items():
                if not self.library.is_output(master, pin):
                    loads[each].discard((instance, pin))
                    touched.add(each)
                    work.append(each)
        self.touched_nets = {net for net in touched if any(load[0] not in removed for load in loads.get(net, ()))
                             or any(load[0] == "port" for load in loads.get(net, ()))}
        self.dead_nets = {net for net in touched if net not in self.touched_nets}

    # PROOF
    def patched_view(self):
        """The layout's netlist with the patch applied, as the stage will build it."""
        instances = {name: (master, dict(pins)) for name, (master, pins) in self.layout.instances.items()}
        for name in self.removed:
            del instances[name]
        for instance, pin in self.disconnected + [(instance, pin) for instance, pin, _ in self.chain_rewires]:
            instances[instance][1].pop(pin, None)
        for instance, pin, (_, net) in self.rewires + self.chain_rewires:
            instances[instance][1][pin] = net
        for name, cell in self.cells.items():
            instances[name] = (cell["master"], {pin: net for pin, (_, net) in cell["nets"].items()})
        return View(instances, self.layout.ports, self.library)

    def verify(self, folder, cell_lib):
        view = self.patched_view()
        view_ends = {key: net for key, (_, _, net) in endpoints(view, self.library).items()}
        new_ends = {key: net for key, (_, _, net) in self.new_ends.items()}
        missing = [key for key in new_ends if key not in view_ends]
        if missing:
            raise SystemExit(f"{len(missing)} endpoints of the new netlist are not in the patched layout, such as {missing[0]}")
        keys = sorted(new_ends)
        return prove(view, view_ends, self.new, new_ends, keys, folder, cell_lib)

    # OUTPUT
    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        lines = []
        for net in sorted(self.new_nets):
            lines.append(f"{'clocknet' if net in self.clock_leaves else 'net'} {net}")
        for name, cell in self.cells.items():
            x, y = self.cell_places[name]
            lines.append(f"cell {name} {cell['master']} {int(x * self.units)} {int(y * self.units)} {cell['kind']}")
        for instance, pin in self.disconnected:
            lines.append(f"disconnect {instance} {pin}")
        for instance, pin, _ in self.chain_rewires:
            lines.append(f"disconnect {instance} {pin}")
        for name, cell in self.cells.items():
            for pin, (kind, net) in sorted(cell["nets"].items()):
                lines.append(f"connect {name} {pin} {net}")
        for instance, pin, (kind, net) in self.rewires + self.chain_rewires:
            lines.append(f"connect {instance} {pin} {net}")
        for instance in sorted(self.removed):
            lines.append(f"remove {instance}")
        for net in sorted(self.touched_nets):
            lines.append(f"touched {net}")
        (folder / "patch.txt").write_text("\n".join(lines) + "\n")

        with open(self.args.chains_out, "w") as file:
            file.write("# chain order instance clock edge\n")
            for chain in sorted(self.new_chains):
                for order, (instance, clock, edge) in enumerate(self.new_chains[chain]):
                    file.write(f"{chain} {order} {instance} {clock} {edge}\n")

        with open(folder / "frozen_except.txt", "w") as file:
            for instance in sorted(self.removed):
                file.write(f"removed {instance}\n")
            for name, cell in self.cells.items():
                if cell["kind"] in ("flop", "clock"):
                    file.write(f"{cell['kind']} {name}\n")

        kinds = Counter(cell["kind"] for cell in self.cells.values())
        masters = Counter(self.layout.master(instance) for instance in self.removed)
        report = ["Netlist difference of the functional patch", ""]
        report.append(f"release netlist  {self.args.old}")
        report.append(f"new netlist      {self.args.new}")
        report.append(f"layout netlist   {self.args.layout}")
        report.append("")
        for key in ("endpoints changed", "endpoints patched after the proof", "endpoints with copied cones",
                    "registers added", "registers removed"):
            report.append(f"{key:40s} {self.figures[key]:6d}")
        report.append(f"{'cells added':40s} {len(self.cells):6d}")
        for kind in ("flop", "logic", "inverter", "tie", "clock"):
            report.append(f"{'  ' + kind:40s} {kinds[kind]:6d}")
        report.append(f"{'cells removed':40s} {len(self.removed):6d}")
        for master, count in sorted(masters.items()):
            report.append(f"{'  ' + master:40s} {count:6d}")
        report.append(f"{'existing nets touched':40s} {len(self.touched_nets):6d}")
        report.append(f"{'new nets':40s} {len(self.new_nets):6d}")
        report.append(f"{'existing nets left dead':40s} {len(self.dead_nets):6d}")
        for key in ("flops on existing clock leaves", "flops on new clock leaves", "new clock leaf buffers",
                    "loads on nets without room", "scan enable loads on nets without room"):
            report.append(f"{key:40s} {self.figures[key]:6d}")
        proven = sum(1 for status in self.pair_status.values() if status)
        report.append(f"{'candidate pairs proven':40s} {proven:6d}")
        report.append(f"{'candidate pairs refuted':40s} {len(self.pair_status) - proven:6d}")
        report.append(f"{'cells copied where no candidate proved':40s} {self.figures['cells copied where no candidate proved']:6d}")
        report.append("")
        report.append("Changed endpoints")
        for key in self.changed:
            report.append("  " + " ".join(str(part) for part in key))
        (folder / "difference.rpt").write_text("\n".join(report) + "\n")
        print("\n".join(report[:40]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, type=Path, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, type=Path, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, type=Path, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="DEF of the routed database")
    parser.add_argument("--chains", required=True, type=Path, help="scan chain list of the routed database")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the cells or a macro")
    parser.add_argument("--lef", action="append", required=True, help="LEF file of the cells")
    parser.add_argument("--clock", action="append", required=True, help="clock input port")
    parser.add_argument("--sync-first", default="*stage1*", help="name pattern of synchronizer first stages")
    parser.add_argument("--chains-out", required=True, type=Path, help="scan chain list with the new flops")
    parser.add_argument("--out", required=True, type=Path, help="folder of the patch and its report")
    args = parser.parse_args()

    patch = Patch(args)
    patch.classify_layout()
    patch.compare()

    # Every layout net that stands for a new net is proven by its own pair before it is used.
    # Where a class is refuted, the driver is copied and its inputs bring new pairs, so the
    # rounds go on until every pair in use is proven. Random patterns can still pass an endpoint
    # that rare states change, which the endpoint proof then finds and the next attempt patches.
    # An endpoint that fails although it was patched gets its whole cone copied back to
    # registers, macros and ports.
    forced = set()
    plain = set()
    rounds = 0
    proof_time = 0.0
    for attempt in range(3):
        while True:
            patch.reset()
            patch.build(forced, plain)
            if not patch.pending:
                break
            rounds += 1
            started = time.monotonic()
            proven, refuted = patch.check_pairs(args.out / f"pairs_{rounds}", args.lib[0])
            proof_time += time.monotonic() - started
            print(f"pair proof {rounds}: {proven} proven, {refuted} refuted, {time.monotonic() - started:.0f} s")
        patch.place()
        patch.assign()
        patch.sweep()
        started = time.monotonic()
        failed = patch.verify(args.out / f"proof_{attempt + 1}", args.lib[0])
        proof_time += time.monotonic() - started
        print(f"proof {attempt + 1}: {len(failed)} of {len(patch.new_ends)} endpoints not proven, "
              f"{time.monotonic() - started:.0f} s")
        if not failed:
            break
        patched = set(patch.changed) | set(patch.forced) | set(patch.added_ends)
        plain |= {key for key in failed if key in patched}
        forced |= set(failed)
    else:
        raise SystemExit(f"{len(failed)} endpoints are not proven equal after the patch, such as {failed[0]}")
    print(f"pair proof rounds {rounds}, proof time {proof_time:.0f} s")
    for key in sorted(plain):
        print("whole cone copied at " + " ".join(str(part) for part in key))
    patch.figures["endpoints patched after the proof"] = len(patch.forced)
    patch.figures["endpoints with copied cones"] = len(plain)
    patch.write(args.out)


if __name__ == "__main__":
    main()
