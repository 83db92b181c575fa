#!/usr/bin/env python3
"""Placed standard cells and their area by unit in two routed DEFs, and the
difference, for a run record. Fillers, decaps, end caps and taps are left
out, and so are the SRAMs; the cells at the top level are split by the name
that the flow gives them (hold buffers, repair buffers, port buffers, clock
tree, spares).

  scripts/unit_cells.py BEFORE.def AFTER.def LABEL_BEFORE LABEL_AFTER LEF...
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_regions import read_def, read_sizes, unit_of  # noqa: E402

SKIPPED = ("FILLER", "DECAP", "TAPCELL", "fake")
TOP_CLASSES = (("hold", "hold buffers"), ("rebuffer", "repair buffers"), ("remap", "repair buffers"),
               ("load_slew", "repair buffers"), ("input", "port buffers"), ("output", "port buffers"),
               ("clkbuf", "clock tree"), ("clkload", "clock tree"))


def kind_of(name, master):
    if master.startswith(SKIPPED) or name.startswith("PHY_EDGE_ROW"):
        return None
    unit = unit_of(name)
    if unit == "top and repair buffers" or unit == "clock tree":
        for prefix, label in TOP_CLASSES:
            if name.startswith(prefix):
                return label
        return "other top-level cells"
    return unit


def count(path, sizes):
    _, components = read_def(path)
    cells, area = {}, {}
    for name, master, *_ in components:
        kind = kind_of(name, master)
        if kind is None:
            continue
        if master not in sizes:
            sys.exit(f"unit_cells: no size for {master}")
        width, height = sizes[master]
        cells[kind] = cells.get(kind, 0) + 1
        area[kind] = area.get(kind, 0.0) + width * height
    if not cells:
        sys.exit(f"unit_cells: no standard cells in {path}")
    return cells, area


def main(before, after, label_before, label_after, *lefs):
    sizes = read_sizes(lefs)
    cells_a, area_a = count(before, sizes)
    cells_b, area_b = count(after, sizes)
    kinds = sorted(set(cells_a) | set(cells_b), key=lambda k: -cells_b.get(k, 0))
    print(f"{'unit':<24} {label_before:>10} {label_after:>10} {'change':>8}"
          f" {label_before + ' um2':>12} {label_after + ' um2':>12} {'change':>8}")
    for kind in kinds + ["total"]:
        if kind == "total":
            ca, cb = sum(cells_a.values()), sum(cells_b.values())
            aa, ab = sum(area_a.values()), sum(area_b.values())
        else:
            ca, cb = cells_a.get(kind, 0), cells_b.get(kind, 0)
            aa, ab = area_a.get(kind, 0.0), area_b.get(kind, 0.0)
        print(f"{kind:<24} {ca:>10} {cb:>10} {cb - ca:>+8} {aa:>12.1f} {ab:>12.1f} {ab - aa:>+8.1f}")


if __name__ == "__main__":
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    main(*sys.argv[1:])
