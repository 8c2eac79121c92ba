#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
STRAP_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
GRID = 0.0015  # um; below half a database unit of the DEF


class Results:
    def __init__(self):
        self.lines = []

    def item(self, ok, name, text):
        self.lines.append(f"{'pass' if ok else 'FAIL'} {name} {text}")
        print(self.lines[-1])

    def finish(self):
        failed = sum(1 for line in self.lines if line.startswith("FAIL"))
        print(f"{len(self.lines) - failed} passed, {failed} failed")
        sys.exit(1 if failed or not self.lines else 0)


def read_lef(path):
    size, pins, obstructions = None, {}, defaultdict(list)
    pin, use, layer, section = None, None, None, None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and section is None:
            pin, section = words[1], "pin"
            pins[pin] = {"use": None, "rects": []}
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            pin, section = None, None
        elif words[0] == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif words[0] == "RECT" and section in ("pin", "obs"):
            try:
                rect = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise SystemExit(f"FAIL lef/parse {path}:{number}: {raw}")
            if section == "pin":
                pins[pin]["rects"].append((layer, rect))
            else:
                obstructions[layer].append(rect)
    return size, pins, obstructions


def read_def(path):
    scale, die, pins, straps = None, None, {}, defaultdict(list)
    section, pin, net = None, None, None
    point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with path.open() as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [(int(x) / scale, int(y) / scale) for x, y in point.findall(line)]
                die = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END PINS"):
                section = None
            elif line.startswith("SPECIALNETS "):
                section = "special"
            elif line.startswith("END SPECIALNETS"):
                break
            elif section == "pins":
                if line.startswith("- "):
                    pin = line.split()[1]
                    use = re.search(r"\+ USE (\w+)", line)
                    pins[pin] = {"use": use.group(1) if use else "SIGNAL", "shapes": [], "place": None}
                elif line.startswith("+ LAYER"):
                    (x1, y1), (x2, y2) = point.findall(line)
                    pins[pin]["shapes"].append((line.split()[2], (int(x1), int(y1), int(x2), int(y2))))
                elif line.startswith("+ PLACED") or line.startswith("+ FIXED"):
                    (x, y), = point.findall(line)
                    orient = line.replace(";", " ").split()[-1]
                    if orient != "N":
                        raise SystemExit(f"FAIL def/parse {path}:{number}: orientation {orient} is not read")
                    pins[pin]["place"] = (int(x), int(y))
            elif section == "special":
                if line.startswith("- "):
                    net = line.split()[1]
                words = line.split()
                if STRAP_LAYER in words and "STRIPE" in words:
                    found = point.findall(line)
                    if len(found) != 2:
                        continue  # a via on the layer
                    width = int(words[words.index(STRAP_LAYER) + 1]) / scale
                    (x1, y1), (x2, y2) = [(int(x) / scale, int(y) / scale) for x, y in found]
                    half = width / 2
                    straps[net].append((min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                                        max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0)))
    if scale is None or die is None:
        raise SystemExit(f"FAIL def/parse {path}: no UNITS or DIEAREA")
    for name, pin in pins.items():
        if pin["place"] is None:
            raise SystemExit(f"FAIL def/parse {path}: pin {name} is not placed")
        x, y = pin["place"]
        pin["rects"] = [(layer, ((x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale))
                        for layer, (x1, y1, x2, y2) in pin["shapes"]]
    return die, pins, straps


def side(rect, die):
    x1, y1, x2, y2 = rect
    sides = [name for name, touch in (("west", x1 <= die[0] + GRID), ("east", x2 >= die[2] - GRID),
                                      ("south", y1 <= die[1] + GRID), ("north", y2 >= die[3] - GRID)) if touch]
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def same(first, second):
    return all(abs(a - b) <= GRID for a, b in zip(first, second))


def covers(outer, inner):
    return (outer[0] <= inner[0] + GRID and outer[1] <= inner[1] + GRID
            and outer[2] >= inner[2] - GRID and outer[3] >= inner[3] - GRID)


def covered_area(rects, die):
    # Area of the union, by slabs between the x edges.
    edges = sorted({value for rect in rects for value in (max(rect[0], die[0]), min(rect[2], die[2]))})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((max(r[1], die[1]), min(r[3], die[3])) for r in rects if r[0] <= left and r[2] >= right)
        top = None
        length = 0.0
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        area += length * (right - left)
    return area


def floorplan_layers(settings):
    text = settings.read_text()
    layers = {}
    for key in ("pin_layer_vertical", "pin_layer_horizontal"):
        match = re.search(rf"^set {key}\s+(\S+)", text, re.M)
        if not match:
            raise SystemExit(f"FAIL settings/parse no {key} in {settings}")
        layers[key] = match.group(1)
    return {"north": layers["pin_layer_vertical"], "south": layers["pin_layer_vertical"],
            "east": layers["pin_layer_horizontal"], "west": layers["pin_layer_horizontal"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"))
    args = parser.parse_args()
    results = Results()
    for path in (args.lef, args.def_file, args.settings):
        if not path.is_file():
            results.item(False, "files", f"no file {path}")
    if results.lines:
        results.finish()

    size, lef_pins, obstructions = read_lef(args.lef)
    die, def_pins, straps = read_def(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    results.item(size is not None and same(size, (width, height)), "size",
                 f"LEF {size} against the DEF die {width:.2f} by {height:.2f} um")

    # SIGNAL PINS
    signals = {name for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    results.item(signals == lef_signals, "pins/count",
                 f"{len(lef_signals)} signal pins in the LEF, {len(signals)} in the DEF"
                 + (f", differing: {' '.join(sorted(signals ^ lef_signals)[:8])}" if signals != lef_signals else ""))

    expected_layer = floorplan_layers(args.settings)
    placement = Counter()
    mismatched, misplaced = [], []
    for name in sorted(signals & lef_signals):
        lef_rects, def_rects = lef_pins[name]["rects"], def_pins[name]["rects"]
        if len(lef_rects) != 1 or len(def_rects) != 1:
            mismatched.append(f"{name} ({len(lef_rects)} LEF and {len(def_rects)} DEF shapes)")
            continue
        (lef_layer, lef_rect), (def_layer, def_rect) = lef_rects[0], def_rects[0]
        pin_side = side(lef_rect, die)
        placement[(pin_side, lef_layer)] += 1
        if lef_layer != def_layer or not same(lef_rect, def_rect):
            mismatched.append(f"{name} (LEF {lef_layer} {lef_rect}, DEF {def_layer} {def_rect})")
        if expected_layer.get(pin_side) != lef_layer:
            misplaced.append(f"{name} ({pin_side}, {lef_layer})")
    results.item(not mismatched, "pins/shapes",
                 f"{len(signals & lef_signals) - len(mismatched)} pins with the layer and shape of the DEF"
                 + (f", differing: {'; '.join(mismatched[:4])}" if mismatched else ""))
    for (pin_side, layer), count in sorted(placement.items()):
        results.item(expected_layer.get(pin_side) == layer, f"pins/{pin_side}",
                     f"{count} pins on {layer} (floorplan: {expected_layer.get(pin_side, 'no pins inside')})")
    if misplaced:
        results.item(False, "pins/sides", f"off the floorplan's edges or layers: {'; '.join(misplaced[:4])}")

    # SUPPLY PINS
    for net, use in SUPPLIES.items():
        pin = lef_pins.get(net)
        if pin is None or pin["use"] != use:
            results.item(False, f"supply/{net}", f"no {use} pin {net} in the LEF")
            continue
        layers = Counter(layer for layer, _ in pin["rects"])
        net_straps = straps.get(net, [])
        uncovered = [strap for strap in net_straps
                     if not any(layer == STRAP_LAYER and covers(rect, strap) for layer, rect in pin["rects"])]
        results.item(set(layers) == {STRAP_LAYER} and net_straps and not uncovered, f"supply/{net}",
                     f"{len(net_straps)} {STRAP_LAYER} straps in the DEF, {len(net_straps) - len(uncovered)} "
                     f"covered by pin shapes; pin shapes on {dict(layers)}")

    # OBSTRUCTIONS
    for layer in BLOCKED_LAYERS:
        share = covered_area(obstructions.get(layer, []), die) / (width * height)
        results.item(share >= 1.0 - 1e-9, f"obstruction/{layer}",
                     f"{100 * share:.3f}% of the die blocked by {len(obstructions.get(layer, []))} rectangles")
    results.item(True, "obstruction/other", "blocked, not required: " + (", ".join(
        f"{layer} {100 * covered_area(rects, die) / (width * height):.1f}%"
        for layer, rects in sorted(obstructions.items()) if layer not in BLOCKED_LAYERS) or "none"))
    results.finish()


if __name__ == "__main__":
    main()
