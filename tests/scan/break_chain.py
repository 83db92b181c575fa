#!/usr/bin/env python3
"""Copy a netlist with the scan inputs of two flops of one chain swapped."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
SCAN_INPUT = re.compile(r"\.SI\((\s*(?:\\\S+\s|[^\s()]+)\s*)\)")


def chain_instances(path, chain):
    order = {}
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 4 and int(fields[0]) == chain:
                order[int(fields[2])] = fields[3]
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--positions", type=int, nargs=2, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    order = chain_instances(args.chains, args.chain)
    names = [order.get(position) for position in args.positions]
    if None in names:
        sys.exit(f"chain {args.chain} has no flop at position {args.positions}")

    with open(args.netlist) as source:
        lines = source.readlines()

    # Line of each flop's SI pin; an instance's pins may span several lines
    found = {}
    current = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            name = match.group(2).lstrip("\\")
            current = name if name in names else None
        if current and SCAN_INPUT.search(line):
            found[current] = number
            current = None
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f"no SI pin found for {', '.join(missing)}")

    first, second = (found[name] for name in names)
    first_net = SCAN_INPUT.search(lines[first]).group(1)
    second_net = SCAN_INPUT.search(lines[second]).group(1)
    lines[first] = SCAN_INPUT.sub(lambda _: f".SI({second_net})", lines[first], count=1)
    lines[second] = SCAN_INPUT.sub(lambda _: f".SI({first_net})", lines[second], count=1)

    with open(args.out, "w") as target:
        target.writelines(lines)
    for position, name, net in zip(args.positions, names, (second_net, first_net)):
        print(f"chain {args.chain} position {position}: {name} SI now on {net.strip()}")


if __name__ == "__main__":
    main()
