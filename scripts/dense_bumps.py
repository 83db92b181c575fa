"""Power sources of the smaller-outline derivative for one alignment of the chip's bump grid.

    python3 scripts/dense_bumps.py DEF CONFIG OUT.toml X_QUARTERS Y_QUARTERS
    python3 scripts/dense_bumps.py DEF CONFIG - X_QUARTERS Y_QUARTERS     (the [power] block alone)

The chip's micro-bumps lie on a 40.95 um grid, VDD and VSS alternating in a
checkerboard, each on a 16 um pad that reaches the M9 straps of its own net
lying wholly under it. At the base's alignment a VDD bump sits at (20.475,
20.475) um from the die's origin. The derivative's die is not a whole number
of pitches, so slices of the chip's array see the grid shifted: by X_QUARTERS
quarter pitches east (0 to 7, two pitches) and Y_QUARTERS quarter pitches
north (0 to 3, one pitch), which covers every case, as a shift by one pitch
north equals one east with the nets swapped.

For each bump whose pad overlaps the die, each M9 strap of its net that lies
wholly under the pad in x gets a source point at the pad's centre and 6 um
north and south of it, where the strap runs (the base's 75 points a net come
from the same rule). The straps are read from the DEF's special nets. OUT is
CONFIG with its [power] sources replaced; CONFIG's other lines are copied.
"""
import re
import sys

PITCH = 40.95
FIRST = 20.475
PAD = 16.0
SPREAD = 6.0


def straps(def_path):
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / units for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit("dense_bumps: no SPECIALNETS in the DEF")
    found = {"VDD": [], "VSS": []}
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        net = entry.group(1)
        if net not in found:
            continue
        for match in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", entry.group(2)):
            width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(v) / units for v in (x1, y1, x2, y2))
            half = int(width) / units / 2
            if x1 != x2:
                continue
            found[net].append((x1 - half, x1 + half, min(y1, y2), max(y1, y2)))
    for net, shapes in found.items():
        if not shapes:
            sys.exit(f"dense_bumps: no M9 stripes of {net} in the DEF")
    return die, found


def sources(die, found, x_quarters, y_quarters):
    x0 = FIRST + x_quarters * PITCH / 4
    y0 = FIRST + y_quarters * PITCH / 4
    points = {"VDD": [], "VSS": []}
    i_range = range(-3, int(die[2] / PITCH) + 3)
    j_range = range(-3, int(die[3] / PITCH) + 3)
    for i in i_range:
        for j in j_range:
            cx, cy = x0 + PITCH * i, y0 + PITCH * j
            if cx + PAD / 2 <= die[0] or cx - PAD / 2 >= die[2] or cy + PAD / 2 <= die[1] or cy - PAD / 2 >= die[3]:
                continue
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            for xa, xb, ya, yb in sorted(found[net]):
                if xa < cx - PAD / 2 or xb > cx + PAD / 2:
                    continue
                x = (xa + xb) / 2
                for y in (cy - SPREAD, cy, cy + SPREAD):
                    if ya <= y <= yb:
                        points[net].append((round(x, 3), round(y, 3)))
    return points


def power_block(points):
    lines = ["[power]"]
    for net in ("VDD", "VSS"):
        if not points[net]:
            sys.exit(f"dense_bumps: no source point for {net} at this alignment")
        text = ", ".join(f'["M9", {x:g}, {y:g}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{text}]")
    return "\n".join(lines) + "\n"


def main():
    def_path, config_path, out_path, x_quarters, y_quarters = sys.argv[1:6]
    x_quarters, y_quarters = int(x_quarters), int(y_quarters)
    if not (0 <= x_quarters <= 7 and 0 <= y_quarters <= 3):
        sys.exit("dense_bumps: X_QUARTERS is 0 to 7 and Y_QUARTERS 0 to 3")
    die, found = straps(def_path)
    points = sources(die, found, x_quarters, y_quarters)
    block = power_block(points)
    summary = f"dense_bumps: offset {x_quarters}/4, {y_quarters}/4 pitch: {len(points['VDD'])} VDD and " \
              f"{len(points['VSS'])} VSS source points"
    if out_path == "-":
        sys.stdout.write(block)
        print(summary, file=sys.stderr)
        return
    config = open(config_path).read()
    match = re.search(r"^\[power\]\n(?:sources\.\w+ = \[.*?\]\n)+", config, re.S | re.M)
    if not match:
        sys.exit(f"dense_bumps: no [power] sources in {config_path}")
    open(out_path, "w").write(config[:match.start()] + block + config[match.end():])
    print(summary)


if __name__ == "__main__":
    main()
