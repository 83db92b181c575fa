#!/usr/bin/env python3
"""Port budgets of the I/O change order and the share of standard cells it touched."""

import argparse
import fnmatch
import re
import sys

INGRESS = ("in_valid", "in_data[*]", "in_tag[*]", "in_last")
EGRESS = ("out_valid", "out_data[*]", "out_tag[*]", "out_last")
CORNERS = ("ss", "ff")

DEF_COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+\w+(?:\s+\w+)?)*?\s+\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)"
    r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def matches(name, pattern):
    """SDC-style match: * is the only wildcard, brackets are part of bus names."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def sdc_delays(path):
    """Max input and output delays by port pattern, with Tcl variables of port lists resolved."""
    variables = {}
    delays = []
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        found = re.match(r"set\s+(\w+)\s+\[get_ports\s+\{?(.*?)\}?\s*\]$", line)
        if found:
            variables[found.group(1)] = found.group(2).split()
            continue
        found = re.match(r"set_(input|output)_delay\s+(.*)", line)
        if not found or "-max" not in found.group(2).split():
            continue
        words = found.group(2).split()
        position = words.index("-max")
        value = float(words[position + 1])
        target = " ".join(words[position + 2:])
        if target.startswith("$"):
            ports = variables.get(target[1:], [])
        else:
            inner = re.match(r"\[get_ports\s+\{?(.*?)\}?\s*\]$", target)
            ports = inner.group(1).split() if inner else []
        delays.append((found.group(1), value, ports))
    return delays


def budget_faults(delays, kind, patterns, expected, ports):
    """Every port of the group must get exactly one max delay of its kind, equal to the expected one."""
    faults = []
    members = sorted(name for name in ports if any(matches(name, pattern) for pattern in patterns))
    if not members:
        return [f"no port of {' '.join(patterns)} in the port report"]
    values = {}
    for name in members:
        values[name] = sorted({value for direction, value, targets in delays if direction == kind
                               and any(matches(name, target) for target in targets)})
    for name in members:
        if not values[name]:
            faults.append(f"{name}: no {kind} delay -max, the change order sets {expected:g} ps")
        elif values[name] != [expected]:
            found = ", ".join(f"{value:g}" for value in values[name])
            faults.append(f"{name}: {kind} delay -max {found} ps, the change order sets {expected:g} ps")
    return faults


def read_ports(path):
    ports = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["port", "direction", "corner", "setup_ps", "hold_ps"]:
            raise ValueError(f"unexpected header {header}")
        for line in handle:
            if line.strip():
                name, direction, corner, setup, hold = line.split()
                ports.setdefault(name, {})[corner] = (setup, hold)
    return ports


def components(path, skipped):
    """Standard cells of a DEF by name: master, x, y and orientation."""
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"no COMPONENTS section in {path}")
    cells = {}
    for entry in section.group(1).split(";"):
        found = DEF_COMPONENT.search(entry)
        if not found:
            if entry.strip().startswith("-"):
                raise ValueError(f"unplaced component in {path}: {' '.join(entry.split()[:3])}")
            continue
        name, master, x, y, orient = found.groups()
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in skipped):
            continue
        cells[name] = (master, int(x), int(y), orient)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="constraints of the change order")
    parser.add_argument("--ingress-ps", type=float, required=True, help="ingress input delay")
    parser.add_argument("--egress-ps", type=float, required=True, help="egress output delay")
    parser.add_argument("--ports", required=True, help="port slack table of the ECO")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--touched-pct", type=float, required=True, help="largest share of touched cells")
    parser.add_argument("--skip", required=True,
                        help="masters of physical cells and macros, as glob patterns")
    args = parser.parse_args()
    faults = []

    # Budgets in the constraints
    try:
        delays = sdc_delays(args.sdc)
        ports = read_ports(args.ports)
    except (OSError, ValueError) as error:
        print(f"FAIL eco_check: {error}")
        return 1
    faults += budget_faults(delays, "input", INGRESS, args.ingress_ps, ports)
    faults += budget_faults(delays, "output", EGRESS, args.egress_ps, ports)

    # Port slack under those budgets
    worst = {}
    for name, corners in sorted(ports.items()):
        for corner in CORNERS:
            if corner not in corners:
                faults.append(f"{name}: no {corner} row in {args.ports}")
                continue
            for check, value in zip(("setup", "hold"), corners[corner]):
                if value == "none":
                    faults.append(f"{name}: no timed {check} path at {corner}")
                    continue
                slack = float(value)
                key = (corner, check)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, name)
                if slack < 0:
                    faults.append(f"{name}: {check} slack {slack:.1f} ps at {corner}")
    print(f"ports {len(ports)}, ingress input delay {args.ingress_ps:g} ps, egress output delay {args.egress_ps:g} ps")
    for (corner, check), (slack, name) in sorted(worst.items()):
        print(f"  worst {check:5} at {corner}: {slack:7.1f} ps  {name}")

    # Touched cells
    skipped = args.skip.split()
    try:
        base = components(args.base_def, skipped)
        eco = components(args.eco_def, skipped)
    except (OSError, ValueError) as error:
        print(f"FAIL eco_check: {error}")
        return 1
    if not base:
        print(f"FAIL eco_check: no standard cells in {args.base_def}")
        return 1
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    resized = [name for name in eco if name in base and eco[name][0] != base[name][0]]
    moved = [name for name in eco if name in base and eco[name][1:] != base[name][1:]]
    touched = set(added) | set(removed) | set(resized) | set(moved)
    share = 100.0 * len(touched) / len(base)
    print(f"standard cells {len(base)}: added {len(added)}, resized {len(resized)}, moved {len(moved)}, "
          f"removed {len(removed)}, touched {len(touched)} ({share:.3f}%, at most {args.touched_pct:g}%)")
    if share > args.touched_pct:
        faults.append(f"{len(touched)} cells touched, {share:.2f}% of {len(base)}")

    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    if faults:
        print(f"FAIL eco_check: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
        return 1
    print("PASS eco_check: budgets as the change order sets them, no port slack negative, "
          f"{share:.3f}% of the cells touched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
