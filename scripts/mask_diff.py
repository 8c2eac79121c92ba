#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
ECO_LAYERS = {f"Metal{level}" for level in range(1, 6)} | {f"Via{level}" for level in range(1, 5)}

DEFINITION = """\
# Shapes are counted flat over the top cell and all cells below it. Polygons, boxes and paths
# are compared as exact polygons after the instance transformations, and texts by string and
# position. A removed shape is one of the first file with no identical shape in the second, an
# added shape the reverse. The XOR area is that of the merged layer of one file XOR the merged
# layer of the other, computed in KLayout's deep (hierarchical) mode."""


class InputError(Exception):
    pass


# INPUTS
def read_layer_table(path):
    """Layer names by (layer, datatype), and the base layers: the ones listed ahead of Metal1."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"layer table {path} not read: {error}")
    names = {}
    base = set()
    ahead = True
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if not name or not source:
            continue
        layer = name.split(".")[0]
        if layer == "Metal1":
            ahead = False
        if ahead:
            base.add(layer)
        names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names or ahead:
        raise InputError(f"layer table {path} has no layers or no Metal1")
    return names, base


def read_layout(path, top):
    if not Path(path).is_file():
        raise InputError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise InputError(f"{path} not read: {error}")
    cell = layout.cell(top)
    if cell is None:
        tops = " ".join(sorted(other.name for other in layout.top_cells())) or "none"
        raise InputError(f"{path} has no cell {top} (top cells: {tops})")
    return layout, cell


def layers_of(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


# COMPARISON
# Each worker reads both files once and compares the layers it is handed.
OPEN = {}


def open_layouts(before, after, top):
    OPEN["before"] = read_layout(before, top)
    OPEN["after"] = read_layout(after, top)


def flat_shapes(side, key):
    layout, cell = OPEN[side]
    index = layers_of(layout).get(key)
    if index is None:
        return db.Region(), Counter()
    polygons = db.Region(cell.begin_shapes_rec(index))
    polygons.merged_semantics = False
    texts = Counter((text.string, text.x, text.y) for text in db.Texts(cell.begin_shapes_rec(index)).each())
    return polygons, texts


def deep_region(side, key, store):
    layout, cell = OPEN[side]
    index = layers_of(layout).get(key)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index), store)


def compare_layer(key):
    polygons_before, texts_before = flat_shapes("before", key)
    polygons_after, texts_after = flat_shapes("after", key)
    removed = polygons_before.not_in(polygons_after).count() + sum((texts_before - texts_after).values())
    added = polygons_after.not_in(polygons_before).count() + sum((texts_after - texts_before).values())
    shapes_before = polygons_before.count() + sum(texts_before.values())
    shapes_after = polygons_after.count() + sum(texts_after.values())
    has_area = not (polygons_before.is_empty() and polygons_after.is_empty())
    del polygons_before, polygons_after

    # The XOR runs on the hierarchy, because a flat XOR of Cont or Metal1 alone takes over two
    # minutes. The store keeps to one thread, since the layers already run side by side.
    xor_area = None
    if has_area:
        store = db.DeepShapeStore()
        store.threads = 1
        difference = deep_region("before", key, store) ^ deep_region("after", key, store)
        xor_area = difference.area() * OPEN["before"][0].dbu ** 2
    return key, shapes_before, shapes_after, removed, added, xor_area


# REPORT
def report_lines(args, names, base, results, seconds):
    lines = [f"# before {args.before}", f"# after  {args.after}", f"# top cell {args.top}, layer names from {args.layers}",
             DEFINITION,
             f"{'layer':22} {'gds':>7} {'before':>9} {'after':>9} {'removed':>8} {'added':>8} {'xor_um2':>12}  status"]
    changed = []
    for key, shapes_before, shapes_after, removed, added, xor_area in sorted(results):
        name = names[key]
        status = "changed" if removed or added or xor_area else "unchanged"
        if status == "changed":
            changed.append(f"{name} ({key[0]}/{key[1]})")
        area = "-" if xor_area is None else f"{xor_area:.6f}"
        lines.append(f"{name:22} {key[0]:>4}/{key[1]:<2} {shapes_before:>9} {shapes_after:>9} {removed:>8} {added:>8} "
                     f"{area:>12}  {status}")
    lines.append(f"changed layers: {len(changed)} of {len(results)}, " + (", ".join(changed) or "none"))

    base_present = sorted({names[result[0]].split(".")[0] for result in results} & base)
    base_changed = sorted({entry.split(".")[0] for entry in changed} & base)
    lines.append(f"base layers below Metal1 ({', '.join(base_present) or 'none'} present): "
                 + (f"CHANGED {', '.join(base_changed)}" if base_changed else "none changed"))
    outside = sorted({entry.split(" ")[0] for entry in changed if entry.split(".")[0] not in ECO_LAYERS})
    lines.append("outside Metal1 to Metal5 and Via1 to Via4: " + (", ".join(outside) + " changed" if outside else "none changed"))
    lines.append(f"run time {seconds:.0f} s with {args.jobs} processes")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the older layout")
    parser.add_argument("--after", required=True, help="GDS of the newer layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LAYERS),
                        help="KLayout layer properties of the kit")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared side by side")
    args = parser.parse_args()
    start = time.time()

    try:
        names, base = read_layer_table(args.layers)
        layouts = [read_layout(path, args.top)[0] for path in (args.before, args.after)]
        for path, layout in zip((args.before, args.after), layouts):
            unnamed = sorted(set(layers_of(layout)) - set(names))
            if unnamed:
                raise InputError(f"{path} has layers without a name in {args.layers}: "
                                 + " ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))
        if layouts[0].dbu != layouts[1].dbu:
            raise InputError(f"database units differ: {layouts[0].dbu} um before, {layouts[1].dbu} um after")
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    keys = sorted(set(layers_of(layouts[0])) | set(layers_of(layouts[1])))
    del layouts

    with multiprocessing.Pool(args.jobs, open_layouts, (args.before, args.after, args.top)) as pool:
        results = pool.map(compare_layer, keys, chunksize=1)

    lines = report_lines(args, names, base, results, time.time() - start)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
