#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import sys

CLOCK_PORTS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
STDCELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SPEF_NAME = "typ_1p20V_25C.spef"

# A cell whose leading sink unit has less than this many times the sinks of the
# runner-up feeds both about equally and is reported as shared.
SHARED_RATIO = 1.5

ENABLE_TYPE = re.compile(r"\$_(?:S|AL)?DFF(?:C|SR)?E_")
SYNTHESIS_NAME = re.compile(r"_\d+_$")
INDEX = re.compile(r"\[\d+\]")


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what}: {path}")
    with open(path) as handle:
        return handle.read()


# LIBERTY

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"\[\]]+(?:\[[^\]]*\])*')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def parse_liberty(path):
    text = read_text(path, "Liberty file")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced closing brace")
            stack.pop()
            position += 1
            continue
        if token in (";", "\n"):
            position += 1
            continue
        if position + 1 >= count:
            fail(f"{path}: truncated at {token}")
        following = tokens[position + 1]
        if following == ":":
            end = position + 2
            # Some SRAM views end a simple attribute at the line end without a semicolon.
            while end < count and tokens[end] not in (";", "}", "\n"):
                end += 1
            value = " ".join(unquote(item) for item in tokens[position + 2:end])
            stack[-1].attrs[token] = value
            position = end + 1 if end < count and tokens[end] != "}" else end
        elif following == "(":
            end = position + 2
            while end < count and tokens[end] != ")":
                end += 1
            if end >= count:
                fail(f"{path}: unclosed argument list after {token}")
            args = [unquote(item) for item in tokens[position + 2:end] if item not in (",", "\n")]
            following_end = end + 1
            while following_end < count and tokens[following_end] == "\n":
                following_end += 1
            if following_end < count and tokens[following_end] == "{":
                end = following_end - 1
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 1
        else:
            fail(f"{path}: cannot parse near '{token} {following}'")
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
    libraries = [group for group in root.children if group.kind == "library"]
    if not libraries:
        fail(f"{path}: no library group")
    return libraries[0]


def expand_bits(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if first > last else 1
    return [f"{base}[{index}]" for index in range(first, last + step, step)]


def pin_capacitance(group):
    for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
        if key in group.attrs:
            return float(group.attrs[key])
    return None


class CellView:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.buses = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.macro = False

    def add_pin(self, name, direction, capacitance, clock):
        self.pins[name] = {"direction": direction, "capacitance": capacitance or 0.0, "clock": clock}

    def inputs(self):
        return [pin for pin, info in self.pins.items() if info["direction"] == "input"]

    def outputs(self):
        return [pin for pin, info in self.pins.items() if info["direction"] == "output"]

    def buffer_like(self):
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.sequential or self.clock_gate:
            return False
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")

    def physical_only(self):
        return not self.pins


def read_cell_views(paths, macro):
    views = {}
    for path in paths:
        library = parse_liberty(path)
        bus_types = {}
        for group in library.children:
            if group.kind == "type" and group.args:
                bus_types[group.args[0]] = (int(group.attrs["bit_from"]), int(group.attrs["bit_to"]))
        for cell in library.children:
            if cell.kind != "cell":
                continue
            view = CellView(cell.args[0], path)
            view.macro = macro
            view.clock_gate = "clock_gating_integrated_cell" in cell.attrs
            kinds = {child.kind for child in cell.children}
            view.sequential = bool(kinds & {"ff", "latch", "ff_bank", "latch_bank"}) and not view.clock_gate
            for child in cell.children:
                if child.kind == "pin":
                    for name in child.args:
                        direction = child.attrs.get("direction", "")
                        if direction == "internal":
                            continue
                        for bit in expand_bits(name):
                            view.add_pin(bit, direction, pin_capacitance(child), child.attrs.get("clock") == "true")
                        if "function" in child.attrs:
                            view.functions[name] = child.attrs["function"]
                elif child.kind == "bus":
                    bus = child.args[0]
                    width = bus_types.get(child.attrs.get("bus_type"))
                    if width is None:
                        fail(f"{path}: bus {bus} of {view.name} has no known bus_type")
                    step = -1 if width[0] > width[1] else 1
                    bits = [f"{bus}[{index}]" for index in range(width[0], width[1] + step, step)]
                    view.buses[bus] = bits
                    direction = child.attrs.get("direction", "")
                    caps = {bit: pin_capacitance(child) for bit in bits}
                    for member in child.children:
                        if member.kind == "pin":
                            for name in member.args:
                                for bit in expand_bits(name):
                                    if bit in caps and pin_capacitance(member) is not None:
                                        caps[bit] = pin_capacitance(member)
                                    direction = member.attrs.get("direction", direction)
                    for bit in bits:
                        view.add_pin(bit, direction, caps[bit], child.attrs.get("clock") == "true")
            if view.name in views:
                fail(f"cell {view.name} is defined in both {views[view.name].source} and {path}")
            views[view.name] = view
    return views


# NETLIST

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)


