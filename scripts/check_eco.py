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


def read_ports(paths):
    ports = {}
    for path in paths:
        with open(path) as handle:
            header = handle.readline().split()
            if header != ["port", "direction", "corner", "setup_ps", "hold_ps"]:
                raise ValueError(f"unexpected header {header} in {path}")
            for line in handle:
                if line.strip():
                    name, direction, corner, setup, hold = line.split()
                    if corner in ports.get(name, {}):
                        raise ValueError(f"{name} has two {corner} rows")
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


def pins(path):
    """Signal pins of a DEF by name: layer, box, placed point and orientation, and the DEF's M-layer tracks."""
    text = open(path).read()
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"no PINS section in {path}")
    found = {}
    for entry in section.group(1).split(";"):
        if not entry.strip().startswith("-") or "+ SPECIAL" in entry:
            continue
        name = entry.split()[1]
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+(\(.*?\)\s*\(.*?\))\s+\+\s+(?:FIXED|PLACED)"
                          r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if not shape:
            raise ValueError(f"pin {name} in {path} has no single placed shape")
        layer, box, x, y, orient = shape.groups()
        found[name] = (layer, " ".join(box.split()), int(x), int(y), orient)
    tracks = {}
    for origin, step, layer in re.findall(r"^TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks[layer] = (int(origin), int(step))
    return found, tracks


def pin_faults(base, eco, tracks, egress_tracks):
    """Egress pins moved east by whole tracks of their layer in the same order; every other pin kept."""
    faults = []
    if sorted(base) != sorted(eco):
        faults.append(f"pins differ: {sorted(set(base) ^ set(eco))[:5]}")
        return faults, None
    egress = [name for name in base if name.startswith("out_")]
    shifts = set()
    for name in sorted(base):
        before, after = base[name], eco[name]
        if name not in egress:
            if before != after:
                faults.append(f"{name}: moved from ({before[2]}, {before[3]}) to ({after[2]}, {after[3]})")
            continue
        layer = after[0]
        if layer not in tracks:
            faults.append(f"{name}: no vertical tracks for {layer}")
            continue
        origin, step = tracks[layer]
        if (after[0], after[1], after[3], after[4]) != (before[0], before[1], before[3], before[4]):
            faults.append(f"{name}: layer, shape, y or orientation changed")
        if (after[2] - origin) % step:
            faults.append(f"{name}: x {after[2]} is off the {layer} tracks")
        if (after[2] - before[2]) != egress_tracks * step:
            faults.append(f"{name}: moved {after[2] - before[2]} nm, {egress_tracks} tracks are {egress_tracks * step} nm")
        shifts.add(after[2] - before[2])
    order_before = sorted(egress, key=lambda name: base[name][2])
    order_after = sorted(egress, key=lambda name: eco[name][2])
    if order_before != order_after:
        faults.append("the egress pins changed their order")
    return faults, (len(egress), sorted(shifts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="constraints of the change order")
    parser.add_argument("--ingress-ps", type=float, required=True, help="ingress input delay")
    parser.add_argument("--egress-ps", type=float, required=True, help="egress output delay")
    parser.add_argument("--ports", required=True, nargs="+", help="port slack tables of the ECO, one per corner")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--touched-pct", type=float, required=True, help="largest share of touched cells")
    parser.add_argument("--egress-tracks", type=int, required=True, help="egress shift in tracks of the pin layer")
    parser.add_argument("--macros", required=True, help="SRAM masters, which must keep their places")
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
                faults.append(f"{name}: no {corner} row in {' '.join(args.ports)}")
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

    # Pins and SRAMs
    macro_masters = args.macros.split()
    try:
        base_pins, tracks = pins(args.base_def)
        eco_pins, _ = pins(args.eco_def)
        base_macros = components(args.base_def, [])
        eco_macros = components(args.eco_def, [])
    except (OSError, ValueError) as error:
        print(f"FAIL eco_check: {error}")
        return 1
    found, moved_group = pin_faults(base_pins, eco_pins, tracks, args.egress_tracks)
    faults += found
    if moved_group:
        count, shifts = moved_group
        print(f"pins {len(base_pins)}: {count} egress pins moved by {', '.join(f'{shift / 1000:.3f}' for shift in shifts)} um "
              f"({args.egress_tracks} tracks expected), the others where they were")
    sram_names = [name for name, cell in base_macros.items() if cell[0] in macro_masters]
    if not sram_names:
        faults.append(f"no SRAM of {args.macros} in {args.base_def}")
    for name in sram_names:
        if eco_macros.get(name) != base_macros[name]:
            faults.append(f"{name}: SRAM moved or changed, {base_macros[name]} -> {eco_macros.get(name)}")
    print(f"SRAMs {len(sram_names)} checked against their places in the base")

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
    print("PASS eco_check: budgets as the change order sets them, no port slack negative, egress pins on their "
          f"new tracks, SRAMs in place, {share:.3f}% of the cells touched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
