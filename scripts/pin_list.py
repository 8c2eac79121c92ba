#!/usr/bin/env python3
"""Lists every signal pin of a block abstract with its layer, centre and size."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--title", required=True, help="first comment line of the list")
    args = parser.parse_args()

    pins = []
    name = layer = None
    for line in open(args.lef):
        words = line.split()
        if words[:1] == ["PIN"]:
            name, layer = words[1], None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"]:
            if layer is None:
                sys.exit(f"pin_list: {name} has a shape before its layer")
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pins.append((name, layer, (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0))
        elif name and words[:2] == ["END", name]:
            name = None
    if not pins:
        sys.exit(f"pin_list: no pin shape in {args.lef}")

    supplies = {"VDD", "VSS"}
    print(f"# {args.title}")
    print("# name layer x y width height (um), written by scripts/pin_list.py from the abstract")
    for name, layer, x, y, width, height in sorted(pins):
        if name in supplies:
            continue
        print(f"{name} {layer} {x:.3f} {y:.3f} {width:.3f} {height:.3f}")


if __name__ == "__main__":
    main()
