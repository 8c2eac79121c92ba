#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import sys
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 50.0                  # um, spatial buckets
VIA_REACH = 0.5             # um, a via node may sit this far outside the via
ON_WIRE = 0.005             # um


class Unreadable(Exception):
    pass


# TECHNOLOGY
def read_technology(path):
    """Routing and cut layers in order, their current limits, and the fixed vias."""
    text = path.read_text(errors="replace")
    layers, limits, vias = [], {}, {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind.group(1)))
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density:
            if not re.fullmatch(r"\s*[\d.eE+-]+\s*", density.group(1)):
                raise Unreadable(f"{path.name}: {name} has a current table, which is not read")
            limits[name] = float(density.group(1))
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1", text, re.S | re.M):
        cuts, layer_names, layer = 0, [], None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
                layer_names.append(layer)
            elif re.match(r"\s*RECT", line) and layer and dict(layers).get(layer) == "CUT":
                cuts += 1
        vias[name] = (layer_names, cuts)
    return layers, limits, vias


# LAYOUT
def tokens_of(text):
    return re.findall(r"[()]|[^\s()]+", text)


def read_def(path):
    text = path.read_text(errors="replace")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise Unreadable(f"{path.name}: no UNITS")
    scale = 1.0 / int(units.group(1))

    via_defs = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
        size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", statement)
        spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", statement)
        if not (layers and size and spacing):
            raise Unreadable(f"{path.name}: via {words[1]} is not a generated via")
        enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        margin_x, margin_y = 0, 0
        if enclosure:
            below_x, below_y, above_x, above_y = (int(value) for value in enclosure.groups())
            margin_x, margin_y = max(below_x, above_x), max(below_y, above_y)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = (columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1)) + 2 * margin_x) * scale
        height = (rows * int(size.group(2)) + (rows - 1) * int(spacing.group(2)) + 2 * margin_y) * scale
        via_defs[words[1]] = ([layers.group(1), layers.group(2), layers.group(3)], rows * columns, width, height)

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:FIXED|PLACED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                          statement, re.S)
        if found:
            components[found.group(1)] = (found.group(2), int(found.group(3)) * scale,
                                          int(found.group(4)) * scale, found.group(5))

    nets = {}
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path.name}: no SPECIALNETS")
    for statement in section.group(1).split(";"):
        words = tokens_of(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        wires, vias = [], []
        position = 0
        while position < len(words):
            if words[position] in ("ROUTED", "NEW", "FIXED", "COVER") and position + 2 < len(words):
                layer, width = words[position + 1], int(words[position + 2]) * scale
                position += 3
                while position + 2 < len(words) and words[position] == "+" and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                    position += 3
                points, via = [], None
                while position < len(words) and words[position] not in ("NEW", "+"):
                    if words[position] == "(":
                        x_word, y_word = words[position + 1], words[position + 2]
                        end = words.index(")", position)
                        last = points[-1] if points else (None, None)
                        x = last[0] if x_word == "*" else int(x_word) * scale
                        y = last[1] if y_word == "*" else int(y_word) * scale
                        points.append((x, y))
                        position = end + 1
                    else:
                        via = words[position]
                        position += 1
                if via:
                    vias.append((via, points[-1]))
                for start, end in zip(points, points[1:]):
                    wires.append((layer, start, end, width))
            elif words[position] == "+" and position + 1 < len(words) and words[position + 1] == "SHAPE":
                position += 3
            elif words[position] == "+" and position + 1 < len(words) and words[position + 1] in ("RECT", "POLYGON"):
                raise Unreadable(f"{path.name}: {words[position + 1]} in net {words[1]} is not read")
            else:
                position += 1
        nets[words[1]] = (wires, vias)
    return nets, via_defs, components


def read_supply_pins(lef_paths):
    """Supply pin rectangles of each cell and macro, in its own frame, with its size."""
    macros = {}
    for path in lef_paths:
        text = path.read_text(errors="replace")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = collections.defaultdict(list)
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                if not re.search(r"\bUSE\s+(POWER|GROUND)", pin_body):
                    continue
                layer = None
                for line in pin_body.splitlines():
                    found = re.match(r"\s*LAYER\s+(\S+)", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                    if found and layer:
                        pins[pin].append((layer, tuple(float(value) for value in found.groups())))
            macros[name] = ((float(size.group(1)), float(size.group(2))) if size else None, pins)
    return macros


def placed(box, origin_x, origin_y, orientation, size):
    x1, y1, x2, y2 = box
    width, height = size
    if orientation == "N":
        corners = (x1, y1, x2, y2)
    elif orientation == "FS":
        corners = (x1, height - y2, x2, height - y1)
    elif orientation == "FN":
        corners = (width - x2, y1, width - x1, y2)
    elif orientation == "S":
        corners = (width - x2, height - y2, width - x1, height - y1)
    else:
        raise Unreadable(f"macro orientation {orientation} is not read")
    return (origin_x + corners[0], origin_y + corners[1], origin_x + corners[2], origin_y + corners[3])


# SHAPES
class Shapes:
    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, layer, box, payload):
        for column in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for row in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                self.buckets[(layer, column, row)].append((box, payload))

    def near(self, layer, x, y):
        return self.buckets.get((layer, int(x // BIN), int(y // BIN)), [])


def inside(box, x, y, margin):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def minor(box):
    return min(box[2] - box[0], box[3] - box[1])


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--current", type=Path, action="append", required=True, help="NET.current.csv of the sign-off run")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="the layout that the sign-off run analysed")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--cell-lef", type=Path, action="append", default=[], help="LEF of the cells and macros, for their supply pins")
    args = parser.parse_args()

    passed = failed = 0

    def item(ok, name, text):
        nonlocal passed, failed
        print(f"{'pass' if ok else 'FAIL'} {name} {text}")
        passed += ok
        failed += not ok

    try:
        for path in [args.layout, args.tech_lef] + args.cell_lef:
            if not path.is_file():
                raise Unreadable(f"no file {path}")
        layers, limits, tech_vias = read_technology(args.tech_lef)
        nets, via_defs, components = read_def(args.layout)
        masters = read_supply_pins(args.cell_lef)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"FAIL density/read {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    routing = [name for name, kind in layers if kind == "ROUTING"]
    cut_between = {}
    for index, (name, kind) in enumerate(layers):
        if kind == "CUT" and 0 < index < len(layers) - 1:
            cut_between[frozenset((layers[index - 1][0], layers[index + 1][0]))] = name

    for current_file in args.current:
        net = current_file.name.split(".")[0]
        label = f"density/{net}"
        if not current_file.is_file():
            item(False, label, f"no file {current_file}")
            continue
        if net not in nets:
            item(False, label, f"net {net} has no supply wires in {args.layout.name}")
            continue

        # Wires and pins of the net
        wires, vias = Shapes(), Shapes()
        wire_list, via_list = nets[net]
        for layer, (x1, y1), (x2, y2), width in wire_list:
            half = width / 2
            box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            wires.add(layer, box, width if x1 != x2 or y1 != y2 else None)
        for name, (master, x, y, orientation) in components.items():
            if master not in masters or masters[master][0] is None:
                continue
            size, pins = masters[master]
            for pin, shapes in pins.items():
                if pin.rstrip("!") != net and not pin.startswith(net):
                    continue
                for layer, box in shapes:
                    wires.add(layer, placed(box, x, y, orientation, size), None)
        unknown_vias = set()
        for index, (name, (x, y)) in enumerate(via_list):
            if name in via_defs:
                via_layers, cuts, width, height = via_defs[name]
            elif name in tech_vias:
                via_layers, cuts = tech_vias[name]
                width = height = 0.0
            else:
                unknown_vias.add(name)
                continue
            ends = frozenset(layer for layer in via_layers if layer in routing)
            box = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
            for layer in ends:
                vias.add(layer, box, (index, ends, cuts))
        if unknown_vias:
            item(False, label, f"vias not defined in the DEF or the technology LEF: {sorted(unknown_vias)[:3]}")
            continue

        # Segments
        worst = {}
        via_current = collections.defaultdict(float)
        via_cuts, via_place = {}, {}
        unmatched, rows = [], 0
        try:
            with open(current_file, newline="") as stream:
                reader = csv.reader(stream)
                if next(reader, None) != HEADER:
                    raise Unreadable("header differs from the expected columns")
                for number, row in enumerate(reader, 2):
                    if len(row) != 7:
                        raise Unreadable(f"line {number} has {len(row)} fields")
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1, amperes = (float(row[index]) for index in (1, 2, 4, 5, 6))
                    if not all(map(math.isfinite, (x0, y0, x1, y1, amperes))):
                        raise Unreadable(f"line {number} has a value that is not a number")
                    rows += 1
                    milliamperes = abs(amperes) * 1e3
                    if layer0 == layer1:
                        near = wires.near(layer0, x0, y0) + wires.near(layer0, x1, y1)
                        boxes = [(box, payload) for box, payload in near
                                 if inside(box, x0, y0, ON_WIRE) and inside(box, x1, y1, ON_WIRE)]
                        if boxes:
                            sized = [payload for _, payload in boxes if payload]
                            horizontal = abs(y1 - y0) < ON_WIRE
                            width = max(sized) if sized else max(
                                (box[3] - box[1]) if horizontal else (box[2] - box[0]) for box, _ in boxes)
                        else:
                            # Pins of several rectangles, and pins of abutting cells, are joined by
                            # segments from one rectangle to another that touches it.
                            starts = [box for box, _ in near if inside(box, x0, y0, ON_WIRE)]
                            ends = [box for box, _ in near if inside(box, x1, y1, ON_WIRE)]
                            joined = [min(minor(first), minor(second)) for first in starts for second in ends
                                      if touching(first, second)]
                            if not joined:
                                unmatched.append(number)
                                continue
                            width = max(joined)
                        density = milliamperes / width
                        if density > worst.get(layer0, (-1.0,))[0]:
                            worst[layer0] = (density, f"{milliamperes:.4g} mA on {width:.3g} um at ({x0:g}, {y0:g})")
                    else:
                        ends = frozenset((layer0, layer1))
                        if ends not in cut_between:
                            raise Unreadable(f"line {number} joins {layer0} and {layer1}, which are not adjacent")
                        found = [payload for box, payload in vias.near(layer1, x1, y1)
                                 if payload[1] == ends and (inside(box, x1, y1, VIA_REACH) or inside(box, x0, y0, VIA_REACH))]
                        if not found:
                            found = [payload for box, payload in vias.near(layer0, x0, y0)
                                     if payload[1] == ends and inside(box, x0, y0, VIA_REACH)]
                        if not found:
                            # The two nodes can sit off the via on their own wires, up to 1.2 um,
                            # where the via joins a strap of one layer to a crossing strap of the
                            # other (Metal5 over the SRAMs to TopMetal1 in release 4.0): the via
                            # then stands where the two wires cross.
                            found = [payload for box, payload in vias.near(layer1, x1, y0)
                                     if payload[1] == ends and (inside(box, x1, y0, VIA_REACH)
                                                                or inside(box, x0, y1, VIA_REACH))]
                        if not found:
                            unmatched.append(number)
                            continue
                        index, _, cuts = found[0]
                        via_current[index] += milliamperes
                        via_cuts[index] = (cut_between[ends], cuts)
                        via_place[index] = (x1, y1)
        except (Unreadable, ValueError, StopIteration, OSError) as error:
            item(False, label, f"{current_file.name}: {error}")
            continue

        for index, milliamperes in via_current.items():
            cut_layer, cuts = via_cuts[index]
            if not cuts:
                continue
            density = milliamperes / cuts
            if density > worst.get(cut_layer, (-1.0,))[0]:
                x, y = via_place[index]
                worst[cut_layer] = (density, f"{milliamperes:.4g} mA over {cuts} cuts at ({x:g}, {y:g})")

        item(rows > 0 and not unmatched, f"{label}/segments",
             f"{rows} segments, {len(unmatched)} not on a wire or via of the layout"
             + (f" (first on line {unmatched[0]})" if unmatched else ""))
        for layer, _ in layers:
            if layer not in worst:
                continue
            density, where = worst[layer]
            if layer not in limits:
                item(False, f"{label}/{layer}", f"no DCCURRENTDENSITY for the layer; worst {where}")
                continue
            unit = "mA/um" if dict(layers)[layer] == "ROUTING" else "mA per cut"
            item(density <= limits[layer], f"{label}/{layer}",
                 f"{density:.4g} {unit} (limit {limits[layer]:g}), {where}")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
