#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

VIOLATION = re.compile(r"^violation type: (\S+) congestion$")
COMMENT = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")
BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")


def read_report(path):
    cells = []
    kind = None
    overflow = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("srcs:"):
            continue
        if match := VIOLATION.match(line):
            kind = match.group(1)
        elif match := COMMENT.search(line):
            overflow = int(match.group(3))
        elif match := BOX.match(line):
            if kind is None or overflow is None:
                sys.exit(f"{path}:{number}: box without a violation type or congestion figure")
            box = tuple(float(value) for value in match.groups()[:4])
            cells.append((kind, overflow, box))
            kind = overflow = None
        else:
            sys.exit(f"{path}:{number}: unparsed line: {line}")
    return cells


def read_def(path, masters):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if master in masters:
            width, height = masters[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = float(x) / units, float(y) / units
            macros.append((x0, y0, x0 + width, y0 + height))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+ ;", section)]
    return die, macros, pins


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, required=True, help="congestion report of the global route")
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF of the macros")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    cells = read_report(args.report)
    die, macros, pins = read_def(args.layout, read_sizes(args.lef))
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray([255, 255, 255] * width * height)

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height, max(y0 + 1, int((die[3] - box[1]) * scale)))
        for row in range(y0, y1):
            start = (row * width + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

    # MACROS, CONGESTION, OUTLINE, PINS
    for box in macros:
        fill(box, (200, 200, 200))
    worst = max((overflow for _, overflow, _ in cells), default=1)
    for kind, overflow, box in sorted(cells, key=lambda cell: cell[1]):
        shade = int(200 * (1 - overflow / worst))
        fill((box[0] - 3, box[1] - 3, box[2] + 3, box[3] + 3), (255, shade, 0) if kind == "Horizontal" else (shade, 0, 255))
    for edge in ((die[0], die[1], die[2], die[1] + 2), (die[0], die[3] - 2, die[2], die[3]),
                 (die[0], die[1], die[0] + 2, die[3]), (die[2] - 2, die[1], die[2], die[3])):
        fill(edge, (0, 0, 0))
    for x, y in pins:
        fill((x - 10, y - 10, x + 10, y + 10), (0, 140, 0))
    write_png(args.out, width, height, pixels)

    by_kind = {}
    for kind, overflow, _ in cells:
        count, total = by_kind.get(kind, (0, 0))
        by_kind[kind] = (count + 1, total + overflow)
    for kind, (count, total) in sorted(by_kind.items()):
        print(f"{kind}: {count} gcells over capacity, {total} tracks of overflow")


if __name__ == "__main__":
    main()
