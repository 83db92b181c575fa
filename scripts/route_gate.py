#!/usr/bin/env python3
"""Slack, router DRC and unrouted nets of a routed layout, from its route summary and DEF."""

import argparse
import math
import re
import sys

ITEMS = ("wns_ps", "hold_wns_ps", "router_drc", "check_drc", "unrouted_nets")
SLACK_KEYS = ("wns_ps", "hold_wns_ps")
COUNT_KEYS = ("router_drc", "check_drc")
PENDING_KEY = "route-gate"

TOKEN = re.compile(r'"[^"]*"|\S+')
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SUPPLY_USES = {"POWER", "GROUND"}


class InputError(Exception):
    pass


def read_summary(path):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise InputError(f"{path} is not a text file")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 2:
            raise InputError(f"{path} line {number} has no value: '{line}'")
        if fields[0] in values:
            raise InputError(f"{path} line {number} repeats {fields[0]}")
        values[fields[0]] = " ".join(fields[1:])
    return values


def summary_figure(values, key):
    if key not in values:
        raise InputError(f"no {key} line in the summary")
    text = values[key]
    try:
        if key in COUNT_KEYS:
            figure = int(text)
            if figure < 0:
                raise ValueError
        else:
            figure = float(text)
            if not math.isfinite(figure):
                raise ValueError
    except ValueError:
        raise InputError(f"{key} reads '{text}', which is not a {'count' if key in COUNT_KEYS else 'slack'}")
    return figure


# Nets of the NETS and SPECIALNETS sections, one dictionary a net. Wiring is
# not tokenized: once a net has shown a wiring keyword only its closing ';' is
# sought, which keeps a routed DEF of some 100 MB to a few seconds.
def read_nets(path):
    sections = {}
    section = None
    net = None
    skipping = False
    header = re.compile(r"^\s*(NETS|SPECIALNETS)\s+(\d+)\s*;")
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                found = header.match(line)
                if found:
                    section = found.group(1)
                    if section in sections:
                        raise InputError(f"{path} line {number} opens a second {section} section")
                    sections[section] = {"declared": int(found.group(2)), "nets": []}
                continue
            if net is None and line.strip() == f"END {section}":
                section = None
                continue
            if skipping and ";" not in line and '"' not in line:
                continue
            for token in TOKEN.findall(line):
                if net is None:
                    if token != "-":
                        raise InputError(f"{path} line {number}: '{token}' where a {section} statement should start")
                    net = {"name": None, "connections": 0, "use": None, "routed": False,
                           "depth": 0, "in_connections": True, "previous": None}
                    continue
                if net["name"] is None:
                    net["name"] = token
                    # A special net is only named, because its wiring is the grid's
                    skipping = section == "SPECIALNETS"
                    continue
                if token == ";" and net["depth"] == 0:
                    sections[section]["nets"].append(net)
                    net = None
                    skipping = False
                    continue
                if skipping:
                    continue
                if token == "(":
                    net["depth"] += 1
                    if net["in_connections"] and net["depth"] == 1:
                        net["connections"] += 1
                elif token == ")":
                    net["depth"] -= 1
                    if net["depth"] < 0:
                        raise InputError(f"{path} line {number}: unbalanced ')' in net {net['name']}")
                elif token == "+" and net["depth"] == 0:
                    net["in_connections"] = False
                elif net["previous"] == "+" and token in WIRING:
                    net["routed"] = True
                    skipping = True
                elif net["previous"] == "USE":
                    net["use"] = token
                net["previous"] = token
    if section is not None:
        raise InputError(f"{path} ends inside its {section} section")
    if "NETS" not in sections:
        raise InputError(f"{path} has no NETS section")
    for name, entry in sections.items():
        if len(entry["nets"]) != entry["declared"]:
            raise InputError(f"{path} declares {entry['declared']} {name} but holds {len(entry['nets'])}")
    special = {net["name"] for net in sections.get("SPECIALNETS", {"nets": []})["nets"]}
    return special, sections["NETS"]["nets"]


