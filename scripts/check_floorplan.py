# Floorplan and scan targets of the placed block, run by openroad -python
import argparse
import re
import sys

import odb
from openroad import Design, Tech

# Outline and utilization
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
START_UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 3.0

# North pin groups, in um from the west and north-east corners
INGRESS_WEST_UM = 10.0
INGRESS_EAST_UM = 90.0
EGRESS_MAX_WIDTH_UM = 60.0
EGRESS_CORNER_GAP_UM = 50.0
# What is left of that gap after the change order's 40 um shift
EGRESS_CHANGE_ORDER_GAP_UM = 10.0
PIN_TOLERANCE_UM = 1.0

# Scan
CORE_CHAINS = 15
RING_CHAINS = 1
MAX_CHAIN_FLOPS = 1200

# Routing
SIGNAL_LAYERS = ("M2", "M7")

LEGAL_ORIENTS = {"R0", "MX", "MY", "R180"}
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CLKBUF)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)")
TIE_LOW = re.compile(r"^TIELO")

# Spare cells, by instance name
SPARE = re.compile(r"^spare_")
SPARE_CLUSTER = re.compile(r"^(spare_c\d{2,})_")


def north_order():
    names = []
    for side in ("in", "out"):
        names += [f"{side}_data[{bit}]" for bit in range(128)]
        names += [f"{side}_tag[{bit}]" for bit in range(8)]
        names += [f"{side}_last", f"{side}_valid", f"{side}_ready"]
    return names


WEST_PORTS = re.compile(r"^(clk|rst_n|ring_clk|ring_rst_n|ring_in_\w+|ring_out_\w+|scan_en|scan_in|scan_out)(\[\d+\])?$")


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def master_name(inst):
    return inst.getMaster().getName()


def is_macro(inst):
    return inst.getMaster().isBlock()


def read_design(args, def_file):
    tech = Tech()
    tech.readLef(args.tech_lef)
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_file)
    # The block lives only as long as these two objects
    return tech, design, design.getBlock()


