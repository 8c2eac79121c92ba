#!/usr/bin/env python3
"""Compares the block's LEF with an earlier release's, pin by pin.

A release in a new outline has a new abstract, but the chip's wiring to the block holds only
while every pin keeps its edge, its order along that edge, its layer and its shape: the pins
move along the edges with the outline. Each signal pin is reported with its edge and its place
in the order along the edge in both LEFs, its layer and size, and its move along the edge
(centre to centre, from the west or south end of the edge). The comparison fails when a pin is
missing or added, changes edge, direction, order along its edge, layer or width and height, and
when the new SIZE is over the die-area goal or is not the die of the routed DEF. The moves and
the new SIZE against the old are reported and never fail. Supply pins are compared by name,
direction and layers; their straps follow the outline. Antenna figures (every statement that
starts with ANTENNA) follow the routing inside the block and are counted, as are obstructions,
and comments and blank lines are left out. Both files come from the router's abstract writer,
which puts one statement on a line.
"""
import argparse
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

EDGES = ("south", "west", "north", "east")
TOLERANCE = 0.0005                     # um, half a database unit


def read(path):
    """The macro of a LEF: its size, pins and their shapes, antenna lines and obstructions; or
    None and the problem."""
    if not path.is_file():
        return None, f"no file {path}"
    lef = {"macros": 0, "size": None, "pins": {}, "antenna": [], "obstructions": Counter()}
    pin, layer, in_obstruction = None, None, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = " ".join(line.split("#", 1)[0].split())
        if not text:
            continue
        words = text.rstrip(" ;").split()
        key = words[0]
        if key.startswith("ANTENNA"):
            lef["antenna"].append((pin or "top", text))
        elif key == "MACRO":
            lef["macros"] += 1
        elif key == "SIZE" and pin is None and len(words) == 4:
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN" and len(words) == 2:
            pin = words[1]
            lef["pins"][pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
        elif key == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif key == "USE" and pin:
            lef["pins"][pin]["use"] = words[1]
        elif key == "DIRECTION" and pin:
            lef["pins"][pin]["direction"] = words[1]
        elif key == "OBS":
            in_obstruction = True
        elif key == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            try:
                x1, y1, x2, y2 = map(float, values[-4:])
            except ValueError:
                return None, f"{path}:{number}: unparsed rectangle: {line.strip()}"
            if pin:
                lef["pins"][pin]["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif in_obstruction:
                lef["obstructions"][layer] += 1
    if lef["size"] is None:
        return None, f"no SIZE in {path}"
    return lef, None


def summary(pin, size):
    """Layers, bounding box, edge and centre along the edge of a pin's shapes."""
    shapes = pin["shapes"]
    if not shapes:
        return None
    box = (min(s[1] for s in shapes), min(s[2] for s in shapes), max(s[3] for s in shapes), max(s[4] for s in shapes))
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
    edge = min(distances, key=distances.get)
    return {
        "layers": sorted({s[0] for s in shapes}),
        "width": box[2] - box[0],
        "height": box[3] - box[1],
        "edge": edge,
        "along": x if edge in ("north", "south") else y,
        "shapes": len(shapes),
    }


def signal_pins(lef):
    pins = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        pins[name] = summary(pin, lef["size"])
    # Order along each edge, counted from its west or south end.
    for edge in EDGES:
        names = sorted((pin["along"], name) for name, pin in pins.items() if pin and pin["edge"] == edge)
        for index, (_, name) in enumerate(names, 1):
            pins[name]["order"] = index
            pins[name]["of"] = len(names)
    return pins


def die_goal(args):
    """Bounds of the die area (min, max), from --die-area-max or the limits file; or a problem."""
    if args.die_area_max is not None:
        return (None, args.die_area_max), f"--die-area-max {args.die_area_max:,.0f}"
    try:
        with open(args.limits, "rb") as file:
            goals = tomllib.load(file).get("goal", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        return None, f"cannot read {args.limits}: {error}"
    for goal in goals:
        if goal.get("figure") == "die_area_um2":
            return (goal.get("min"), goal.get("max")), str(args.limits)
    return None, f"no goal die_area_um2 in {args.limits}"


def def_die(path):
    """Width and height of a DEF's die, read from its head; or None and the problem."""
    units = None
    try:
        with open(path) as file:
            for line in file:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found and units:
                    x0, y0, x1, y1 = (int(value) / units for value in found.groups())
                    return (x1 - x0, y1 - y0), None
                if line.startswith(("COMPONENTS", "PINS", "NETS")):
                    break
    except OSError as error:
        return None, f"cannot read {path}: {error}"
    return None, f"no UNITS and DIEAREA in {path}"


def shape_text(pin):
    if pin is None:
        return "no shape"
    return f"{','.join(pin['layers'])} {pin['width']:.2f} x {pin['height']:.2f}"


def place_text(pin):
    if pin is None:
        return "no shape"
    return f"{pin['edge']:5} {pin['order']:3}/{pin['of']:<3}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=Path, required=True, help="LEF of the earlier release")
    parser.add_argument("--after", type=Path, required=True, help="LEF just written")
    parser.add_argument("--def", dest="def_path", type=Path, help="routed DEF, whose die must be the new SIZE")
    parser.add_argument("--limits", type=Path, default=Path("signoff/roi_engine_compact.limits.toml"),
                        help="limits file whose goal die_area_um2 bounds the new SIZE")
    parser.add_argument("--die-area-max", type=float, help="die-area goal in um2, in place of the limits file's")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    items, notes, rows = [], [], []

    def item(ok, name, detail):
        items.append(f"{'pass' if ok else 'FAIL'} {name}: {detail}")

    before, problem = read(args.before)
    if problem:
        item(False, "read", problem)
    after, problem = read(args.after)
    if problem:
        item(False, "read", problem)

    if before is not None and after is not None:
        old, new = signal_pins(before), signal_pins(after)
        if after["macros"] != 1 or not new:
            item(False, "content", f"{after['macros']} macros and {len(new)} signal pins in {args.after}")

        # PINS
        missing = sorted(set(before["pins"]) - set(after["pins"]))
        added = sorted(set(after["pins"]) - set(before["pins"]))
        both = sorted(set(old) & set(new))
        unshaped = sorted(name for name in both if old[name] is None or new[name] is None)
        problems = [f"{name} missing" for name in missing] + [f"{name} added" for name in added] + \
            [f"{name} without a shape" for name in unshaped]
        directions = sorted(name for name in set(before["pins"]) & set(after["pins"])
                            if before["pins"][name]["direction"] != after["pins"][name]["direction"]
                            or (before["pins"][name]["use"] in ("POWER", "GROUND"))
                            != (after["pins"][name]["use"] in ("POWER", "GROUND")))
        problems += [f"{name} changes direction or use" for name in directions]
        supply = sorted(set(before["pins"]) - set(old))
        item(not problems, "pins", f"{len(old)} signal and {len(supply)} supply pins before, {len(new)} and "
             f"{len(set(after['pins']) - set(new))} after: {len(missing)} missing, {len(added)} added, "
             f"{len(directions)} with another direction or use" + (f", such as {problems[0]}" if problems else ""))
        both = [name for name in both if name not in unshaped]

        # EDGES AND ORDER
        moved = [name for name in both if old[name]["edge"] != new[name]["edge"]]
        counts = ", ".join(f"{edge} {sum(1 for name in both if new[name]['edge'] == edge)}" for edge in EDGES)
        item(not moved, "edges", f"{len(both) - len(moved)} of {len(both)} pins on their edge ({counts})" +
             (f", but {moved[0]} from {old[moved[0]]['edge']} to {new[moved[0]]['edge']}" +
              (f" and {len(moved) - 1} more" if len(moved) > 1 else "") if moved else ""))
        # Along each edge, the pins that it holds in both LEFs, in the order of each.
        disorder = []
        for edge in EDGES:
            kept = [name for name in both if old[name]["edge"] == edge and new[name]["edge"] == edge]
            first = sorted(kept, key=lambda name: old[name]["along"])
            second = sorted(kept, key=lambda name: new[name]["along"])
            if first != second:
                index = next(i for i, (a, b) in enumerate(zip(first, second)) if a != b)
                disorder.append(f"{edge} pin {index + 1} of {len(kept)} is {second[index]}, {first[index]} before")
        item(not disorder, "order", "every edge's pins in the order of before" if not disorder else
             f"{len(disorder)} of 4 edges out of order, such as {disorder[0]}")

        # LAYERS AND SHAPES
        reshaped = []
        for name in both:
            a, b = old[name], new[name]
            if a["layers"] != b["layers"] or abs(a["width"] - b["width"]) > TOLERANCE \
                    or abs(a["height"] - b["height"]) > TOLERANCE:
                reshaped.append(f"{name} {shape_text(a)} became {shape_text(b)}")
        for name in sorted(set(before["pins"]) & set(after["pins"]) - set(old)):
            layers = [sorted({s[0] for s in pin["pins"][name]["shapes"]}) for pin in (before, after)]
            if layers[0] != layers[1]:
                reshaped.append(f"{name} on {','.join(layers[0])} became {','.join(layers[1])}")
        item(not reshaped, "shapes", f"layer, width and height of {len(both)} signal pins and the layers of the "
             f"supply pins" + (f", but {reshaped[0]}" + (f" and {len(reshaped) - 1} more" if len(reshaped) > 1
                                                          else "") if reshaped else " unchanged"))

        # SIZE
        width, height = after["size"]
        goal, source = die_goal(args)
        if goal is None:
            item(False, "size/goal", f"SIZE {width:.2f} by {height:.2f} um; {source}")
        else:
            low, high = goal
            area = width * height
            ok = (low is None or area >= low) and (high is None or area <= high)
            bounds = " and ".join(text for text in (f"at least {low:,.0f}" if low is not None else "",
                                                    f"at most {high:,.0f}" if high is not None else "") if text)
            item(ok, "size/goal", f"SIZE {width:.2f} by {height:.2f} um, {area:,.0f} um2 against the die-area "
                 f"goal of {bounds} um2 ({source})")
        if args.def_path:
            die, problem = def_die(args.def_path)
            if die is None:
                item(False, "size/die", problem)
            else:
                ok = abs(die[0] - width) <= TOLERANCE and abs(die[1] - height) <= TOLERANCE
                item(ok, "size/die", f"SIZE {width:.2f} by {height:.2f} um, die of {args.def_path} "
                     f"{die[0]:.2f} by {die[1]:.2f} um")
        else:
            notes.append("note size/die: no DEF given, the SIZE is not compared with a die")

        # REPORTED FIGURES
        old_width, old_height = before["size"]
        notes.append(f"note size: {width:.2f} by {height:.2f} um ({width * height:,.0f} um2) against "
                     f"{old_width:.2f} by {old_height:.2f} um ({old_width * old_height:,.0f} um2) before, "
                     f"{100.0 * width * height / (old_width * old_height):.1f}% of the area")
        largest = []
        for edge in EDGES:
            shifts = [(new[name]["along"] - old[name]["along"], name) for name in both
                      if old[name]["edge"] == edge and new[name]["edge"] == edge]
            if shifts:
                shift, name = max(shifts, key=lambda entry: (abs(entry[0]), entry[1]))
                still = sum(1 for value, _ in shifts if abs(value) <= TOLERANCE)
                largest.append(f"{edge} {shift:+.2f} um at {name} ({still} of {len(shifts)} in place)")
        notes.append(f"note moves: largest along each edge, {', '.join(largest) or 'none'}")
        changed = len(set(before["antenna"]) ^ set(after["antenna"]))
        notes.append(f"note antenna: {len(before['antenna'])} lines before, {len(after['antenna'])} after, "
                     f"{changed} differ between the two (not compared)")
        layers = sorted(set(before["obstructions"]) | set(after["obstructions"]))
        notes.append("note obstructions: rectangles by layer before and after, " +
                     (", ".join(f"{layer} {before['obstructions'][layer]} and {after['obstructions'][layer]}"
                                for layer in layers) or "none") + " (not compared)")

        # One row a pin: edge and order along it, layer and size, before and after, and the move.
        rows.append(f"# {'pin':16} {'edge and order before':22} {'after':22} {'layer and size before':26} "
                    f"{'after':26} move (um)")
        for name in sorted(set(old) | set(new), key=lambda n: (EDGES.index(old[n]["edge"]) if old.get(n) else 4,
                                                                 old[n]["order"] if old.get(n) else 0, n)):
            a, b = old.get(name), new.get(name)
            move = f"{b['along'] - a['along']:+.2f}" if a and b and a["edge"] == b["edge"] else "-"
            rows.append(f"PIN {name:16} {place_text(a) if name in old else 'missing':22} "
                        f"{place_text(b) if name in new else 'missing':22} "
                        f"{shape_text(a) if name in old else '-':26} {shape_text(b) if name in new else '-':26} {move}")
        for name in sorted(set(before["pins"]) - set(old) | set(after["pins"]) - set(new)):
            texts = []
            for lef in (before, after):
                shapes = lef["pins"][name]["shapes"] if name in lef["pins"] else None
                texts.append("missing" if shapes is None else
                             f"{','.join(sorted({s[0] for s in shapes}))} {len(shapes)} shapes")
            rows.append(f"PIN {name:16} {'supply':22} {'supply':22} {texts[0]:26} {texts[1]:26} -")

    passed = sum(1 for line in items if line.startswith("pass"))
    failed = len(items) - passed
    if not items:
        failed = 1
    text = "\n".join(rows + items + notes + [f"{passed} passed, {failed} failed"]) + "\n"
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
