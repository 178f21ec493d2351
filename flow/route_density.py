#!/usr/bin/env python3
# Router violations against cell density

import argparse
import math
import re
import struct
import sys
import zlib


def read_violations(path, layer):
    pattern = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)")
    kinds = {}
    points = []
    kind = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                continue
            if line.strip().startswith("srcs:"):
                continue
            match = pattern.search(line)
            if not match or kind is None:
                raise SystemExit(f"unparsed line in {path}: {line.strip()}")
            if match.group(5) != layer:
                continue
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            points.append((x, y, kind))
            kinds[kind] = kinds.get(kind, 0) + 1
    if not points:
        raise SystemExit(f"no {layer} violations in {path}")
    return points, kinds


def read_cells(path, dbu):
    cells = []
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["name", "master", "x0", "y0", "x1", "y1", "pins"]:
            raise SystemExit(f"unexpected header in {path}: {header}")
        for line in handle:
            words = line.split("\t")
            if len(words) != 7:
                raise SystemExit(f"unparsed line in {path}: {line.strip()}")
            x0, y0, x1, y1 = (int(value) / dbu for value in words[2:6])
            cells.append((words[1], x0, y0, x1, y1, int(words[6])))
    return cells


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def correlation(xs, ys):
    count = len(xs)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    covariance = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    spread_x = math.sqrt(sum((x - mean_x) ** 2 for x in xs))
    spread_y = math.sqrt(sum((y - mean_y) ** 2 for y in ys))
    return covariance / (spread_x * spread_y) if spread_x and spread_y else 0.0


def summarize(filled, violations, area, pins, rows, columns, size):
    densities = [entry[0] for entry in filled]
    pin_densities = [entry[1] for entry in filled]
    counts = [entry[2] for entry in filled]
    bin_area = size * size
    print(f"correlation of violations with cell density: {correlation(densities, counts):.2f}")
    print(f"correlation of violations with pin density: {correlation(pin_densities, counts):.2f}")
    ordered = sorted(filled)
    step = len(ordered) / 10
    print("density decile, cell density range, mean pins per um2, violations per bin, share of violations")
    total = sum(counts)
    for decile in range(10):
        part = ordered[int(decile * step):int((decile + 1) * step)]
        share = sum(entry[2] for entry in part)
        print(f"  {decile + 1:2d}  {part[0][0]:.2f} to {part[-1][0]:.2f}  {sum(e[1] for e in part) / len(part):.2f}"
              f"  {share / len(part):6.1f}  {100.0 * share / total:5.1f}%")
    worst = sorted(((violations[r][c], r, c) for r in range(rows) for c in range(columns)), reverse=True)[:10]
    print("worst bins: violations at x, y (um), cell density, pins per um2")
    for count, r, c in worst:
        print(f"  {count:5d} at {c * size:.0f}, {r * size:.0f}  {area[r][c] / bin_area:.2f}"
              f"  {pins[r][c] / bin_area:.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", help="the router's report; without it only the density is given")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--layer", default="M2")
    parser.add_argument("--bin", type=float, default=10.0, help="bin edge in um")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--scale", type=int, default=10, help="pixels a bin")
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()

    # Read the violations and the cells
    points, kinds = read_violations(args.violations, args.layer) if args.violations else ([], {})
    cells = read_cells(args.cells, args.dbu)
    columns = math.ceil(args.width / args.bin)
    rows = math.ceil(args.height / args.bin)
    print(f"{len(points)} {args.layer} violations, {len(cells)} standard cells, {columns} x {rows} bins of {args.bin} um")
    for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"  {kind}: {count}")

    # Sum violations, cell area and pins in each bin
    violations = [[0] * columns for _ in range(rows)]
    area = [[0.0] * columns for _ in range(rows)]
    pins = [[0] * columns for _ in range(rows)]
    for x, y, kind in points:
        violations[min(rows - 1, int(y / args.bin))][min(columns - 1, int(x / args.bin))] += 1
    for master, x0, y0, x1, y1, count in cells:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        column = min(columns - 1, int((x0 + x1) / 2 / args.bin))
        row = min(rows - 1, int((y0 + y1) / 2 / args.bin))
        area[row][column] += (x1 - x0) * (y1 - y0)
        pins[row][column] += count
    bin_area = args.bin * args.bin

    # Compare the bins that hold cells, by density decile
    filled = [(area[r][c] / bin_area, pins[r][c] / bin_area, violations[r][c])
              for r in range(rows) for c in range(columns) if area[r][c] > 0]
    densities = [entry[0] for entry in filled]
    pin_densities = [entry[1] for entry in filled]
    counts = [entry[2] for entry in filled]
    print(f"bins with cells: {len(filled)}")
    pin_order = sorted(pin_densities)
    print(f"pins per um2 in the bins with cells: median {pin_order[len(pin_order) // 2]:.2f}, "
          f"95th percentile {pin_order[int(0.95 * len(pin_order))]:.2f}, highest {pin_order[-1]:.2f}")
    cell_order = sorted(densities)
    print(f"cell density in those bins: median {cell_order[len(cell_order) // 2]:.2f}, "
          f"95th percentile {cell_order[int(0.95 * len(cell_order))]:.2f}, highest {cell_order[-1]:.2f}")
    if points:
        summarize(filled, violations, area, pins, rows, columns, args.bin)

    # Draw violations in red over cell density in grey, one pixel block a bin
    scale = args.scale
    peak = max(max(row) for row in violations)
    image = []
    for r in reversed(range(rows)):
        line = []
        for c in range(columns):
            grey = int(255 - 200 * min(1.0, area[r][c] / bin_area))
            red = violations[r][c] / peak if peak else 0.0
            pixel = (255, int(grey * (1 - red)), int(grey * (1 - red))) if red > 0 else (grey, grey, grey)
            line.extend(pixel * scale)
        for _ in range(scale):
            image.append(line)
    write_png(args.picture, columns * scale, rows * scale, image)
    print(f"wrote {args.picture}")


if __name__ == "__main__":
    sys.exit(main())