def check_outline(block, report):
    die = block.getDieArea()
    width = um(block, die.dx())
    height = um(block, die.dy())
    ratio = width / height if height else 0.0
    report.item("outline", abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE and width > height,
                f"{width:.2f} x {height:.2f} um, width/height {ratio:.3f} (2:1, long side north)")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*set\s+(\w+\(\w+\))\s+(.+?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def area_um2(block, inst):
    master = inst.getMaster()
    return um(block, master.getWidth()) * um(block, master.getHeight())


def is_spare(inst):
    return SPARE.match(inst.getName()) is not None


def utilization_pct(block):
    """Share of the core under cells and macros, and the part of it that spare cells take."""
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    used = 0.0
    spare = 0.0
    for inst in block.getInsts():
        if PHYSICAL.match(master_name(inst)):
            continue
        area = area_um2(block, inst)
        used += area
        if is_spare(inst):
            spare += area
    return 100.0 * used / core_area, 100.0 * spare / core_area


def spare_share(spare_pct):
    return f", spare cells included ({spare_pct:.1f}% of the core)" if spare_pct else ""


def check_utilization(block, report, settings, floorplan, start_max=None):
    die = settings.get("floorplan(die)", "").strip("{}").split()
    width, height = (float(value) for value in die) if len(die) == 2 else (float("nan"), float("nan"))
    report.item("outline_setting", abs(width / height - ASPECT) < 1e-6,
                f"the flow fixes the die at {width:g} x {height:g} um, aspect {width / height:g} "
                f"(target {ASPECT:g}:1)")
    if floorplan is None:
        report.item("utilization", False, "no floorplan DEF given, so the starting utilization is unknown")
    else:
        start, spare = utilization_pct(floorplan)
        if start_max is None:
            report.item("utilization", abs(start - START_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                        f"{start:.1f}% of the core at the floorplan, cells with scan flops and macros"
                        f"{spare_share(spare)} (target {START_UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g})")
        else:
            # A revision in a slot of its own: its start target is given by its make target
            report.item("utilization", start <= start_max,
                        f"{start:.1f}% of the core at the floorplan, cells with scan flops and macros"
                        f"{spare_share(spare)} (this revision's slot: at most {start_max:g})")
    used, spare = utilization_pct(block)
    print(f"note: {used:.1f}% of the core in this layout, after repair and buffering{spare_share(spare)}")


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def boxes_overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def keepout_um(block, inst, rows):
    """Narrowest keep-out around a macro: its halo, or the gap that the cut rows leave."""
    halo = inst.getHalo()
    halo_width = um(block, min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())) if halo is not None else 0.0
    box = rect(inst.getBBox())
    gap = None
    for row in rows:
        if boxes_overlap(row, box):
            return halo_width
        dx = max(row.xMin() - box.xMax(), box.xMin() - row.xMax(), 0)
        dy = max(row.yMin() - box.yMax(), box.yMin() - row.yMax(), 0)
        if dx == 0 or dy == 0:
            distance = max(dx, dy)
            gap = distance if gap is None else min(gap, distance)
    return max(halo_width, um(block, gap) if gap is not None else 0.0)


def check_macros(block, report):
    rows = [rect(row.getBBox()) for row in block.getRows()]
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in LEGAL_ORIENTS]
    report.item("macro_orientation", bool(macros) and not turned,
                f"{len(macros)} macros, turned by 90 degrees: {', '.join(turned) or 'none'}")

    widths = {inst.getName(): keepout_um(block, inst, rows) for inst in macros}
    bare = [name for name, width in widths.items() if width <= 0]
    narrowest = min(widths.values(), default=0.0)
    report.item("keepouts", bool(macros) and not bare,
                f"narrowest keep-out {narrowest:.2f} um (halo or cut rows); without one: {', '.join(bare[:5]) or 'none'}")

    cells = [(other.getName(), rect(other.getBBox())) for other in block.getInsts()
             if other.isPlaced() and not is_macro(other) and not PHYSICAL.match(master_name(other))]
    intruders = []
    for inst in macros:
        halo = inst.getTransformedHalo() if inst.getHalo() is not None else None
        box = rect(inst.getBBox())
        zone = odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(),
                        box.yMax() + halo.yMax()) if halo is not None else box
        intruders += [f"{name} in {inst.getName()}" for name, box in cells if boxes_overlap(zone, box)]
    report.item("keepout_clear", not intruders,
                f"{len(intruders)} cells inside a macro or its halo{': ' + ', '.join(intruders[:5]) if intruders else ''}")


def pin_box(bterm):
    box = bterm.getBBox()
    return box if box.xMax() > box.xMin() or box.yMax() > box.yMin() else None


def side_of(block, box):
    die = block.getDieArea()
    tolerance = block.getDbUnitsPerMicron() // 10
    if abs(box.yMax() - die.yMax()) <= tolerance:
        return "north"
    if abs(box.yMin() - die.yMin()) <= tolerance:
        return "south"
    if abs(box.xMin() - die.xMin()) <= tolerance:
        return "west"
    if abs(box.xMax() - die.xMax()) <= tolerance:
        return "east"
    return "inside"


