#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def read_macros(def_path):
    sizes = {"fakeram7_64x256": (33.25, 46.8), "fakeram7_128x64": (16.72, 21.6),
             "fakeram7_256x32": (8.36, 42.0), "fakeram_256x128": (16.72, 84.0)}
    macros = []
    die = None
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            else:
                match = re.match(r"\s*-\s+(\S+)\s+(fake\S+)\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)", line)
                if match:
                    width, height = sizes[match.group(2)]
                    macros.append((float(match.group(3)) / units, float(match.group(4)) / units, width, height))
    if die is None:
        sys.exit(f"drop_map: no DIEAREA in {def_path}")
    return die, macros


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 200, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(fraction), len(stops) - 2)
    part = fraction - index
    low, high = stops[index], stops[index + 1]
    return tuple(int(low[k] + (high[k] - low[k]) * part) for k in range(3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("def_path")
    parser.add_argument("output", help="PPM picture")
    parser.add_argument("--supply", type=float, required=True, help="volts of the net, 0 for ground")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop at the top of the colour scale")
    args = parser.parse_args()

    die, macros = read_macros(args.def_path)
    width, height = int(die[0]) + 1, int(die[1]) + 1
    drop = [[None] * width for _ in range(height)]
    rows = 0
    with open(args.voltage_csv) as handle:
        for record in csv.DictReader(handle):
            x = int(float(record["X location"]))
            y = int(float(record["Y location"]))
            value = abs(float(record["Voltage"]) - args.supply) * 1000.0
            if 0 <= x < width and 0 <= y < height:
                if drop[y][x] is None or value > drop[y][x]:
                    drop[y][x] = value
            rows += 1
    if rows == 0:
        sys.exit(f"drop_map: no rows in {args.voltage_csv}")

    # Memories are drawn in the colour of their worst node, with a white edge.
    pixels = [[(40, 40, 40)] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            if drop[y][x] is not None:
                pixels[y][x] = colour(drop[y][x] / args.scale_mv)
    for left, bottom, macro_width, macro_height in macros:
        x1, y1 = int(left), int(bottom)
        x2, y2 = min(int(left + macro_width), width - 1), min(int(bottom + macro_height), height - 1)
        worst = max((drop[y][x] for y in range(y1, y2 + 1) for x in range(x1, x2 + 1)
                     if drop[y][x] is not None), default=0.0)
        for y in range(y1, y2 + 1):
            for x in range(x1, x2 + 1):
                edge = x in (x1, x2) or y in (y1, y2)
                pixels[y][x] = (255, 255, 255) if edge else colour(worst / args.scale_mv)

    # Colour scale under the map, from no drop on the left to scale-mv
    scale = [colour(x / (width - 1)) for x in range(width)]
    with open(args.output, "w") as handle:
        handle.write(f"P3\n{width} {height + 10}\n255\n")
        for y in range(height - 1, -1, -1):
            handle.write(" ".join(f"{r} {g} {b}" for r, g, b in pixels[y]) + "\n")
        for y in range(10):
            row = scale if y >= 2 else [(0, 0, 0)] * width
            handle.write(" ".join(f"{r} {g} {b}" for r, g, b in row) + "\n")
    print(f"drop_map: {rows} nodes, {len(macros)} memories, scale 0 to {args.scale_mv} mV")


if __name__ == "__main__":
    main()