def read_netlist(path, views):
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1) is not None:
            tokens.append(("id", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("id", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("num", match.group(3)))
        else:
            tokens.append(("sym", match.group(4)))
    netlist = Netlist()
    ranges = {}
    position = 0

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else ("end", "")

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"{path}: expected {value or kind} at token {position}, found '{token[1]}'")
        position += 1
        return token[1]

    def bus_bits(name, first, last):
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def expression():
        token = peek()
        if token == ("sym", "{"):
            take()
            bits = expression()
            while peek() == ("sym", ","):
                take()
                bits += expression()
            take("sym", "}")
            return bits
        if token[0] == "num":
            take()
            fail(f"{path}: constant {token[1]} on a pin is not handled")
        name = take("id")
        if peek() == ("sym", "["):
            take()
            first = int(take("num"))
            if peek() == ("sym", ":"):
                take()
                last = int(take("num"))
                take("sym", "]")
                return bus_bits(name, first, last)
            take("sym", "]")
            return [f"{name}[{first}]"]
        if name in ranges:
            return bus_bits(name, *ranges[name])
        return [name]

    take("id", "module")
    netlist.module = take("id")
    take("sym", "(")
    while peek() != ("sym", ")"):
        take()
    take("sym", ")")
    take("sym", ";")
    while True:
        keyword = take("id")
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            bounds = None
            if peek() == ("sym", "["):
                take()
                first = int(take("num"))
                take("sym", ":")
                last = int(take("num"))
                take("sym", "]")
                bounds = (first, last)
            names = [take("id")]
            while peek() == ("sym", ","):
                take()
                names.append(take("id"))
            take("sym", ";")
            for name in names:
                bits = [name]
                if bounds:
                    ranges[name] = bounds
                    bits = bus_bits(name, *bounds)
                if keyword == "input":
                    netlist.inputs += bits
                elif keyword == "output":
                    netlist.outputs += bits
                elif keyword == "inout":
                    fail(f"{path}: inout port {name} is not handled")
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not handled")
        cell = keyword
        if peek() == ("sym", "#"):
            fail(f"{path}: parameterized instance of {cell} is not handled")
        name = take("id")
        view = views.get(cell)
        if view is None:
            fail(f"{path}: cell {cell} of {name} is in no Liberty view")
        connections = []
        take("sym", "(")
        while peek() != ("sym", ")"):
            take("sym", ".")
            pin = take("id")
            take("sym", "(")
            bits = [] if peek() == ("sym", ")") else expression()
            take("sym", ")")
            if peek() == ("sym", ","):
                take()
            if not bits:
                continue
            names = view.buses.get(pin, [pin])
            if len(names) != len(bits):
                fail(f"{path}: {name} pin {pin} has {len(bits)} bits connected, {cell} has {len(names)}")
            for bit_pin, net in zip(names, bits):
                if bit_pin not in view.pins:
                    fail(f"{path}: {cell} has no pin {bit_pin} ({name})")
                connections.append((bit_pin, net))
        take("sym", ")")
        take("sym", ";")
        if name in netlist.instances:
            fail(f"{path}: instance {name} appears twice")
        netlist.instances[name] = (cell, connections)

    for port in netlist.inputs:
        netlist.driver[port] = (None, port)
    for port in netlist.outputs:
        netlist.loads[port].append((None, port))
    for name, (cell, connections) in netlist.instances.items():
        view = views[cell]
        for pin, net in connections:
            if view.pins[pin]["direction"] == "output":
                if net in netlist.driver:
                    fail(f"{path}: net {net} has two drivers, {netlist.driver[net]} and {name}.{pin}")
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


# POWER, ACTIVITY, PARASITICS

def read_power(path):
    text = read_text(path, "power table")
    lines = text.splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path}: first line is not the expected header")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: expected 6 fields, found {len(fields)}: {line[:80]}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: a power value is not a number: {line[:80]}")
        if abs(total - (internal + switching + leakage)) > 1e-12 + 1e-6 * abs(total):
            fail(f"{path}:{number}: total_w is not the sum of its parts for {fields[0]}")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instance rows")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    code_lines = 0
    depth = 0
    for number, line in enumerate(read_text(path, "activity file").splitlines(), start=1):
        stripped = line.strip()
        if depth == 0 and stripped.startswith('set "::so::activity('):
            match = ACTIVITY_LINE.fullmatch(stripped)
            if not match:
                fail(f"{path}:{number}: activity line not understood: {stripped[:100]}")
            pin = match.group(1).replace("\\", "")
            try:
                values = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: activity values are not numbers: {stripped[:100]}")
            if pin in activity:
                fail(f"{path}:{number}: pin {pin} is set twice")
            activity[pin] = values
            continue
        if not stripped or stripped.startswith("#"):
            continue

        # The file ends with the loop that applies the array to the pins. Such
        # code is read past only while it never assigns the array itself.
        if re.search(r"\bset\s+\"?::so::activity|array\s+set", stripped):
            fail(f"{path}:{number}: activity assigned in a form that is not read: {stripped[:100]}")
        if depth == 0 and not re.match(r"(foreach|if|namespace|proc)\b", stripped):
            fail(f"{path}:{number}: line not understood: {stripped[:100]}")
        depth += stripped.count("{") - stripped.count("}")
        if depth < 0:
            fail(f"{path}:{number}: unbalanced braces")
        code_lines += 1
    if depth != 0:
        fail(f"{path}: file ends inside a block")
    if not activity:
        fail(f"{path}: no activity lines")
    return activity, code_lines