def check_pins(block, report, change_order):
    die = block.getDieArea()
    boxes = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes[bterm.getName()] = pin_box(bterm)

    order = north_order()
    missing = [name for name in order if boxes.get(name) is None]
    wrong_side = [name for name in order if boxes.get(name) is not None and side_of(block, boxes[name]) != "north"]
    west = [name for name in boxes if WEST_PORTS.match(name)]
    unplaced_west = [name for name in west if boxes[name] is None]
    off_west = [name for name in west if boxes[name] is not None and side_of(block, boxes[name]) != "west"]
    others = [name for name in boxes if name not in set(order) and not WEST_PORTS.match(name)]
    report.item("pin_sides", not (missing or wrong_side or unplaced_west or off_west or others) and len(west) == 55,
                f"{len(order) - len(missing) - len(wrong_side)} of {len(order)} on the north edge, "
                f"{len(west) - len(unplaced_west) - len(off_west)} of 55 on the west edge; "
                f"misplaced: {', '.join((missing + wrong_side + unplaced_west + off_west + others)[:6]) or 'none'}")
    if missing:
        report.item("pin_order", False, "north pins missing, order not checked")
        return

    centres = [(boxes[name].xMin() + boxes[name].xMax()) / 2 for name in order]
    swaps = [f"{order[index]} before {order[index + 1]}" for index in range(len(order) - 1)
             if centres[index] >= centres[index + 1]]
    report.item("pin_order", not swaps, f"dwell buffer order west to east; out of order: {', '.join(swaps[:4]) or 'none'}")

    west_edge = die.xMin()
    tolerance = PIN_TOLERANCE_UM
    ingress = [boxes[name] for name in order if name.startswith("in_")]
    first = um(block, min(box.xMin() for box in ingress) - west_edge)
    last = um(block, max(box.xMax() for box in ingress) - west_edge)
    report.item("ingress_span", first >= INGRESS_WEST_UM - tolerance and last <= INGRESS_EAST_UM + tolerance,
                f"x {first:.2f} to {last:.2f} um from the west corner "
                f"(within {INGRESS_WEST_UM:g} to {INGRESS_EAST_UM:g})")

    egress = [boxes[name] for name in order if name.startswith("out_")]
    start = min(box.xMin() for box in egress)
    end = max(box.xMax() for box in egress)
    width = um(block, end - start)
    gap = um(block, die.xMax() - end)
    bound = EGRESS_CHANGE_ORDER_GAP_UM if change_order else EGRESS_CORNER_GAP_UM
    report.item("egress_span", width <= EGRESS_MAX_WIDTH_UM + tolerance and gap >= bound - tolerance,
                f"x {um(block, start - west_edge):.2f} to {um(block, end - west_edge):.2f} um, {width:.2f} um wide, "
                f"ends {gap:.2f} um from the north-east corner (at most {EGRESS_MAX_WIDTH_UM:g} wide, "
                f"at least {bound:g} from the corner{' on a change order' if change_order else ''})")


def iterm_name(iterm):
    return iterm.getMTerm().getName()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_root(net, cache):
    """Port that clocks a net, traced back through buffers, inverters and clock gates."""
    seen = []
    root = None
    while net is not None and net.getName() not in cache:
        seen.append(net.getName())
        driver = driver_of(net)
        if driver is None:
            root = "undriven"
            break
        if isinstance(driver, odb.dbBTerm):
            root = driver.getName()
            break
        inst = driver.getInst()
        cell = master_name(inst)
        if CLOCK_GATE.match(cell):
            upstream = inst.findITerm("CLK")
        elif PASS_THROUGH.match(cell):
            upstream = next((it for it in inst.getITerms() if it.isInputSignal()), None)
        else:
            root = f"{inst.getName()} ({cell})"
            break
        net = upstream.getNet() if upstream is not None else None
        if net is None:
            root = "unconnected"
    if net is not None and net.getName() in cache:
        root = cache[net.getName()]
    for name in seen:
        cache[name] = root
    return root


def chain_successors(net):
    """Scan inputs and scan_out ports that a net reaches, through buffers and inverters."""
    found = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            cell = master_name(inst)
            if FLOP.match(cell) and iterm_name(iterm) == "SI":
                found.append(iterm)
            elif PASS_THROUGH.match(cell):
                output = next((it for it in inst.getITerms() if it.isOutputSignal()), None)
                if output is not None:
                    pending.append(output.getNet())
    return found


