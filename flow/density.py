"""Render a density grid from flow/picture.tcl as a PNG."""
import struct
import sys
import zlib

SCALE = 8


def colour(value):
    if value < 0:
        return (90, 90, 90)
    value = min(value, 1.0)
    # Blue through green and yellow to red as the bin fills
    stops = [(0.0, (10, 10, 60)), (0.4, (0, 120, 200)), (0.6, (0, 190, 80)),
             (0.75, (240, 220, 0)), (0.9, (240, 60, 0)), (1.0, (255, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main(source, target):
    with open(source) as handle:
        columns, rows = (int(word) for word in handle.readline().split())
        grid = [[float(word) for word in line.split(",")] for line in handle]
    raw = bytearray()
    for row in grid:
        line = bytearray()
        for value in row:
            line.extend(bytes(colour(value)) * SCALE)
        for _ in range(SCALE):
            raw.append(0)
            raw.extend(line)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", columns * SCALE, rows * SCALE, 8, 2, 0, 0, 0)
    with open(target, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