# A signal net needs wiring when it joins two or more pins, counting the
# block's own ports (PIN). A net with a single connection (an open spare
# output, a driver whose loads were removed, a port with nothing behind it) has
# nothing to route and is skipped, as are nets without connections. Supply nets
# (every net of SPECIALNETS, and USE POWER or GROUND in NETS) belong to the
# power grid and are skipped. A net counts as routed when it has any wiring
# statement (ROUTED, FIXED, COVER or NOSHIELD); whether that wiring reaches
# every pin is left to the router's own checks.
def unrouted_nets(path):
    special, nets = read_nets(path)
    unrouted = []
    to_route = 0
    for net in nets:
        if net["name"] in special or net["use"] in SUPPLY_USES or net["connections"] < 2:
            continue
        to_route += 1
        if not net["routed"]:
            unrouted.append(net["name"])
    return to_route, unrouted


def pending_items(path, revision):
    listed = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise InputError(f"{path} is not a text file")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] != PENDING_KEY:
            continue
        if len(fields) < 4:
            raise InputError(f"{path} line {number} needs '{PENDING_KEY} REVISION ITEM FIGURE AND CAUSE': '{line}'")
        if fields[1] != revision:
            continue
        if fields[2] not in ITEMS:
            raise InputError(f"{path} line {number} names no item of the route gate: '{fields[2]}'")
        listed.add(fields[2])
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True, help="name of the layout in signoff/pending rows")
    parser.add_argument("--summary", required=True, help="route summary, key and value a line")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same build")
    parser.add_argument("--pending", help="open items, '%s REVISION ITEM FIGURE AND CAUSE' a row" % PENDING_KEY)
    args = parser.parse_args()

    print(f"route gate of {args.revision}: {args.summary}, {args.def_file}")
    try:
        listed = pending_items(args.pending, args.revision) if args.pending else set()
    except InputError as error:
        print(f"FAIL pending: {error}")
        return 1

    figures = {}
    broken = {}
    try:
        values = read_summary(args.summary)
        if "stage" not in values:
            raise InputError("no stage line in the summary")
        if values["stage"] != "route":
            raise InputError(f"the summary is of stage '{values['stage']}', not of the route")
        for key in SLACK_KEYS + COUNT_KEYS:
            try:
                figures[key] = summary_figure(values, key)
            except InputError as error:
                broken[key] = str(error)
    except InputError as error:
        for key in SLACK_KEYS + COUNT_KEYS:
            broken[key] = str(error)
    try:
        to_route, unrouted = unrouted_nets(args.def_file)
        figures["unrouted_nets"] = len(unrouted)
    except (InputError, OSError, UnicodeDecodeError) as error:
        broken["unrouted_nets"] = str(error)

    passed = failed = opened = 0
    for item in ITEMS:
        if item in broken:
            # An item that cannot be judged fails even when it is listed
            print(f"FAIL {item}: {broken[item]}")
            failed += 1
            continue
        figure = figures[item]
        if item in SLACK_KEYS:
            good = figure >= 0
            text = f"{figure:.1f} ps (at least 0)"
        elif item in COUNT_KEYS:
            good = figure == 0
            text = f"{figure} violation{'' if figure == 1 else 's'} (none allowed)"
        else:
            good = figure == 0
            text = f"{figure} of {to_route} signal nets with two or more pins have no wiring"
            if unrouted:
                text += " (" + ", ".join(unrouted[:5]) + (", ..." if len(unrouted) > 5 else "") + ")"
        if good and item in listed:
            print(f"FAIL {item}: {text}, but {args.pending} still lists it: remove the row")
            failed += 1
        elif good:
            print(f"PASS {item}: {text}")
            passed += 1
        elif item in listed:
            print(f"OPEN {item}: {text}, listed in {args.pending}")
            opened += 1
        else:
            print(f"FAIL {item}: {text}")
            failed += 1

    print(f"route gate of {args.revision}: {passed} passed, {opened} open, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
