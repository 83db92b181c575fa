"""Regions of a placed layout: the area that each needs at the placement
density against the free area it gets, where each unit's cells lie, and the
wiring demand per gcell of a global route.

  floorplan_regions.py DEF DENSITY SEGMENTS OUT_PREFIX LEF...

The regions follow the floorplan's data flow and are found from the placed
macros, as flow/macros.tcl places them: the bank field is the box round the
16 banks, the north strip the rows above it, the centre the span between the
bank field and the first lane SRAM, the east the span from there to the
core's east edge. Free area is the region's core area less the macros in it.
Cells count by their centre; fillers and decap cells are left out. The
demand map counts, for every gcell, the global-route wires that cross its
east edge and its north edge (M2 to M7 together, as the router's congestion
report counts an edge's usage), from the router's segment file; the map
shows the larger of the two.
Writes OUT_PREFIX.txt (tables), OUT_PREFIX_regions.txt (boxes for the
picture) and OUT_PREFIX_demand.csv (for scripts/demand_map.py).
"""
import re
import sys
from collections import defaultdict

UNIT_NAMES = {
    "u_whiten": "whitener", "u_ingress": "ingress", "u_corner_turn": "corner turn (banks)",
    "u_spectral": "spectral engine", "u_integrator": "integrator", "u_egress": "egress",
    "u_ring": "ring", "u_config_sync": "config sync", "u_sequencer": "sequencer",
}


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    rows = []
    components = []
    with open(path) as handle:
        in_components = False
        pending = ""
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x / units, y / units, (x + count * step) / units))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", pending)
                pending = ""
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if not rows or not components:
        sys.exit(f"floorplan_regions: no rows or placed components in {path}")
    return rows, components