def check_scan(block, report):
    # Spare flops stay off the chains by design, so they are counted apart
    flops = [inst for inst in block.getInsts() if FLOP.match(master_name(inst)) and not is_spare(inst)]
    plain = [inst.getName() for inst in flops if not SCAN_FLOP.match(master_name(inst))]
    latches = [inst.getName() for inst in block.getInsts() if LATCH.match(master_name(inst))]
    report.item("scan_flops", bool(flops) and not plain and not latches,
                f"{len(flops)} flops, without a scan twin: {len(plain)}{' (' + ', '.join(plain[:4]) + ')' if plain else ''}; "
                f"latches: {len(latches)}")

    clocks = {}
    on_chain = set()
    chains = {}
    faults = []
    scan_ins = sorted((b for b in block.getBTerms() if re.match(r"^scan_in(\[\d+\])?$", b.getName())),
                      key=lambda b: int(re.sub(r"\D", "", b.getName()) or 0))
    for bterm in scan_ins:
        index = int(re.sub(r"\D", "", bterm.getName()) or 0)
        members = []
        roots = set()
        net = bterm.getNet()
        end = None
        while net is not None:
            nexts = chain_successors(net)
            if len(nexts) != 1:
                faults.append(f"chain {index} forks or stops after {len(members)} flops ({len(nexts)} successors)")
                break
            successor = nexts[0]
            if isinstance(successor, odb.dbBTerm):
                end = successor.getName()
                break
            inst = successor.getInst()
            if inst.getName() in on_chain:
                faults.append(f"chain {index} loops or meets another chain at {inst.getName()}")
                break
            on_chain.add(inst.getName())
            members.append(inst)
            clock_net = inst.findITerm("CLK").getNet()
            roots.add(clock_root(clock_net, clocks) if clock_net is not None else "unconnected")
            output = inst.findITerm("QN") or inst.findITerm("Q")
            net = output.getNet() if output is not None else None
        chains[index] = (members, roots, end)

    expected = CORE_CHAINS + RING_CHAINS
    for index in range(expected):
        members, roots, end = chains.get(index, ([], set(), None))
        clock = "ring_clk" if index >= CORE_CHAINS else "clk"
        problems = []
        if not members:
            problems.append("empty")
        if roots != {clock}:
            problems.append(f"clocked by {', '.join(sorted(roots)) or 'nothing'}")
        if len(members) >= MAX_CHAIN_FLOPS:
            problems.append(f"{len(members)} flops")
        if end != f"scan_out[{index}]":
            problems.append(f"ends at {end or 'nothing'}")
        elif members and ".meta" in members[-1].getName():
            problems.append(f"ends on synchronizer stage {members[-1].getName()}")
        if problems:
            faults.append(f"chain {index}: {', '.join(problems)}")

    lengths = [len(chains.get(index, ([],))[0]) for index in range(expected)]
    extra = sorted(set(chains) - set(range(expected)))
    if extra:
        faults.append(f"unexpected chains {extra}")
    stranded = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    report.item("scan_chains", not faults and len(scan_ins) == expected,
                f"{len(scan_ins)} chains (expected {CORE_CHAINS} on clk, {RING_CHAINS} on ring_clk), "
                f"flops per chain {min(lengths, default=0)} to {max(lengths, default=0)} (under {MAX_CHAIN_FLOPS}); "
                f"{'; '.join(faults[:4]) or 'no fault'}")
    report.item("scan_coverage", bool(flops) and not stranded,
                f"{len(flops) - len(stranded)} of {len(flops)} flops on a chain"
                f"{'; off chain: ' + ', '.join(stranded[:4]) if stranded else ''}")
    check_spares(block, report, on_chain, clocks)


def tie_driver(net):
    """The tie-low cell that drives a net, or None."""
    driver = driver_of(net) if net is not None else None
    if isinstance(driver, odb.dbITerm) and TIE_LOW.match(master_name(driver.getInst())):
        return driver.getInst()
    return None


