#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_lef.py
# Abstract LEF obstructions clipped to the die outline
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)$")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def die_outline(def_file):
    """The die's corners from its lower left corner, and the DEF's database units a micron."""
    units = None
    with open(def_file) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            if line.lstrip().startswith("DIEAREA"):
                if units is None:
                    raise ValueError(f"{def_file}: DIEAREA before UNITS")
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                left = min(x for x, _ in points)
                bottom = min(y for _, y in points)
                return [(x - left, y - bottom) for x, y in points], units
    raise ValueError(f"{def_file}: no DIEAREA")


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def cut_outs(points):
    """Rectangles of the bounding box that lie outside a rectilinear die."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    boxes = []
    for y0, y1 in zip(ys, ys[1:]):
        for x0, x1 in zip(xs, xs[1:]):
            if inside(points, (x0 + x1) / 2, (y0 + y1) / 2):
                continue
            if boxes and boxes[-1][1] == y0 and boxes[-1][3] == y1 and boxes[-1][2] == x0:
                boxes[-1] = (boxes[-1][0], y0, x1, y1)
            else:
                boxes.append((x0, y0, x1, y1))
    return boxes


def subtract(rect, box):
    x0, y0, x1, y1 = rect
    bx0, by0, bx1, by1 = box
    if bx0 >= x1 or bx1 <= x0 or by0 >= y1 or by1 <= y0:
        return [rect]
    pieces = [
        (x0, y0, bx0, y1),
        (bx1, y0, x1, y1),
        (max(x0, bx0), y0, min(x1, bx1), by0),
        (max(x0, bx0), by1, min(x1, bx1), y1),
    ]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return text if text not in ("", "-0") else "0"


def arguments():
    parser = argparse.ArgumentParser(description="Open the abstract's obstructions where the die has no area.")
    parser.add_argument("--lef", required=True, help="abstract as the router wrote it")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout, for the die outline")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    options = arguments()
    points, units = die_outline(options.def_file)
    boxes = cut_outs(points)

    lines = Path(options.lef).read_text().splitlines()
    out = []
    section = None
    kept = 0
    removed = 0
    for number, line in enumerate(lines, 1):
        word = line.split()[0] if line.split() else ""
        if word in ("PIN", "OBS"):
            section = word
        elif word == "END" and section == "OBS":
            section = None
        found = RECT.match(line)
        if not found or not boxes:
            if section == "OBS" and word == "POLYGON" and boxes:
                print(f"abstract: line {number}: an obstruction polygon can't be clipped")
                return 1
            out.append(line)
            continue
        rect = tuple(round(float(value) * units) for value in found.group(2, 3, 4, 5))
        if section == "PIN":
            if any(subtract(rect, box) != [rect] for box in boxes):
                print(f"abstract: line {number}: a pin shape lies outside the die")
                return 1
            out.append(line)
            continue
        pieces = [rect]
        for box in boxes:
            pieces = [part for piece in pieces for part in subtract(piece, box)]
        removed += pieces != [rect]
        for piece in pieces:
            out.append(found.group(1) + " ".join(microns(value, units) for value in piece) + found.group(6))
            kept += 1

    Path(options.out).write_text("\n".join(out) + "\n")
    print(f"Abstract {options.out}: {len(boxes)} areas outside the die, {removed} obstructions clipped, "
          f"{kept} obstruction shapes written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
