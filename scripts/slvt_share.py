#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist or DEF, against the 25% target,
with the count of each unit (the first level of a flat instance name)."""

import argparse
import gzip
import re
import sys
from collections import Counter

LIMIT_PCT = 25.0

# Physical-only cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)")
STD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def masters_from_verilog(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for master, name in VERILOG_INSTANCE.findall(text):
        if master not in ("module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"):
            yield master, name


def masters_from_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    for line in section.group(1).splitlines():
        found = DEF_COMPONENT.match(line)
        if found:
            yield found.group(2), found.group(1)


def unit_of(name):
    """First level of a flat name; cells that layout added at the top are 'top'."""
    name = name.lstrip("\\").replace("\\", "")
    found = re.match(r"^([^./]+)[./]", name)
    return found.group(1) if found else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist or DEF, plain or .gz")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        opener = gzip.open if args.netlist.endswith(".gz") else open
        with opener(args.netlist, "rt") as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL slvt_share: cannot read {args.netlist}: {error}")
        return 1

    stem = args.netlist[:-3] if args.netlist.endswith(".gz") else args.netlist
    try:
        masters = list(masters_from_def(text) if stem.endswith(".def") else masters_from_verilog(text))
    except ValueError as error:
        print(f"FAIL slvt_share: {args.netlist}: {error}")
        return 1

    flavours = Counter()
    unknown = Counter()
    unit_cells = Counter()
    unit_slvt = Counter()
    for master, name in masters:
        found = STD_CELL.match(master)
        if found:
            if not PHYSICAL.match(found.group(1)):
                flavours[found.group(2)] += 1
                unit = unit_of(name)
                unit_cells[unit] += 1
                if found.group(2) == "SL":
                    unit_slvt[unit] += 1
        else:
            unknown[master] += 1

    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL slvt_share: no standard cells found in {args.netlist}")
        return 1

    share = 100.0 * flavours["SL"] / total
    others = ", ".join(f"{name} x{count}" for name, count in sorted(unknown.items()))
    print(f"cells {total}: RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']}")
    print(f"{'unit':<16} {'cells':>8} {'SLVT':>7} {'share':>7} {'of all':>7}")
    for unit in sorted(unit_cells):
        print(f"{unit:<16} {unit_cells[unit]:>8} {unit_slvt[unit]:>7} "
              f"{100.0 * unit_slvt[unit] / unit_cells[unit]:>6.1f}% {100.0 * unit_slvt[unit] / total:>6.2f}%")
    if others:
        print(f"not counted (macros and other cells): {others}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt_share: {share:.1f}% SLVT (at most {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
