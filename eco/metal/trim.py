"""Cuts the old wiring of each net that lost a pin back to the pins it keeps.

    python3 eco/metal/trim.py PATCHED.def CHANGED.txt TRIM_PINS.txt VIA_LAYERS.txt KEEP_LAYERS OUT.def ROUTES.txt

The wiring that reached a lost pin is removed where it touches that pin, and
the dead end left behind is cut back, one leaf at a time, on the layers that
the change may use. A dead end stops at the first wire on a held layer
(KEEP_LAYERS, comma-separated, such as M5,M6,V4,V5) and keeps the last wire
under it, so that no held shape changes and no via is left without its
landing. The rest of the net stays as it was.

ROUTES.txt gets what route.tcl routes: every new net whole ("route"), and a
branch to each new pin of a net that keeps wiring on the routing layers
("branch"). A trimmed net with new pins and nothing left on the routing
layers is routed again whole, which it may only be if it held nothing on a
held layer. Each trimmed net is checked: every kept pin touches the remaining
wiring, in one piece, and no lost pin touches it.
"""
import re
import sys

(patched_path, changed_path, pins_path, vias_path, keep_arg, out_path, routes_path) = sys.argv[1:8]
keep_layers = set(filter(None, keep_arg.split(",")))
route_layers = {"M2", "M3", "M4"}

new_nets, trimmed, branches = [], [], {}
for line in open(changed_path):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "route":
        new_nets.append(fields[1])
    elif fields[0] == "trim":
        trimmed.append(fields[1])
    elif fields[0] == "branch":
        branches.setdefault(fields[1], []).append(fields[2:4])
    else:
        sys.exit(f"trim: unknown line in {changed_path}: {line.strip()}")

# pins[net][(status, inst, pin)] = [(layer, x1, y1, x2, y2), ...]
pins = {}
for line in open(pins_path):
    net, status, inst, pin, layer, *box = line.rstrip("\n").split("\t")
    pins.setdefault(net, {}).setdefault((status, inst, pin), []).append((layer, *map(int, box)))

# Each via's shapes about its origin, by layer, and each routing layer's width
via_shapes, half_width = {}, {}
for line in open(vias_path):
    kind, *fields = line.rstrip("\n").split("\t")
    if kind == "via":
        via_shapes.setdefault(fields[0], []).append((fields[1], *map(int, fields[2:6])))
    elif kind == "width":
        half_width[fields[0]] = int(fields[1]) // 2
    else:
        sys.exit(f"trim: unknown line in {vias_path}: {line.strip()}")
via_layers = {name: {shape[0] for shape in shapes} for name, shapes in via_shapes.items()}


def metal_level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def parse_element(text):
    """An element of a routing statement: its pieces as (layer, rect), and every layer it draws."""
    tokens = text.split()
    layer = tokens[0]
    drawn = {layer}
    pieces = []
    points = []
    x = y = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if points:
                (px, py) = points[-1]
                grow = half_width[layer]
                pieces.append((layer, (min(px, x) - grow, min(py, y) - grow, max(px, x) + grow, max(py, y) + grow)))
            points.append((x, y))
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = map(int, tokens[index + 2:end])
            pieces.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
            index = end + 1
        elif token in via_layers:
            layers = via_layers[token]
            metals = sorted((metal_level(name), name) for name in layers if metal_level(name) is not None)
            if len(metals) != 2 or layer not in layers:
                sys.exit(f"trim: via {token} on {layer} has layers {sorted(layers)}")
            drawn |= layers
            for shape_layer, x1, y1, x2, y2 in via_shapes[token]:
                if metal_level(shape_layer) is not None:
                    pieces.append((shape_layer, (x + x1, y + y1, x + x2, y + y2)))
            layer = metals[1][1] if layer == metals[0][1] else metals[0][1]
            index += 1
        elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
            sys.exit(f"trim: {token} in a routing statement is not handled: {text}")
        else:
            sys.exit(f"trim: unknown token {token} in: {text}")
    if not pieces:
        sys.exit(f"trim: a routing element without a shape: {text}")
    kind = "wire" if len(points) > 1 else "via" if drawn - {tokens[0]} else "patch"
    return {"text": text, "pieces": pieces, "drawn": drawn, "kind": kind,
            "layers": {layer for layer, _ in pieces}}


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def connected(first, second):
    return any(la == lb and touch(ra, rb) for la, ra in first["pieces"] for lb, rb in second["pieces"])


def attached(element, shapes):
    return any(la == lb and touch(ra, rb) for la, ra in element["pieces"] for lb, *rb in shapes)


