import re
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|([(){},;.:])|(\d+'[bhd][0-9a-fA-FxzXZ_]+)|(\d+)")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


def db_name(text, escaped):
    """A Verilog name as the layout database writes it: escaped names keep their brackets
    as plain characters, so they are marked with a backslash there."""
    if escaped:
        return text.replace("[", "\\[").replace("]", "\\]")
    return text


class Netlist:
    """A flat gate-level netlist: ports, and instances with their pin to net connections."""

    def __init__(self, path, library):
        self.library = library
        self.ports = {}
        self.instances = {}
        self._parse(Path(path).read_text())
        self._index()

    def _tokens(self, text):
        for match in TOKEN.finditer(COMMENT.sub(" ", text)):
            escaped, word, index, mark, constant, number = match.groups()
            if escaped is not None:
                yield ("name", db_name(escaped, True))
            elif word is not None:
                yield ("name", word)
            elif index is not None:
                yield ("index", index.replace(" ", ""))
            elif constant is not None:
                yield ("const", constant)
            elif number is not None:
                yield ("number", number)
            else:
                yield ("mark", mark)

    def _parse(self, text):
        tokens = list(self._tokens(text))
        position = 0

        def take():
            nonlocal position
            token = tokens[position]
            position += 1
            return token

        def peek():
            return tokens[position] if position < len(tokens) else ("end", None)

        def reference():
            kind, value = take()
            if kind == "const":
                return [value]
            if kind == "mark" and value == "{":
                bits = []
                while True:
                    bits.extend(reference())
                    kind, value = take()
                    if value == "}":
                        return bits
            if kind != "name":
                raise ValueError(f"unexpected {value} in a connection")
            if peek()[0] == "index":
                index = take()[1]
                if ":" in index:
                    high, low = (int(part) for part in index[1:-1].split(":"))
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                return [f"{value}{index}"]
            return [value]

        while position < len(tokens):
            kind, value = take()
            if value == "module":
                take()
                while take()[1] != ";":
                    pass
            elif value in ("input", "output", "inout", "wire"):
                width = None
                if peek()[0] == "index":
                    width = take()[1]
                names = []
                while True:
                    kind, name = take()
                    if name == ";":
                        break
                    if kind == "name":
                        names.append(name)
                if value == "wire":
                    continue
                for name in names:
                    if width:
                        high, low = (int(part) for part in width[1:-1].split(":"))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = value
                    else:
                        self.ports[name] = value
            elif value == "endmodule":
                break
            elif kind == "name":
                master = value
                if peek()[1] == "#":
                    raise ValueError("parameters are not expected in a gate netlist")
                name = take()[1]
                if take()[1] != "(":
                    raise ValueError(f"instance {name}: no pin list")
                pins = {}
                while True:
                    kind, mark = take()
                    if mark == ")":
                        break
                    if mark == ",":
                        continue
                    if mark != ".":
                        raise ValueError(f"instance {name}: pins are expected by name")
                    pin = take()[1]
                    take()
                    if peek()[1] == ")":
                        take()
                        continue
                    bits = reference()
                    take()
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if take()[1] != ";":
                    raise ValueError(f"instance {name}: no closing semicolon")
                self.instances[name] = (master, pins)

    def _index(self):
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net[0].isdigit():
                    continue
                if self.library.is_output(master, pin):
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]


class View(Netlist):
    """A netlist built from instances and ports held in memory."""

    def __init__(self, instances, ports, library):
        self.library = library
        self.ports = dict(ports)
        self.instances = instances
        self._index()


class Library:
    """Pin directions and functions of the cells and macros, from their Liberty files."""

    def __init__(self, paths):
        self.outputs = {}
        self.functions = {}
        for path in paths:
            self._read(Path(path).read_text())

    def _read(self, text):
        cell = None
        pin = None
        for line in text.splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = match[1]
                self.outputs.setdefault(cell, set())
                pin = None
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match and cell:
                pin = match[2]
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                if match[1] == "output":
                    self.outputs[cell].add(re.sub(r"\[.*", "", pin))
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                self.functions[(cell, pin)] = match[1]

    def is_output(self, master, pin):
        return re.sub(r"\[.*", "", pin) in self.outputs.get(master, ())

    def output_pins(self, master):
        return self.outputs.get(master, set())


def is_buffer(master):
    return master.startswith("sg13g2_buf_")


def is_delay(master):
    return master.startswith("sg13g2_dlygate")


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


def is_register(master):
    return re.match(r"sg13g2_s?df", master) is not None


def is_clock_gate(master):
    return re.match(r"sg13g2_s?lgcp", master) is not None


def is_macro(master):
    return master.startswith("RM_")


def is_tie(master):
    return master in ("sg13g2_tiehi", "sg13g2_tielo")


def is_diode(master):
    return master.startswith("sg13g2_antenna")


def register_name(name):
    """A register without the suffix that synthesis gives its kind of flop."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)
