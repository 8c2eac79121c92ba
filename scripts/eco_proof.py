import os
import re
import subprocess
from pathlib import Path

from netlist import is_clock_gate, is_macro, is_register, register_name

YOSYS_SCRIPT = """read_liberty -ignore_miss_func {cell_lib}
read_verilog left.v
read_verilog right.v
read_verilog miter.v
hierarchy -top miter
flatten
techmap
opt -fast
aigmap
opt_clean
write_aiger -symbols miter.aig
"""


def source_key(netlist, net):
    """Name of the free input that stands for a register, macro, clock gate or port output."""
    driver = netlist.driver.get(net)
    if driver is None:
        return None
    instance, pin = driver
    if instance == "port":
        return "p_" + pin
    master = netlist.master(instance)
    if is_register(master):
        return f"r_{register_name(instance)}_{pin}"
    if is_macro(master) or is_clock_gate(master):
        return f"a_{instance}_{pin}"
    return None


def cone(netlist, ends):
    """Instances between the free inputs and the given nets."""
    instances = set()
    seen = set()
    stack = list(ends)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if source_key(netlist, net) is not None:
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        instance, _ = driver
        if instance in instances:
            continue
        instances.add(instance)
        master, pins = netlist.instances[instance]
        stack.extend(each for pin, each in pins.items() if not netlist.library.is_output(master, pin) and not each[0].isdigit())
    return instances


def cut_module(name, netlist, prefix, inputs, ends, instances):
    """The logic between the free inputs and the endpoints, as a module with fixed ports."""
    def wire(net):
        return f"\\{prefix}{net} "

    lines = [f"module {name}(" + ", ".join([f"\\{key} " for key in inputs] + [f"\\e_{index} " for index in range(len(ends))]) + ");"]
    lines.extend(f"  input \\{key} ;" for key in inputs)
    lines.extend(f"  output \\e_{index} ;" for index in range(len(ends)))
    nets = set(ends)
    for instance in instances:
        nets.update(net for net in netlist.pins(instance).values() if not net[0].isdigit())
    lines.extend(f"  wire {wire(net)};" for net in sorted(nets))
    for net in sorted(nets):
        key = source_key(netlist, net)
        if key is not None:
            lines.append(f"  assign {wire(net)} = \\{key} ;")
    for index, net in enumerate(ends):
        lines.append(f"  assign \\e_{index}  = {wire(net)};")
    for instance in sorted(instances):
        master, pins = netlist.instances[instance]
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in pins.items() if not net[0].isdigit())
        lines.append(f"  {master} \\{prefix}{instance}  ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(left, left_ends, right, right_ends, keys, folder, cell_lib):
    """Endpoints (keys) whose logic is not proven equal in the two netlists, by a combinational
    miter with registers, macros and ports as shared free inputs, swept with ABC's fraig."""
    left_nets = [left_ends[key] for key in keys]
    right_nets = [right_ends[key] for key in keys]
    proven = miter(left, left_nets, right, right_nets, [False] * len(keys), folder, cell_lib)
    return [key for key, result in zip(keys, proven) if not result]


def prove_pairs(left, right, pairs, folder, cell_lib):
    """For each pair (left net, right net, inverted), whether the two nets are proven equal,
    or complementary where inverted, over the shared free inputs."""
    return miter(left, [pair[0] for pair in pairs], right, [pair[1] for pair in pairs],
                 [pair[2] for pair in pairs], folder, cell_lib)


def miter(left, left_nets, right, right_nets, inverted, folder, cell_lib):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    left_cone = cone(left, left_nets)
    right_cone = cone(right, right_nets)
    inputs = set()
    for netlist, instances, ends in ((left, left_cone, left_nets), (right, right_cone, right_nets)):
        nets = set(ends)
        for instance in instances:
            nets.update(netlist.pins(instance).values())
        inputs.update(key for key in map(lambda net: source_key(netlist, net), nets) if key is not None)
    inputs = sorted(inputs)
    count = len(left_nets)
    (folder / "left.v").write_text(cut_module("left", left, "l_", inputs, left_nets, left_cone))
    (folder / "right.v").write_text(cut_module("right", right, "r_", inputs, right_nets, right_cone))

    lines = ["module miter(" + ", ".join([f"\\{key} " for key in inputs] + [f"\\x_{index} " for index in range(count)]) + ");"]
    lines.extend(f"  input \\{key} ;" for key in inputs)
    for index in range(count):
        lines.append(f"  output \\x_{index} ;")
        lines.append(f"  wire \\a_{index} , \\b_{index} ;")
    for module, side in (("left", "a"), ("right", "b")):
        connections = [f".\\{key} (\\{key} )" for key in inputs] + [f".\\e_{index} (\\{side}_{index} )" for index in range(count)]
        lines.append(f"  {module} u_{module} (" + ", ".join(connections) + ");")
    for index in range(count):
        operator = "~^" if inverted[index] else "^"
        lines.append(f"  assign \\x_{index}  = \\a_{index}  {operator} \\b_{index} ;")
    lines.append("endmodule")
    (folder / "miter.v").write_text("\n".join(lines) + "\n")
    (folder / "miter.ys").write_text(YOSYS_SCRIPT.format(cell_lib=cell_lib))

    environment = dict(os.environ, TMPDIR="/tmp")
    with open(folder / "yosys.log", "w") as log:
        subprocess.run(["yosys", "-q", "miter.ys"], cwd=folder, env=environment, stdout=log, stderr=subprocess.STDOUT, check=True)
    with open(folder / "abc.log", "w") as log:
        subprocess.run(["yosys-abc", "-c", "read miter.aig; strash; fraig -C 5000; write_blif swept.blif"],
                       cwd=folder, env=environment, stdout=log, stderr=subprocess.STDOUT, check=True)

    # An output that the sweep leaves as constant 0 is proven; any other is not.
    tables = {}
    lines = (folder / "swept.blif").read_text().replace("\\\n", " ").split("\n")
    for index, line in enumerate(lines):
        if line.startswith(".names"):
            signals = line.split()[1:]
            rows = []
            for row in lines[index + 1:]:
                if not row.strip() or row.startswith("."):
                    break
                rows.append(row.split())
            tables[signals[-1]] = (signals[:-1], rows)

    def zero(signal, depth=0):
        if signal not in tables or depth > 8:
            return False
        inputs, rows = tables[signal]
        if not inputs:
            return rows in ([], [["0"]])
        if len(inputs) == 1 and rows == [["1", "1"]]:
            return zero(inputs[0], depth + 1)
        if len(inputs) == 1 and rows == [["0", "1"]]:
            return one(inputs[0], depth + 1)
        return False

    def one(signal, depth=0):
        if signal not in tables or depth > 8:
            return False
        inputs, rows = tables[signal]
        if not inputs:
            return rows == [["1"]]
        if len(inputs) == 1 and rows == [["1", "1"]]:
            return one(inputs[0], depth + 1)
        if len(inputs) == 1 and rows == [["0", "1"]]:
            return zero(inputs[0], depth + 1)
        return False

    outputs = [f"x_{index}" for index in range(count)]
    missing = [name for name in outputs if name not in tables]
    if missing:
        raise SystemExit(f"the swept miter in {folder} lacks {len(missing)} outputs, such as {missing[0]}")
    return [zero(name) for name in outputs]