def components(alive, neighbours):
    seen, parts = set(), []
    for start in alive:
        if start in seen:
            continue
        part, stack = set(), [start]
        while stack:
            node = stack.pop()
            if node in part:
                continue
            part.add(node)
            stack.extend(n for n in neighbours[node] if n in alive and n not in part)
        seen |= part
        parts.append(part)
    return parts


def spanning_core(nodes, neighbours, terminals):
    """Pieces on some path between two terminals, by the block-cut tree."""
    sys.setrecursionlimit(10000)
    order, low, stack, blocks = {}, {}, [], []

    def visit(node, parent):
        order[node] = low[node] = len(order)
        for other in neighbours[node]:
            if other not in order:
                stack.append((node, other))
                visit(other, node)
                low[node] = min(low[node], low[other])
                if low[other] >= order[node]:
                    block = set()
                    while True:
                        edge = stack.pop()
                        block |= set(edge)
                        if edge == (node, other):
                            break
                    blocks.append(block)
            elif other != parent and order[other] < order[node]:
                stack.append((node, other))
                low[node] = min(low[node], order[other])

    for node in sorted(nodes):
        if node not in order:
            visit(node, None)
            if not neighbours[node]:
                blocks.append({node})
    # The tree: block nodes ("b", k) and cut vertices ("c", v)
    member = {}
    for k, block in enumerate(blocks):
        for node in block:
            member.setdefault(node, []).append(k)
    tree = {}
    for node, ks in member.items():
        if len(ks) > 1:
            for k in ks:
                tree.setdefault(("c", node), set()).add(("b", k))
                tree.setdefault(("b", k), set()).add(("c", node))
    for k in range(len(blocks)):
        tree.setdefault(("b", k), set())
    marked = {("c", t) if len(member.get(t, [])) > 1 else ("b", member[t][0]) for t in terminals if t in member}
    alive = set(tree)
    changed = True
    while changed:
        changed = False
        for node in list(alive):
            if node not in marked and len(tree[node] & alive) <= 1:
                alive.discard(node)
                changed = True
    # A block joins the core whole where paths pass through it: where it
    # has two or more contacts (cut vertices on the tree, or terminals)
    core = set(terminals)
    for kind, key in alive:
        if kind == "c":
            core.add(key)
            continue
        contacts = {node for _, node in tree[(kind, key)] & alive} | (blocks[key] & set(terminals))
        if len(contacts) >= 2:
            core |= blocks[key]
    return core


def trim(name, routing):
    elements = [parse_element(chunk.strip()) for chunk in re.split(r"\bNEW\b", routing) if chunk.strip()]
    count = len(elements)
    held = {i for i, e in enumerate(elements) if e["drawn"] & keep_layers}
    neighbours = {i: {j for j in range(count) if j != i and connected(elements[i], elements[j])} for i in range(count)}
    kept_pins = {key: shapes for key, shapes in pins[name].items() if key[0] == "kept"}
    lost_pins = {key: shapes for key, shapes in pins[name].items() if key[0] == "lost"}
    on_kept = {key: {i for i in range(count) if attached(elements[i], shapes)} for key, shapes in kept_pins.items()}
    on_lost = {key: {i for i in range(count) if attached(elements[i], shapes)} for key, shapes in lost_pins.items()}
    for key, found in list(on_kept.items()) + list(on_lost.items()):
        if not found:
            sys.exit(f"trim: {name}: no wiring touches {key[0]} pin {key[1]}/{key[2]}")
    kept_any = set().union(*on_kept.values())
    cut = set().union(*on_lost.values())
    if cut & kept_any:
        sys.exit(f"trim: {name}: a wire touches both a kept and a lost pin")
    if cut & held:
        sys.exit(f"trim: {name}: a lost pin's wiring is on a held layer")
    # The wiring that joins the kept pins and the held wiring: every piece on
    # some path between two of them (the blocks of the block-cut tree that
    # span them). What hangs off it is either a dead end that reached a lost
    # pin, which goes, or a patch or landing of a kept piece, which stays.
    essential = kept_any | held
    alive = set(range(count)) - cut
    joined = [part for part in components(alive, neighbours) if part & essential]
    if len(joined) != 1:
        if held:
            sys.exit(f"trim: {name}: the lost pins' wiring joins kept pins and held wiring")
        return None
    # What the cut left without a kept pin or held wiring goes
    alive = joined[0]
    near = {i: neighbours[i] & alive for i in alive}
    core = spanning_core(alive, near, essential)
    for part in components(alive - core, neighbours):
        if not any(neighbours[i] & cut for i in part):
            continue
        if part & held:
            sys.exit(f"trim: {name}: held wiring hangs off the dead end of a lost pin")
        # A wire on a metal layer of a held via beside it stays as its landing
        landing = {i for i in part if elements[i]["kind"] != "via" and
                   any(elements[i]["pieces"][0][0] in elements[j]["layers"] for j in neighbours[i] & held)}
        alive -= part - landing
    # A via on the layers that may change whose landing on one of its metal
    # layers the trim took away goes too, as would its lone pad
    pin_shapes = [shape for shapes in kept_pins.values() for shape in shapes]
    changed = True
    while changed:
        changed = False
        for i in sorted(alive):
            element = elements[i]
            if element["kind"] != "via" or i in held:
                continue
            for layer, rect in element["pieces"]:
                partners = [j for j in neighbours[i] & alive
                            if any(l == layer and touch(r, rect) for l, r in elements[j]["pieces"])]
                on_pin = any(l == layer and touch(rect, tuple(box)) for l, *box in pin_shapes)
                if not partners and not on_pin:
                    alive.discard(i)
                    changed = True
                    break
    if not held and not any(elements[i]["kind"] == "wire" and elements[i]["pieces"][0][0] in route_layers
                            for i in alive):
        return [], elements, False, set()
    parts = [part for part in components(alive, neighbours) if part & kept_any]
    if len(parts) != 1 or not all(found & parts[0] for found in on_kept.values()) or held - parts[0]:
        sys.exit(f"trim: {name}: the kept pins and the held wiring are not joined by the remaining wiring")
    if any(found & alive for found in on_lost.values()):
        sys.exit(f"trim: {name}: a lost pin still touches the wiring")
    left = [elements[i] for i in sorted(alive)]
    gone = [elements[i] for i in range(count) if i not in alive]
    on_route_layers = any(e["kind"] == "wire" and e["pieces"][0][0] in route_layers for e in left)
    return left, gone, on_route_layers, held & alive


