#!/usr/bin/env python3
"""Draw a router2 congestion-by-coordinate heat map as a small PNG and print its 8 x 8 tile block sums."""
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from placement_png import write_png  # noqa: E402

SCALE = 4
BLOCK = 8
FULL_RED = 32   # overuse of one tile drawn fully red, fixed so that two maps compare


def read_map(path):
    # One line per column x, one value per row y, each line ending in a comma.
    columns = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            try:
                columns.append([int(value) for value in line.rstrip(",").split(",")])
            except ValueError:
                sys.exit(f"congestion_png: {path} line {number} is not a list of integers")
    if not columns or len({len(column) for column in columns}) != 1:
        sys.exit(f"congestion_png: {path} is empty or ragged")
    return columns


def main(path, output):
    columns = read_map(path)
    width, height = len(columns), len(columns[0])
    peak = max(max(column) for column in columns)
    if peak == 0:
        sys.exit(f"congestion_png: {path} has no overuse")

    pixels = [[(255, 255, 255)] * (width * SCALE) for _ in range(height * SCALE)]
    for x, column in enumerate(columns):
        for y, value in enumerate(column):
            level = min(1.0, value / FULL_RED)
            colour = (255, int(255 * (1 - level)), int(255 * (1 - level)))
            for dy in range(SCALE):
                for dx in range(SCALE):
                    pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(output, width * SCALE, height * SCALE, pixels)

    total = sum(sum(column) for column in columns)
    print(f"total overuse {total}, peak {peak} in one tile, blocks of {BLOCK} x {BLOCK} tiles (rows y, columns x):")
    for y0 in range(0, height, BLOCK):
        sums = [sum(columns[x][y] for x in range(x0, min(x0 + BLOCK, width)) for y in range(y0, min(y0 + BLOCK, height)))
                for x0 in range(0, width, BLOCK)]
        print(f"y {y0:3d} " + " ".join(f"{value:5d}" for value in sums))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_png.py CONGESTION_BY_COORDINATE.csv OUTPUT.png")
    main(sys.argv[1], sys.argv[2])