def read_spef(path):
    if not os.path.isfile(path):
        fail(f"missing parasitics: {path}")
    names = {}
    capacitance = {}
    in_map = False
    scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                factors = {"PF": 1.0, "FF": 1e-3}
                if len(parts) != 3 or parts[2].upper() not in factors:
                    fail(f"{path}: capacitance unit not understood: {line.strip()}")
                scale = float(parts[1]) * factors[parts[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*PORTS") and not line.startswith("*D_NET"):
                    parts = line.split()
                    if len(parts) == 2 and parts[0][1:].isdigit():
                        names[parts[0]] = parts[1]
                        continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) != 3:
                    fail(f"{path}: D_NET line not understood: {line.strip()}")
                if scale is None:
                    fail(f"{path}: no *C_UNIT ahead of the first D_NET")
                name = names.get(parts[1], parts[1])
                capacitance[re.sub(r"\\(.)", r"\1", name)] = float(parts[2]) * scale
    if not capacitance:
        fail(f"{path}: no D_NET sections")
    return capacitance


def read_gate_log(path):
    gates = []
    for number, line in enumerate(read_text(path, "gate share log").splitlines(), start=1):
        if not line.startswith("- gate "):
            continue
        parts = line.split()
        if len(parts) != 5 or not parts[3].isdigit() or not parts[4].isdigit():
            fail(f"{path}:{number}: gate line not understood: {line}")
        enabled, total = int(parts[3]), int(parts[4])
        if total == 0 or enabled > total:
            fail(f"{path}:{number}: gate {parts[2]} has {enabled} enabled of {total} cycles")
        gates.append((parts[2], enabled, total))
    if not gates:
        fail(f"{path}: no '- gate' lines")
    return gates


# CLOCK TREES

class ClockTrace:
    def __init__(self):
        self.cells = {}      # clock cell -> (clock, level, nearest upstream gate)
        self.nets = {}       # clock net -> (clock, driving cell or None)
        self.sinks = {}      # register or macro clock pin -> (clock, depth, gate, driver)
        self.other = []      # loads of clock nets that stop the trace
        self.conflicts = []


# A clock gate whose enables all come from tie-low cells passes no clock, and the timer sees no
# clock behind it, so sign-off does not count it in the clock network.
def held_off(netlist, view, connections, clock_pin):
    for pin, net in connections:
        if pin == clock_pin or view.pins[pin]["direction"] != "input":
            continue
        driver = netlist.driver.get(net)
        if driver is None or driver[0] is None or not netlist.instances[driver[0]][0].endswith("_tielo"):
            return False
    return True


def trace_clocks(netlist, views):
    trace = ClockTrace()
    for clock in CLOCK_PORTS:
        if clock not in netlist.inputs:
            fail(f"netlist has no input port {clock}")
        queue = collections.deque([(clock, None, 0, None)])
        while queue:
            net, source, level, gate = queue.popleft()
            if net in trace.nets:
                if trace.nets[net][0] != clock:
                    trace.conflicts.append(net)
                continue
            trace.nets[net] = (clock, source)
            for instance, pin in netlist.loads.get(net, []):
                if instance is None:
                    trace.other.append((clock, f"port {pin}"))
                    continue
                cell, connections = netlist.instances[instance]
                view = views[cell]
                outputs = [item for item in connections if view.pins[item[0]]["direction"] == "output"]
                if view.clock_gate and view.pins[pin]["clock"] and held_off(netlist, view, connections, pin):
                    trace.other.append((clock, f"{instance}.{pin} ({cell}, held off)"))
                elif view.clock_gate and view.pins[pin]["clock"]:
                    if instance in trace.cells:
                        trace.conflicts.append(instance)
                        continue
                    trace.cells[instance] = (clock, level + 1, gate)
                    for _, output in outputs:
                        queue.append((output, instance, level + 1, instance))
                elif view.buffer_like():
                    if instance in trace.cells:
                        trace.conflicts.append(instance)
                        continue
                    trace.cells[instance] = (clock, level + 1, gate)
                    for _, output in outputs:
                        queue.append((output, instance, level + 1, gate))
                elif (view.sequential or view.macro) and view.pins[pin]["clock"]:
                    key = (instance, pin)
                    if key in trace.sinks:
                        trace.conflicts.append(f"{instance}.{pin}")
                        continue
                    trace.sinks[key] = (clock, level, gate, source)
                else:
                    trace.other.append((clock, f"{instance}.{pin} ({cell})"))
    return trace


# UNITS

def name_unit(name):
    return name.split(".", 1)[0] if "." in name else None


def assign_units(netlist, views):
    units = {}
    for name in netlist.instances:
        unit = name_unit(name)
        if unit is None:
            view = views[netlist.instances[name][0]]
            if view.sequential or view.macro or view.clock_gate:
                unit = "top"
        if unit is not None:
            units[name] = unit

    # Sinks are the cells that carry a unit and the output ports. Each cell
    # without one takes the unit that most of the sinks in its forward cone belong to.
    sink_index = {}
    sink_unit = []

    def index_of(key, unit):
        if key not in sink_index:
            sink_index[key] = len(sink_unit)
            sink_unit.append(unit)
        return sink_index[key]

    def successors(name):
        cell, connections = netlist.instances[name]
        view = views[cell]
        for pin, net in connections:
            if view.pins[pin]["direction"] != "output":
                continue
            for load, load_pin in netlist.loads.get(net, []):
                yield load, load_pin

    reach = {}
    state = {}
    for start in netlist.instances:
        if start in units or start in reach:
            continue
        stack = [(start, iter(list(successors(start))))]
        state[start] = "open"
        bits = {start: 0}
        while stack:
            name, pending = stack[-1]
            advanced = False
            for load, load_pin in pending:
                if load is None:
                    bits[name] |= 1 << index_of(("port", load_pin), "ports")
                elif load in units:
                    bits[name] |= 1 << index_of(load, units[load])
                elif load in reach:
                    bits[name] |= reach[load]
                elif state.get(load) == "open":
                    fail(f"combinational loop through {load}")
                else:
                    state[load] = "open"
                    bits[load] = 0
                    stack.append((load, iter(list(successors(load)))))
                    advanced = True
                    break
            if advanced:
                continue
            stack.pop()
            reach[name] = bits.pop(name)
            state[name] = "done"
            if stack:
                bits[stack[-1][0]] |= reach[name]

    masks = collections.defaultdict(int)
    for index, unit in enumerate(sink_unit):
        masks[unit] |= 1 << index
    unreached = []
    for name, bits in reach.items():
        if bits == 0:
            unreached.append(name)
            continue
        counts = sorted(((bin(bits & mask).count("1"), unit) for unit, mask in masks.items() if bits & mask), reverse=True)
        leader_count, leader = counts[0]
        if leader == "ports":
            units[name] = "ports"
        elif len(counts) > 1 and leader_count < SHARED_RATIO * counts[1][0]:
            units[name] = "shared"
        else:
            units[name] = leader

    # Cells that drive no sink (antenna diodes, dangling outputs) go with their driver.
    for name in unreached:
        cell, connections = netlist.instances[name]
        view = views[cell]
        unit = "shared"
        for pin, net in connections:
            if view.pins[pin]["direction"] == "output":
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                continue
            unit = "ports" if driver[0] is None else units.get(driver[0], "shared")
            break
        units[name] = unit
    return units, len(unreached)


# TABLES

def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(value):
    return f"{value * 100:.1f}"


def grid(header, rows, left=(0,)):
    table = [[str(cell) for cell in header]] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]

    def line(char):
        return "+" + "+".join(char * (width + 2) for width in widths) + "+"

    def cells(row):
        parts = []
        for column, text in enumerate(row):
            parts.append(text.ljust(widths[column]) if column in left else text.rjust(widths[column]))
        return "| " + " | ".join(parts) + " |"

    out = [line("-"), cells(table[0]), line("=")]
    for row in table[1:]:
        out += [cells(row), line("-")]
    return "\n".join(out) + "\n"