def unit_of(name):
    if name.startswith("spare_c"):
        return "spares"
    if "." not in name:
        return "clock tree" if name.startswith(("clkbuf", "clkload", "clk_")) else "top and repair buffers"
    head = name.split(".")[0]
    if head.startswith("gen_lane["):
        return "lanes"
    return UNIT_NAMES.get(head, head)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def main(def_path, density, segments_path, prefix, *lefs):
    density = float(density)
    sizes = read_sizes(lefs)
    rows, components = read_def(def_path)
    row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1])
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + row_height)

    macros, cells = [], []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"floorplan_regions: no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if master.startswith("fake"):
            macros.append((name, master, box))
        elif not master.startswith(("FILLER", "DECAP")):
            cells.append((name, master, box))

    banks = [box for name, master, box in macros if ".gen_bank[" in name]
    lanes = [box for name, master, box in macros if name.startswith("gen_lane[")]
    if len(banks) != 16 or not lanes:
        sys.exit(f"floorplan_regions: found {len(banks)} banks and {len(lanes)} lane SRAMs")
    field = (min(b[0] for b in banks), min(b[1] for b in banks), max(b[2] for b in banks), max(b[3] for b in banks))
    lane_x = min(b[0] for b in lanes)
    regions = [
        ("north strip", (core[0], field[3], field[2], core[3])),
        ("bank field", (core[0], core[1], field[2], field[3])),
        ("centre", (field[2], core[1], lane_x, core[3])),
        ("east", (lane_x, core[1], core[2], core[3])),
    ]

    free = {}
    for label, box in regions:
        free[label] = overlap(box, core) - sum(overlap(box, m[2]) for m in macros)
    placed = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_total = defaultdict(float)
    for name, master, box in cells:
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        area = (box[2] - box[0]) * (box[3] - box[1])
        unit = unit_of(name)
        unit_total[unit] += area
        for label, region in regions:
            if region[0] <= centre[0] < region[2] and region[1] <= centre[1] < region[3]:
                placed[label] += area
                by_unit[unit][label] += area
                break

    lines = [f"Layout {def_path}: core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um, "
             f"bank field {field[0]:.2f} {field[1]:.2f} {field[2]:.2f} {field[3]:.2f} um, "
             f"first lane SRAM at x {lane_x:.2f} um; {len(cells)} cells, {len(macros)} macros; "
             f"placement density {density}",
             "",
             f"{'region':<12} {'box (um)':<30} {'free um2':>9} {'cells um2':>9} {'used':>6} "
             f"{'need at ' + format(density, '.2f'):>12} {'need/free':>9}"]
    for label, box in regions:
        need = placed[label] / density
        lines.append(f"{label:<12} {'%.1f %.1f %.1f %.1f' % box:<30} {free[label]:9.1f} {placed[label]:9.1f} "
                     f"{100 * placed[label] / free[label]:5.1f}% {need:12.1f} {100 * need / free[label]:8.1f}%")
    total_free = sum(free.values())
    total_placed = sum(placed.values())
    lines.append(f"{'core':<12} {'':<30} {total_free:9.1f} {total_placed:9.1f} {100 * total_placed / total_free:5.1f}% "
                 f"{total_placed / density:12.1f} {100 * total_placed / density / total_free:8.1f}%")
    lines += ["", "Where each unit's cells lie (um2 of cells, share of the unit)",
              f"{'unit':<24} {'total':>8} " + " ".join(f"{label:>16}" for label, _ in regions)]
    for unit in sorted(unit_total, key=lambda u: -unit_total[u]):
        shares = " ".join(f"{by_unit[unit][label]:8.1f} ({100 * by_unit[unit][label] / unit_total[unit]:3.0f}%)"
                          for label, _ in regions)
        lines.append(f"{unit:<24} {unit_total[unit]:8.1f} {shares}")

    # Wiring demand per gcell from the global route's segments
    demand = defaultdict(lambda: [0, 0])
    pitch = None
    with open(segments_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 6 or words[2] != words[5] or words[2] in ("M1", "M8", "M9"):
                continue
            x1, y1, x2, y2 = int(words[0]), int(words[1]), int(words[3]), int(words[4])
            if y1 == y2 and x1 != x2:
                step = abs(x2 - x1)
                pitch = step if pitch is None else min(pitch, step)
    if pitch is None:
        sys.exit(f"floorplan_regions: no wire segments in {segments_path}")
    with open(segments_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 6 or words[2] != words[5] or words[2] in ("M1", "M8", "M9"):
                continue
            x1, y1, x2, y2 = int(words[0]), int(words[1]), int(words[3]), int(words[4])
            # A wire from one gcell to the next uses the edge between them;
            # each gcell carries the use of its east and north edges
            if y1 == y2 and x1 != x2:
                for i in range(min(x1, x2) // pitch, max(x1, x2) // pitch):
                    demand[(i, y1 // pitch)][0] += 1
            elif x1 == x2 and y1 != y2:
                for j in range(min(y1, y2) // pitch, max(y1, y2) // pitch):
                    demand[(x1 // pitch, j)][1] += 1
    gcell = pitch / 1000.0
    columns = int(core[2] / gcell) + 2
    grid_rows = int(core[3] / gcell) + 2
    with open(prefix + "_demand.csv", "w") as handle:
        handle.write(f"{columns} {grid_rows} {gcell}\n")
        for j in range(grid_rows - 1, -1, -1):
            handle.write(",".join(str(max(demand.get((i, j), (0, 0)))) for i in range(columns)) + "\n")

    def in_channels(x, y):
        return field[0] <= x < field[2] and field[1] <= y < field[3] and \
            not any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in banks)

    def in_strip(x, y):
        return core[0] <= x < field[2] and field[3] <= y < core[3]

    lines += ["", f"Wires of the global route across each gcell's east edge (horizontal) and north edge "
              f"(vertical), M2 to M7 together, gcells of {gcell:.2f} um; the fullest"]
    for label, test in (("north strip", in_strip), ("bank channels", in_channels)):
        for direction, index in (("horizontal", 0), ("vertical", 1)):
            cells_here = sorted(((value[index], key) for key, value in demand.items()
                                 if test((key[0] + 0.5) * gcell, (key[1] + 0.5) * gcell)), reverse=True)[:5]
            text = ", ".join(f"{count} at ({key[0] * gcell:.1f}, {key[1] * gcell:.1f})" for count, key in cells_here)
            lines.append(f"  {label:<14} {direction:<10} {text}")
    everywhere = sorted(((max(value), key) for key, value in demand.items()), reverse=True)[:5]
    lines.append("  whole core     either     " +
                 ", ".join(f"{count} at ({key[0] * gcell:.1f}, {key[1] * gcell:.1f})" for count, key in everywhere))

    with open(prefix + ".txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(prefix + "_regions.txt", "w") as handle:
        for label, box in regions:
            handle.write(f"{label.replace(' ', '_')} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    main(*sys.argv[1:])