def kept_pins_of(name):
    return {key for key in pins[name] if key[0] == "kept"}


patched = open(patched_path).read()
match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", patched, re.S | re.M)
if not match:
    sys.exit("trim: no NETS section")
body = match.group(1)
entries = {m.group(1): m for m in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.S | re.M)}

routes = [f"route\t{name}" for name in new_nets]
report = []
replacements = []
for name in trimmed:
    if name not in entries:
        sys.exit(f"trim: net {name} is not in {patched_path}")
    entry = entries[name].group(0)
    start = entry.find("+ ROUTED")
    if start < 0:
        sys.exit(f"trim: net {name} has no wiring")
    head = entry[:start].rstrip()
    routing = entry[start + len("+ ROUTED"):].rstrip().rstrip(";")
    result = trim(name, routing)
    whole = result is None
    if whole:
        left, gone, on_route_layers, held_left = [], [], False, set()
    else:
        left, gone, on_route_layers, held_left = result
    layers_gone = sorted(set().union(*(e["drawn"] for e in gone))) if gone else []
    action = "trimmed"
    if whole:
        routes.append(f"route\t{name}")
        action = "routed again whole, as its lost pins lay between kept pins (no held wiring)"
    elif not on_route_layers and (name in branches or len(kept_pins_of(name)) > 1):
        if held_left:
            sys.exit(f"trim: {name} keeps held wiring but nothing on {sorted(route_layers)} to branch from")
        routes.append(f"route\t{name}")
        action = "routed again whole, as nothing is left on the routing layers"
        gone, left = gone + left, []
    elif name in branches:
        action = "trimmed, branch to its new pins"
    lines = [e["text"] for e in left]
    text = head + "\n"
    if lines:
        text += "      + ROUTED " + "\n      NEW ".join(lines) + "\n"
    text += "      ;"
    if not text.rstrip().endswith(";"):
        text += " ;"
    replacements.append((entries[name].start(), entries[name].end(), "    " + text.lstrip()))
    report.append(f"{name}\t{action}\t{len(gone)} of {len(left) + len(gone)} wiring pieces removed"
                  f"\t{','.join(layers_gone) or '-'}\t{len(held_left)} held pieces kept")
for name in sorted(branches):
    if name in trimmed:
        if f"route\t{name}" in routes:
            continue
    for inst, pin in branches[name]:
        routes.append(f"branch\t{name}\t{inst}\t{pin}")

pieces = []
last = 0
for begin, end, text in sorted(replacements):
    pieces.append(body[last:begin])
    pieces.append(text)
    last = end
pieces.append(body[last:])
open(out_path, "w").write(patched[:match.start(1)] + "".join(pieces) + patched[match.end(1):])
open(routes_path, "w").write("\n".join(routes) + "\n")
print("\n".join(f"trim: {line}" for line in report))
print(f"trim: {len(trimmed)} nets trimmed, {len(new_nets)} new nets to route, "
      f"{sum(1 for r in routes if r.startswith('route'))} nets to route whole, "
      f"{len({r.split(chr(9))[1] for r in routes if r.startswith('branch')})} nets to branch")