def heading(text, char):
    return f"{text}\n{char * len(text)}\n"


def by_cell(names, cell_of):
    counts = collections.Counter(cell_of[name].replace("sg13g2_", "") for name in names)
    return ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def unit_order(totals):
    tail = ["top", "shared", "ports", "fill"]
    named = sorted((unit for unit in totals if unit not in tail), key=lambda unit: -totals[unit])
    return named + [unit for unit in tail if unit in totals]


def check_equal(what, first, second, tolerance=0.5e-6):
    if abs(first - second) > tolerance or mw(first) != mw(second):
        fail(f"{what}: {mw(first)} mW against {mw(second)} mW")


class Design:
    def __init__(self, args):
        self.args = args
        signoff = args.signoff
        self.power_path = os.path.join(signoff, "power", "instances.tsv")
        self.spef_path = os.path.join(signoff, "parasitics", SPEF_NAME)
        self.report_path = os.path.join(signoff, "report.json")
        self.macro_paths = sorted(glob.glob(os.path.join(signoff, "power", "macro*.lib")))
        if not self.macro_paths:
            fail(f"missing SRAM views: no macro*.lib in {os.path.join(signoff, 'power')}")
        self.liberty = args.liberty or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), STDCELL_LIBERTY)

        # READ INPUTS
        self.power = read_power(self.power_path)
        self.views = read_cell_views([self.liberty], macro=False)
        self.views.update(read_cell_views(self.macro_paths, macro=True))
        self.netlist = read_netlist(args.netlist, self.views)
        self.activity, self.activity_code = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
        self.wire_cap = read_spef(self.spef_path)
        self.gate_log = read_gate_log(args.gates) if args.gates else None
        for clock in CLOCK_PORTS:
            if clock not in self.activity:
                fail(f"no activity for clock port {clock}")

        # MATCH POWER ROWS TO THE NETLIST
        self.cell_of = {}
        self.fill = set()
        for name, (cell, *_) in self.power.items():
            if name in self.netlist.instances:
                if self.netlist.instances[name][0] != cell:
                    fail(f"{name} is {cell} in the power table and {self.netlist.instances[name][0]} in the netlist")
            else:
                view = self.views.get(cell)
                if view is None or view.macro or not view.physical_only():
                    fail(f"instance {name} ({cell}) of the power table is not in the netlist")
                self.fill.add(name)
            self.cell_of[name] = cell
        missing = [name for name in self.netlist.instances if name not in self.power]
        if missing:
            fail(f"{len(missing)} netlist instances have no power row, first {missing[0]}")

        # CLASSIFY
        self.trace = trace_clocks(self.netlist, self.views)
        self.units, self.unreached = assign_units(self.netlist, self.views)
        self.group_of = {}
        for name in self.power:
            view = self.view(name)
            if name in self.fill:
                self.units[name] = "fill"
                self.group_of[name] = "fill"
            elif view.macro:
                self.group_of[name] = "macro"
            elif name in self.trace.cells:
                self.group_of[name] = "clock"
            elif view.sequential:
                self.group_of[name] = "sequential"
            else:
                self.group_of[name] = "combinational"
        self.sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, (_, internal, switching, leakage, _) in self.power.items():
            entry = self.sums[self.group_of[name]]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
        self.total = sum(row[4] for row in self.power.values())

        self.registers = [name for name in self.netlist.instances if self.view(name).sequential]
        self.clock_pin = {}
        for (instance, pin), record in self.trace.sinks.items():
            self.clock_pin.setdefault(instance, (pin, record))
        self.register_class = {}
        self.untraced = []
        for name in self.registers:
            if name not in self.clock_pin:
                self.untraced.append(name)
                self.register_class[name] = "free-running"
            elif self.clock_pin[name][1][2] is not None:
                self.register_class[name] = "gated"
            elif ENABLE_TYPE.search(name):
                self.register_class[name] = "enable"
            else:
                self.register_class[name] = "free-running"

    def view(self, name):
        return self.views[self.cell_of[name]]

    def dynamic(self, name):
        return self.power[name][1] + self.power[name][2]

    def pin_activity(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            fail(f"no activity for pin {key}")
        return self.activity[key]

    def group_total(self, key):
        return sum(self.sums[key][1:])


def power_by_group(design):
    sums, total = design.sums, design.total
    groups = [("clock", "Clock network"), ("sequential", "Sequential"), ("combinational", "Combinational"),
              ("macro", "Macro (SRAM)"), ("fill", "Fill (not in netlist)")]
    rows = []
    table_total = 0.0
    for key, label in groups:
        count, internal, switching, _ = sums[key]
        table_total += internal + switching
        rows.append([label, f"{count:,}", mw(internal), mw(switching), mw(internal + switching),
                     percent((internal + switching) / total)])
    leakage = sum(entry[3] for entry in sums.values())
    table_total += leakage
    rows.append(["Leakage (every cell)", "", "", "", mw(leakage), percent(leakage / total)])
    rows.append(["Total", f"{len(design.power):,}", mw(sum(entry[1] for entry in sums.values())),
                 mw(sum(entry[2] for entry in sums.values())), mw(table_total), percent(table_total / total)])
    check_equal("power by group against the power table", table_total, total)
    text = [heading("Power by group", "-"),
            grid(["Group", "Cells", "Internal", "Switching", "Power", "Share (%)"], rows),
            "Power is internal plus switching, and leakage is given once for every cell. "
            "The clock network is every cell reached from a clock port through buffers, "
            "inverters and clock gates.\n"]

    # Sign-off's own figures put each group's leakage into the group.
    if not os.path.isfile(design.report_path):
        text.append("The run folder has no sign-off report, so the total was not compared with it.\n")
        return text
    with open(design.report_path) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{design.report_path}: no power_mw figure")
    check_equal("power table against the sign-off report", total, figures["power_mw"] / 1e3)
    compared = []
    for key, figure in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                        ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")):
        if figure in figures:
            check_equal(f"{key} group against the sign-off report", design.group_total(key), figures[figure] / 1e3)
            compared.append(key)
    named = ", ".join(compared[:-1]) + " and " + compared[-1] if len(compared) > 1 else "".join(compared) or "none of the"
    text.append(f"The sign-off report gives {figures['power_mw']:.3f} mW, and its {named} figures, which hold "
                f"their leakage, agree with these groups to 0.001 mW.\n")
    return text


def power_by_unit(design):
    sums = collections.defaultdict(lambda: collections.defaultdict(float))
    cells = collections.Counter()
    for name, row in design.power.items():
        unit = design.units[name]
        group = design.group_of[name]
        cells[unit] += 1
        sums[unit]["combinational" if group == "fill" else group] += design.dynamic(name)
        sums[unit]["leakage"] += row[3]
        sums[unit]["total"] += row[4]
    columns = ["clock", "sequential", "combinational", "macro", "leakage", "total"]
    rows = []
    for unit in unit_order({unit: values["total"] for unit, values in sums.items()}):
        rows.append([unit, f"{cells[unit]:,}", *(mw(sums[unit][key]) for key in columns)])
    totals = {key: sum(values[key] for values in sums.values()) for key in columns}
    check_equal("power by unit against the power table", totals["total"], design.total)
    rows.append(["Total", f"{sum(cells.values()):,}", *(mw(totals[key]) for key in columns)])
    unnamed = sum(1 for name in design.netlist.instances if name_unit(name) is None)
    return [heading("Power by unit", "-"),
            grid(["Unit", "Cells", "Clock network", "Sequential", "Combinational", "Macro", "Leakage", "Total"], rows),
            f"The unit is the first part of the instance name. The {unnamed:,} cells whose names carry none "
            f"(synthesis and layout names) take the unit that most of the named cells and output ports in "
            f"their forward cone belong to. A cell whose leading unit has less than {SHARED_RATIO} times the "
            f"sinks of the next is shared, and one that feeds mostly output ports is under ports. "
            f"{design.unreached} cells drive no sink and take the unit of their input's driver.\n"]


def registers_by_unit(design):
    classes = ["gated", "enable", "free-running"]
    table = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for name in design.registers:
        for unit in (design.units[name], "Total"):
            entry = table[unit][design.register_class[name]]
            entry[0] += 1
            entry[1] += design.power[name][4]
    totals = {unit: sum(entry[1] for entry in values.values()) for unit, values in table.items() if unit != "Total"}
    rows = []
    for unit in unit_order(totals) + ["Total"]:
        values = table[unit]
        count = sum(values[key][0] for key in classes)
        row = [unit]
        for key in classes:
            row += [f"{values[key][0]:,}", mw(values[key][1])]
        row += [f"{count:,}", mw(sum(values[key][1] for key in classes)),
                percent(values["gated"][0] / count) if count else "-"]
        rows.append(row)
    if len(design.registers) != design.sums["sequential"][0]:
        fail(f"{len(design.registers)} registers against {design.sums['sequential'][0]} sequential cells")
    check_equal("register power against the sequential group", sum(totals.values()), design.group_total("sequential"))
    return [heading("Registers by unit", "-"),
            grid(["Unit", "Gated", "Gated power", "Enable", "Enable power", "Free-running", "Free-running power",
                  "Registers", "Power", "Gated (%)"], rows),
            "Power is the registers' own total with leakage. A register is gated when its clock pin hangs "
            "below a clock gate, and has an enable when synthesis gave it an enable type "
            "(for example ``$_DFFE_PP_`` or ``$_SDFFE_PP0P_``). "
            f"{len(design.untraced)} registers have a clock pin that no clock port reaches.\n"]


def register_banks(design, shown=40):
    classes = ["gated", "enable", "free-running"]
    banks = collections.defaultdict(list)
    for name in design.registers:
        banks[INDEX.sub("[]", name.split("$", 1)[0])].append(name)
    rows = []
    for bank, members in banks.items():
        bank_power = sum(design.power[name][4] for name in members)
        q_toggles = clock_toggles = port_toggles = 0.0
        for name in members:
            pin, record = design.clock_pin.get(name, ("CLK", None))
            q_toggles += design.pin_activity(name, "Q")[0]
            clock_toggles += design.pin_activity(name, pin)[0]
            if record is not None:
                port_toggles += design.activity[record[0]][0]
        kinds = collections.Counter(design.register_class[name] for name in members)
        kind = next(iter(kinds)) if len(kinds) == 1 else ", ".join(f"{key} {kinds[key]}" for key in classes if kinds[key])
        per_cycle = f"{2 * q_toggles / clock_toggles:.3f}" if clock_toggles else "-"
        clock_share = percent(clock_toggles / port_toggles) if port_toggles else "-"
        rows.append((bank_power, [bank, kind, f"{len(members):,}", mw(bank_power), per_cycle, clock_share]))
    rows.sort(key=lambda item: -item[0])
    return [heading("Register banks", "-"),
            grid(["Bank", "Class", "Registers", "Power", "Q toggles per cycle", "Clock at pin (%)"],
                 [row for _, row in rows[:shown]], left=(0, 1)),
            f"The {shown} largest of {len(banks):,} banks by power. A bank holds every register of one base "
            f"name with its indices stripped. Q toggles per cycle are counted over the cycles that reach the "
            f"clock pin (the Q toggle rate over half the clock pin toggle rate), and the last column gives that "
            f"clock pin rate as a share of its clock port's.\n"]


def clock_gates(design):
    gate_names = [name for name in design.netlist.instances if design.view(name).clock_gate]
    gated_under = collections.defaultdict(list)
    for name in design.registers:
        if design.register_class[name] == "gated":
            gated_under[design.clock_pin[name][1][2]].append(name)
    grouped = collections.defaultdict(list)
    unmatched = []
    for path, enabled, cycles in design.gate_log:
        match = next((name for name in gate_names if path == name or path.endswith("." + name)), None)
        if match is None:
            unmatched.append(path)
            continue
        grouped[INDEX.sub("[]", match)].append((match, enabled / cycles))

    def register_power(members):
        return sum(design.power[register][4] for gate, _ in members for register in gated_under[gate])

    rows = []
    for group, members in sorted(grouped.items(), key=lambda item: -register_power(item[1])):
        shares = [share for _, share in members]
        registers = sum(len(gated_under[gate]) for gate, _ in members)
        rows.append([group, len(members), f"{100 * sum(shares) / len(shares):.2f}", f"{100 * max(shares):.2f}",
                     f"{registers:,}", mw(register_power(members)),
                     mw(sum(design.power[gate][4] for gate, _ in members))])
    logged = {name for members in grouped.values() for name, _ in members}
    return [heading("Clock gates", "-"),
            grid(["Gate group", "Gates", "Mean enabled (%)", "Max enabled (%)", "Registers", "Register power",
                  "Gate power"], rows),
            f"Enabled shares are read from ``{os.path.abspath(design.args.gates)}``. The log holds "
            f"{len(design.gate_log)} gates, {len(unmatched)} of them not found in the netlist, and "
            f"{len([name for name in gate_names if name not in logged])} netlist gates are missing from it. "
            f"Power includes leakage.\n"]


def clock_trees(design):
    trace, views, cell_of = design.trace, design.views, design.cell_of
    text = [heading("Clock trees", "-")]

    def pin_cap(net):
        return sum(views[cell_of[instance]].pins[pin]["capacitance"]
                   for instance, pin in design.netlist.loads.get(net, []) if instance is not None)

    def net_level(net):
        source = trace.nets[net][1]
        return 0 if source is None else trace.cells[source][1]

    def net_unit(net):
        source = trace.nets[net][1]
        return "port" if source is None else design.units[source]

    def tree_row(label, cells, nets, sinks, levels, by_type=True):
        buffers = [name for name in cells if not views[cell_of[name]].clock_gate]
        row = [label, f"{len(buffers):,}"]
        if by_type:
            row.append(by_cell(buffers, cell_of) or "-")
        row.append(f"{len(cells) - len(buffers):,}")
        if levels is not None:
            row.append(levels)
        row += [f"{sum(design.wire_cap[net] for net in nets):.3f}", f"{sum(pin_cap(net) for net in nets):.3f}",
                mw(sum(design.dynamic(name) for name in cells)),
                f"{sum(1 for key in sinks if views[cell_of[key[0]]].sequential):,}",
                f"{sum(1 for key in sinks if views[cell_of[key[0]]].macro):,}"]
        return row

    clock_power = 0.0
    for clock in CLOCK_PORTS:
        cells = [name for name, record in trace.cells.items() if record[0] == clock]
        nets = [net for net, record in trace.nets.items() if record[0] == clock]
        sinks = {key: record for key, record in trace.sinks.items() if record[0] == clock}
        missing = [net for net in nets if net not in design.wire_cap]
        if missing:
            fail(f"clock net {missing[0]} has no D_NET in {design.spef_path}")
        clock_power += sum(design.dynamic(name) for name in cells)
        depth = max([record[1] for record in sinks.values()] or [0])

        # Levels
        rows = []
        for level in range(depth + 1):
            rows.append(tree_row(str(level), [name for name in cells if trace.cells[name][1] == level],
                                 [net for net in nets if net_level(net) == level],
                                 [key for key, record in sinks.items() if record[1] == level], None))
        text.append(heading(f"{clock} by level", "~"))
        text.append(grid(["Level", "Buffers and inverters", "Cells", "Gates", "Wire cap", "Pin cap", "Power",
                          "Register pins", "Macro pins"], rows, left=(0, 2)))

        # Units
        tree_units = {design.units[name] for name in cells} | {net_unit(net) for net in nets}
        tree_units |= {design.units[key[0]] for key in sinks}
        rows = []
        for unit in sorted(tree_units, key=lambda unit: (unit in ("shared", "port"), unit == "port", unit)):
            unit_sinks = [key for key in sinks if design.units[key[0]] == unit]
            levels = max(sinks[key][1] for key in unit_sinks) if unit_sinks else "-"
            rows.append(tree_row(unit, [name for name in cells if design.units[name] == unit],
                                 [net for net in nets if net_unit(net) == unit], unit_sinks, levels))
        rows.append(tree_row("Total", cells, nets, list(sinks), depth))
        rows[-1][2] = ""
        text.append(heading(f"{clock} by unit", "~"))
        text.append(grid(["Unit", "Buffers and inverters", "Cells", "Gates", "Levels", "Wire cap", "Pin cap",
                          "Power", "Register pins", "Macro pins"], rows, left=(0, 2)))
    check_equal("clock trees against the clock network group", clock_power,
                design.sums["clock"][1] + design.sums["clock"][2])

    other = collections.Counter(clock for clock, _ in trace.other)
    stops = " (" + ", ".join(f"{clock} {count}" for clock, count in sorted(other.items())) + ")" if other else ""
    text.append("Level 0 is the clock port, and a cell at level n is the nth from the port. A unit row holds "
                "the clock cells assigned to that unit, the nets they drive and the sinks of that unit, and its "
                "levels are the depth of the deepest of those sinks. Wire capacitance is the total of the "
                "extracted nets, pin capacitance the input pins on them. Power is internal plus switching of "
                f"the clock cells. Other loads of clock nets, where the trace stopped: {len(trace.other)}{stops}. Cells or "
                f"nets reached from two clocks: {len(trace.conflicts)}.\n")
    if trace.other:
        text.append("".join(f"- {clock}: {where}\n" for clock, where in sorted(trace.other)[:20]))
    return text


def srams(design):
    macros = sorted(name for name in design.netlist.instances if design.view(name).macro)
    rows = []
    for name in macros:
        _, internal, switching, leakage, total = design.power[name]
        rows.append([name, design.cell_of[name], mw(internal), mw(switching), mw(leakage), mw(total)])
    macro_total = sum(design.power[name][4] for name in macros)
    check_equal("SRAM power against the macro group", macro_total, design.group_total("macro"))
    rows.append(["Total", "", *(mw(sum(design.power[name][index] for name in macros)) for index in (1, 2, 3)),
                 mw(macro_total)])
    text = [heading("SRAMs", "-"),
            grid(["Instance", "Cell", "Internal", "Switching", "Leakage", "Total"], rows, left=(0, 1))]

    rows = []
    for name in macros:
        view = design.view(name)

        def duty(pin):
            return percent(design.pin_activity(name, pin)[1]) if pin in view.pins else "-"

        for pin in sorted(pin for pin in view.pins if view.pins[pin]["clock"] and re.fullmatch(r"[A-Z]_CLK", pin)):
            port = pin[0]
            record = design.trace.sinks.get((name, pin))
            clock = record[0] if record else "-"
            cycles = percent(design.pin_activity(name, pin)[0] / design.activity[clock][0]) if record else "-"
            enable = design.pin_activity(name, f"{port}_MEN")[1]
            rows.append([name, port, clock, (record[2] or "-") if record else "-", cycles, percent(enable),
                         percent(1 - enable), duty(f"{port}_WEN"), duty(f"{port}_REN")])
    text.append(grid(["Instance", "Port", "Clock", "Gate", "Clock cycles (%)", "Access (%)", "Idle (%)",
                      "WEN high (%)", "REN high (%)"], rows, left=(0, 1, 2, 3)))
    text.append("Clock cycles are the toggle rate at the macro clock pin as a share of its clock port's. "
                "Access is the share of time with the port's macro enable high, and idle the rest.\n")
    return text


def hold_and_repair(design):
    kinds = ["clock network", "hold", "repair", "synthesis logic", "other"]
    prefixes = collections.defaultdict(collections.Counter)
    prefix_cells = collections.defaultdict(collections.Counter)
    table = collections.defaultdict(lambda: {"hold": [0, 0.0], "repair": [0, 0.0]})
    for name in design.netlist.instances:
        if name_unit(name) is not None:
            continue
        view = design.view(name)
        prefix = "_*_" if SYNTHESIS_NAME.fullmatch(name) else re.match(r"\D*", name).group(0) + "*"
        if name in design.trace.cells:
            kind = "clock network"
        elif prefix == "_*_":
            kind = "synthesis logic"
        elif name.startswith("hold") or view.name.startswith("sg13g2_dlygate"):
            kind = "hold"
        elif view.buffer_like():
            kind = "repair"
        else:
            kind = "other"
        prefixes[prefix][kind] += 1
        prefix_cells[prefix][view.name.replace("sg13g2_", "")] += 1
        if kind in ("hold", "repair"):
            for unit in (design.units[name], "Total"):
                entry = table[unit][kind]
                entry[0] += 1
                entry[1] += design.power[name][4]
    totals = {unit: values["hold"][1] + values["repair"][1] for unit, values in table.items() if unit != "Total"}
    rows = []
    for unit in unit_order(totals) + ["Total"]:
        values = table[unit]
        rows.append([unit, f"{values['hold'][0]:,}", mw(values["hold"][1]), f"{values['repair'][0]:,}",
                     mw(values["repair"][1])])
    text = [heading("Hold and repair buffers", "-"),
            grid(["Unit", "Hold cells", "Hold power", "Repair cells", "Repair power"], rows),
            "Hold cells are the cells named ``hold*`` and every other delay cell with a layout name off the "
            "clock trees. Repair cells are the other buffers and inverters with a layout name on data nets. "
            "Buffers and inverters that synthesis named are left with its logic. Power includes leakage.\n"]

    rows = []
    for prefix in sorted(prefixes, key=lambda key: -sum(prefixes[key].values())):
        counts = prefixes[prefix]
        cells = ", ".join(f"{count} {cell}" for cell, count in prefix_cells[prefix].most_common(4))
        if len(prefix_cells[prefix]) > 4:
            cells += f" and {len(prefix_cells[prefix]) - 4} more types"
        rows.append([prefix, f"{sum(counts.values()):,}", *(f"{counts[kind]:,}" for kind in kinds), cells])
    rows.append(["Total", f"{sum(sum(counts.values()) for counts in prefixes.values()):,}",
                 *(f"{sum(counts[kind] for counts in prefixes.values()):,}" for kind in kinds), ""])
    absent = [prefix + "*" for prefix in ("rebuffer", "split", "wire", "buffer", "input", "output", "hold")
              if prefix + "*" not in prefixes]
    text.append(grid(["Name prefix", "Cells", *(kind.capitalize() for kind in kinds), "Cells by type"], rows,
                     left=(0, len(kinds) + 2)))
    text.append("The table holds every instance name without a unit, by the part before its first digit."
                + (f" No cell is named {', '.join(absent)}." if absent else "") + "\n")
    return text


def build_report(args):
    design = Design(args)
    text = [heading("Power breakdown of " + design.netlist.module, "="),
            f"Sign-off run ``{os.path.abspath(args.signoff)}`` and netlist ``{os.path.abspath(args.netlist)}``. "
            f"The power table holds {len(design.power):,} instances and adds up to {mw(design.total)} mW. "
            f"Power is in mW and capacitance in pF.\n"]
    text += power_by_group(design)
    text += power_by_unit(design)
    text += registers_by_unit(design)
    text += register_banks(design)
    if design.gate_log:
        text += clock_gates(design)
    text += clock_trees(design)
    text += srams(design)
    text += hold_and_repair(design)
    text.append(heading("Inputs read", "-"))
    text.append("\n".join([
        f"- Power table: {len(design.power):,} rows, {len(design.fill):,} of them fill cells that the netlist "
        f"does not hold.",
        f"- Netlist: {len(design.netlist.instances):,} instances.",
        f"- Activity: {len(design.activity):,} pins, and {design.activity_code} lines of the loop that applies them.",
        f"- Parasitics: {len(design.wire_cap):,} nets from ``{SPEF_NAME}``.",
        f"- Liberty: ``{design.liberty}`` and "
        f"{', '.join('``' + os.path.basename(path) + '``' for path in design.macro_paths)}.",
    ]) + "\n")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off power table down into tables.")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--gates", help="bench log with the clock gate shares")
    parser.add_argument("--liberty", help="standard cell Liberty (default: the PDK's typical corner)")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()
    try:
        report = build_report(args)
    except InputError as error:
        print(f"power_tables: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(report)
    print(f"power_tables: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
