#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

from cell_classes import SPARE, ParseError, classify, read_components

# Each standard cell's distance to its nearest whole spare group: the distance
# from the cell's centre to the farthest corner of the group's outline, which
# holds every cell of the group.
OUTSIDE = {"taps", "fill", "memories", "spares"}


def read_outlines():
    if "FLOW_HOME" not in os.environ:
        raise ParseError("FLOW_HOME is not set, so the kit LEF files cannot be found")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    outlines = {}
    for vt in ("L", "R", "SL"):
        path = os.path.join(folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
        macro = None
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                        outlines[macro] = (float(words[1]), float(words[3]))
                        macro = None
        except (OSError, ValueError) as error:
            raise ParseError(f"cannot read {path}: {error}")
    return outlines


def read_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                return float(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise ParseError(f"no UNITS DISTANCE MICRONS line in {path}")


def main():
    parser = argparse.ArgumentParser(description="Distance from every standard cell to a whole spare group.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--max", type=float, required=True, help="um")
    options = parser.parse_args()

    try:
        units = read_units(options.def_path)
        components = read_components(options.def_path)
        outlines = read_outlines()
    except (ParseError, OSError) as error:
        print(f"FAIL spare reach: {error}")
        return 1

    groups = {}
    cells = []
    for name, (master, place) in components.items():
        key = classify(name, master)
        if key in ("taps", "fill", "memories"):
            continue
        if place is None:
            print(f"FAIL spare reach: {name} is not placed")
            return 1
        if master not in outlines:
            print(f"FAIL spare reach: no outline for {master}")
            return 1
        width, height = outlines[master]
        x = place[0] / units
        y = place[1] / units
        if key == "spares":
            group = int(re.match(r"spare_(\d+)_", name).group(1))
            box = groups.setdefault(group, [x, y, x + width, y + height])
            box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
        elif key is not None:
            cells.append((name, x + width / 2, y + height / 2))
        else:
            print(f"FAIL spare reach: no class for {name} ({master})")
            return 1
    if not groups:
        print("FAIL spare reach: no spare groups")
        return 1

    # Groups by tile, so that each cell looks at the groups near it first.
    tile = 20.0
    tiles = {}
    for group, box in groups.items():
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        tiles.setdefault((int(centre[0] // tile), int(centre[1] // tile)), []).append(box)

    def reach(box, x, y):
        return math.hypot(max(abs(x - box[0]), abs(x - box[2])), max(abs(y - box[1]), abs(y - box[3])))

    worst = (0.0, None, 0.0, 0.0)
    for name, x, y in cells:
        column, row = int(x // tile), int(y // tile)
        best = math.inf
        for span in range(1, 20):
            for i in range(column - span, column + span + 1):
                for j in range(row - span, row + span + 1):
                    for box in tiles.get((i, j), []):
                        best = min(best, reach(box, x, y))
            if best <= (span - 1) * tile:
                break
        if best > worst[0]:
            worst = (best, name, x, y)

    sizes = sorted(box[2] - box[0] for box in groups.values())
    print(f"spare groups: {len(groups)}, outline widths {sizes[0]:.1f} to {sizes[-1]:.1f} um")
    print(f"standard cells: {len(cells)}")
    distance, name, x, y = worst
    print(f"farthest cell from a whole group: {name} at ({x:.1f}, {y:.1f}) um, {distance:.1f} um")
    if distance > options.max:
        print(f"FAIL spare reach: {name} is {distance:.1f} um from the nearest whole group, limit {options.max:g} um")
        return 1
    print(f"PASS spare reach: every standard cell within {distance:.1f} um of a whole group, limit {options.max:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
