#!/usr/bin/env python3
"""Marks an ECO's added and removed cells on a picture of its routed layout.

The picture must frame the die exactly (picture.tcl with IMAGE_AREA set to the
die), so that a DEF coordinate maps to a pixel by scale alone. Added cells
are drawn as white squares with a black edge, removed cells as black squares
with a white edge, each centred on the cell. Runs in a Python with KLayout's
module, for its PNG reader and writer.
"""

import argparse
import re
import sys
from pathlib import Path

from klayout import lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


def placed(path, wanted):
    """Lower-left corners of the wanted cells, with the die and the DEF units."""
    found, die, units, inside = {}, None, None, False
    for line in Path(path).read_text().splitlines():
        if units is None and (match := UNITS.match(line)):
            units = int(match.group(1))
        elif die is None and (match := DIEAREA.match(line)):
            die = tuple(int(value) for value in match.groups())
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and (match := COMPONENT.match(line)):
            name = match.group(1).replace("\\", "")
            if name in wanted:
                found[name] = (int(match.group(3)), int(match.group(4)))
    missing = sorted(wanted - set(found))
    if die is None or units is None or missing:
        sys.exit(f"eco_picture: {path}: die {die}, units {units}, cells not found {missing[:5]}")
    return found, die, units


def square(picture, x, y, half, inner, edge):
    for j in range(y - half, y + half + 1):
        for i in range(x - half, x + half + 1):
            if 0 <= i < picture.width() and 0 <= j < picture.height():
                border = abs(i - x) == half or abs(j - y) == half
                picture.set_pixel(i, j, edge if border else inner)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--picture", required=True, help="PNG of the final DEF framed on its die")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--added", required=True, help="added cells, one name a line")
    parser.add_argument("--start", help="the start DEF, for the removed cells' places")
    parser.add_argument("--removed", nargs="*", default=[], help="names of removed cells")
    parser.add_argument("--half", type=int, default=4, help="half the side of a mark, in pixels")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    names = {line.strip() for line in Path(arguments.added).read_text().splitlines() if line.strip()}
    if not names:
        sys.exit("eco_picture: no added cells listed")
    added, die, _ = placed(arguments.final, names)
    removed = {}
    if arguments.removed:
        if not arguments.start:
            sys.exit("eco_picture: --removed needs --start")
        removed, start_die, _ = placed(arguments.start, set(arguments.removed))
        if start_die != die:
            sys.exit(f"eco_picture: start die {start_die} differs from the final {die}")

    picture = lay.PixelBuffer.read_png(arguments.picture)
    x0, y0, x1, y1 = die
    scale = picture.width() / (x1 - x0)
    expected = round((y1 - y0) * scale)
    if abs(picture.height() - expected) > 1:
        sys.exit(f"eco_picture: picture {picture.width()} x {picture.height()} does not frame the die "
                 f"({expected} rows expected)")

    def pixel(point):
        return round((point[0] - x0) * scale), picture.height() - 1 - round((point[1] - y0) * scale)

    white, black = 0xFFFFFFFF, 0xFF000000
    for point in added.values():
        square(picture, *pixel(point), arguments.half, white, black)
    for point in removed.values():
        square(picture, *pixel(point), arguments.half, black, white)
    picture.write_png(arguments.output)
    print(f"eco_picture: {len(added)} added and {len(removed)} removed cells marked on {arguments.output}")


if __name__ == "__main__":
    main()
