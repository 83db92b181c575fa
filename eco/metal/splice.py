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
        keyword = "\n      NEW" if "+ ROUTED" in old else "\n      + ROUTED"
        text = old + keyword + routing(new, name) + " ;"
    pieces.append(body[last:match.start()])
    pieces.append(text)
    last = match.end()
    done += 1
pieces.append(body[last:])
if done != len(rerouted | branched):
    sys.exit(f"{done} nets spliced, {len(rerouted | branched)} changed")
open(out_path, "w").write(patched[:patched_nets.start(1)] + "".join(pieces) + patched[patched_nets.end(1):])
print(f"splice: {len(rerouted)} nets routed again, {len(branched)} branched, the rest as before")
