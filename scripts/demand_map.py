"""Draw the wiring demand per gcell from scripts/floorplan_regions.py as a
PNG, with the regions outlined and a legend.

  demand_map.py DEMAND_CSV REGIONS_TXT TARGET_PNG [FULL_SCALE]

The colour runs from dark blue (no wire) through green and yellow to red at
FULL_SCALE wires across an edge (default 24), the same for every layout drawn, so
that two maps compare.
"""
import os
import struct
import subprocess
import sys
import tempfile
import zlib

SCALE = 3
FONT = "DejaVu-Sans"
OUTLINE = "#ffffff"
STOPS = [(0.0, (10, 10, 60)), (0.4, (0, 120, 200)), (0.6, (0, 190, 80)),
         (0.75, (240, 220, 0)), (0.9, (240, 60, 0)), (1.0, (255, 0, 0))]


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + part * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, grid, full):
    raw = bytearray()
    for row in grid:
        line = bytearray()
        for value in row:
            line.extend(bytes(colour(value / full)) * SCALE)
        for _ in range(SCALE):
            raw.append(0)
            raw.extend(line)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", len(grid[0]) * SCALE, len(grid) * SCALE, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


def main(source, regions_path, target, full="24"):
    full = float(full)
    with open(source) as handle:
        columns, rows, gcell = handle.readline().split()
        columns, rows, gcell = int(columns), int(rows), float(gcell)
        grid = [[int(word) for word in line.split(",")] for line in handle]
    if len(grid) != rows or any(len(row) != columns for row in grid):
        sys.exit(f"demand_map: {source} does not hold {rows} rows of {columns}")
    regions = []
    with open(regions_path) as handle:
        for line in handle:
            name, *box = line.split()
            regions.append((name.replace("_", " "), [float(word) for word in box]))

    height = rows * SCALE
    px = SCALE / gcell
    draw = []
    for name, (x0, y0, x1, y1) in regions:
        draw += ["-stroke", OUTLINE, "-strokewidth", "2", "-fill", "none", "-draw",
                 "rectangle %.0f,%.0f %.0f,%.0f" % (x0 * px, height - y1 * px, x1 * px, height - y0 * px),
                 "-stroke", "none", "-fill", OUTLINE, "-font", FONT, "-pointsize", "14", "-draw",
                 "text %.0f,%.0f '%s'" % (x0 * px + 5, height - y1 * px + 17, name)]
    title = ("First global route: wires across each %.2f um gcell's busier edge, M2 to M7; "
             "red at %d or more; regions outlined" % (gcell, full))
    with tempfile.TemporaryDirectory() as folder:
        base = os.path.join(folder, "map.png")
        write_png(base, grid, full)
        subprocess.run(["convert", base] + draw +
                       ["(", "-background", "black", "-fill", "white", "-font", FONT, "-pointsize", "13",
                        "label:" + title, ")", "-gravity", "West", "-background", "black", "-append",
                        target], check=True)


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
