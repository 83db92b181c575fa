"""Puts the wiring of the changed nets, routed in the scratch database, into the patched DEF."""
import re
import sys

patched_path, routed_path, changed_path, out_path = sys.argv[1:5]
rerouted = set()
branched = set()
for line in open(changed_path):
    fields = line.rstrip("\n").split("\t")
    (rerouted if fields[0] == "route" else branched).add(fields[1])


def nets_section(text):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit("no NETS section")
    return match


def entries(body):
    return {match.group(1): match for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.S | re.M)}


def routing(entry, name):
    start = entry.find("+ ROUTED")
    if start < 0:
        sys.exit(f"net {name} has no wiring in the routed DEF")
    return entry[start + len("+ ROUTED"):].rstrip().rstrip(";").rstrip()


def parse_paths(text):
    """Paths of a routing statement: (start, end, reversible, text), with every point written out."""
    paths = []
    for chunk in re.split(r"\bNEW\b", text):
        tokens = chunk.split()
        if not tokens:
            continue
        layer, rest = tokens[0], tokens[1:]
        points = []
        other = []
        index = 0
        x = y = None
        while index < len(rest):
            if rest[index] == "(" and (not other or other[-1] != "RECT"):
                end = rest.index(")", index)
                values = rest[index + 1:end]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.append((x, y, values[2:]))
                index = end + 1
            else:
                other.append(rest[index])
                index += 1
        if not points:
            sys.exit(f"a path without points: {chunk.strip()}")
        written = " ".join(f"( {px} {py}{''.join(' ' + v for v in extra)} )" for px, py, extra in points)
        paths.append({"layer": layer, "points": points, "other": other, "text": f"{layer} {written} {' '.join(other)}".strip()})
    return paths


def path_text(layer, points, other=()):
    written = " ".join(f"( {x} {y}{''.join(' ' + v for v in extra)} )" for x, y, extra in points)
    return f"{layer} {written} {' '.join(other)}".strip()


def merged_branch(old_text, branch_text):
    """Old and branch paths with no wire twice. The router draws the branch's tap pin as wire
    along the old segment; those pieces are dropped and the old segment is cut where the
    branch meets it instead, since a doubled wire forms a loop that extraction cuts open."""
    old_paths = parse_paths(old_text)
    branch_paths = parse_paths(branch_text)
    cuts = {}
    kept = []
    for path in branch_paths:
        covering = None
        if len(path["points"]) == 2 and not path["other"]:
            (x1, y1, _), (x2, y2, _) = path["points"]
            for index, old in enumerate(old_paths):
                if old["layer"] != path["layer"] or len(old["points"]) != 2 or old["other"]:
                    continue
                (a1, b1, _), (a2, b2, _) = old["points"]
                inside = lambda x, y: min(a1, a2) <= x <= max(a1, a2) and min(b1, b2) <= y <= max(b1, b2)
                if inside(x1, y1) and inside(x2, y2) and (a1 == a2 == x1 == x2 or b1 == b2 == y1 == y2):
                    covering = index
                    break
        if covering is None:
            kept.append(path)
            continue
        for x, y, _ in path["points"]:
            cuts.setdefault(covering, set()).add((x, y))
    texts = []
    for index, old in enumerate(old_paths):
        if index not in cuts:
            texts.append(old["text"])
            continue
        (a1, b1, e1), (a2, b2, e2) = old["points"]
        inner = sorted(point for point in cuts[index] if point not in ((a1, b1), (a2, b2)))
        inner.sort(key=lambda point: abs(point[0] - a1) + abs(point[1] - b1))
        chain = [(a1, b1, e1)] + [(x, y, []) for x, y in inner] + [(a2, b2, e2)]
        for start, end in zip(chain, chain[1:]):
            texts.append(path_text(old["layer"], [start, end]))
    known = {(x, y) for path in old_paths for x, y, _ in path["points"]}
    known.update(point for points in cuts.values() for point in points)
    return texts, joined_order_paths(known, kept)


def joined_order_paths(known, remaining):
    ordered = []
    remaining = list(remaining)
    while remaining:
        for path in remaining:
            if path["points"][0][:2] in known:
                break
            if path["points"][-1][:2] in known and not path["other"]:
                path["points"].reverse()
                path["text"] = path_text(path["layer"], path["points"])
                break
        else:
            sys.exit("a branch that does not reach the old wiring: " + remaining[0]["text"])
        remaining.remove(path)
        ordered.append(path["text"])
        known.update((x, y) for x, y, _ in path["points"])
    return ordered


patched = open(patched_path).read()
patched_nets = nets_section(patched)
body = patched_nets.group(1)
routed_entries = entries(nets_section(open(routed_path).read()).group(1))

missing = sorted((rerouted | branched) - set(routed_entries))
if missing:
    sys.exit(f"changed nets not in the routed DEF: {missing[:5]}")

pieces = []
last = 0
done = 0
for name, match in sorted(entries(body).items(), key=lambda item: item[1].start()):
    if name not in rerouted and name not in branched:
        continue
    new = routed_entries[name].group(0)
    if name in rerouted:
        routing(new, name)
        text = new
    else:
        # The old wiring and the full pin list stay; the branch follows as more paths
        old = match.group(0).rstrip()
        old = old[:-1].rstrip() if old.endswith(";") else old
        if "+ ROUTED" not in old:
            sys.exit(f"net {name} has no old wiring to branch from")
        head = old[:old.index("+ ROUTED")]
        old_paths, branch = merged_branch(old[old.index("+ ROUTED") + len("+ ROUTED"):], routing(new, name))
        text = head + "+ ROUTED " + "\n      NEW ".join(old_paths + branch) + " ;"
    pieces.append(body[last:match.start()])
    pieces.append(text)
    last = match.end()
    done += 1
pieces.append(body[last:])
if done != len(rerouted | branched):
    sys.exit(f"{done} nets spliced, {len(rerouted | branched)} changed")
open(out_path, "w").write(patched[:patched_nets.start(1)] + "".join(pieces) + patched[patched_nets.end(1):])
print(f"splice: {len(rerouted)} nets routed again, {len(branched)} branched, the rest as before")