def check_spares(block, report, on_chain, clocks):
    spares = [inst for inst in block.getInsts() if is_spare(inst)]
    if not spares:
        report.item("spare_flops", True, "no spare cells in this layout")
        return

    clusters = {}
    loose = []
    faults = []
    for inst in spares:
        cluster = SPARE_CLUSTER.match(inst.getName())
        flop = FLOP.match(master_name(inst)) is not None
        if cluster:
            members = clusters.setdefault(cluster.group(1), [])
            if flop:
                members.append(inst)
        elif flop:
            loose.append(inst.getName())
    if not clusters:
        faults.append("no spare cluster")
    if loose:
        faults.append(f"outside a cluster: {', '.join(loose[:3])}")
    counts = [f"{name} has {len(members)}" for name, members in sorted(clusters.items()) if len(members) != 1]
    if counts:
        faults.append(f"not one flop a cluster: {', '.join(counts[:3])}")

    chained = []
    clocked = []
    spare_flops = [inst for inst in spares if FLOP.match(master_name(inst))]
    for inst in spare_flops:
        name = inst.getName()
        scan_in = inst.findITerm("SI")
        output = inst.findITerm("QN") or inst.findITerm("Q")
        if name in on_chain:
            chained.append(f"{name} on a chain")
        elif scan_in is not None and tie_driver(scan_in.getNet()) is None:
            chained.append(f"{name} SI on {scan_in.getNet().getName() if scan_in.getNet() else 'no net'}")
        elif output is not None and output.getNet() is not None and chain_successors(output.getNet()):
            chained.append(f"{name} drives a scan input")
        clock = inst.findITerm("CLK")
        clock_net = clock.getNet() if clock is not None else None
        if tie_driver(clock_net) is None:
            root = clock_root(clock_net, clocks) if clock_net is not None else "unconnected"
            clocked.append(f"{name} clocked by {root}")
    faults += chained[:3] + clocked[:3]

    report.item("spare_flops", not faults,
                f"{len(spares)} spare cells in {len(clusters)} clusters, {len(spare_flops)} spare flops, "
                f"{len(chained)} of them on a chain, {len(clocked)} with a clock other than a tie-low net; "
                f"{'; '.join(faults) or 'one flop a cluster'}")


def check_routing_layers(block, report, settings):
    signal = settings.get("route(signal_layers)", "unset")
    wanted = "-".join(SIGNAL_LAYERS)
    tech = block.getDataBase().getTech()
    highest = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    above = set()
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > highest:
                above.add(net.getName())
                break
    report.item("routing_layers", signal == wanted and not above,
                f"the flow routes signals on {signal} (target {wanted}); "
                f"{routed} nets routed here, {len(above)} of them above {SIGNAL_LAYERS[1]}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, repeated")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--settings", required=True, action="append",
                        help="the flow's settings file; a later one overrides an earlier one")
    parser.add_argument("--start-max", type=float,
                        help="the starting utilization, in percent, at most; for a revision in a slot of "
                             "its own, in place of the base's target")
    parser.add_argument("--change-order", action="store_true",
                        help="the layout of a change order, whose egress group lies 40 um further east")
    args = parser.parse_args()

    report = Report()
    tech, design, block = read_design(args, args.def_file)
    if block is None:
        print(f"FAIL read: no design in {args.def_file}")
        return 1
    floorplan = None
    if args.floorplan_def:
        start_tech, start_design, floorplan = read_design(args, args.floorplan_def)
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))

    check_outline(block, report)
    check_utilization(block, report, settings, floorplan, args.start_max)
    check_macros(block, report)
    check_pins(block, report, args.change_order)
    check_scan(block, report)
    check_routing_layers(block, report, settings)

    print(f"floorplan and scan check: {report.passed} of {report.passed + report.failed} items passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL floorplan check could not run: {type(error).__name__}: {error}")
        sys.exit(1)
