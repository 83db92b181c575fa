"""Puts the wiring of the changed nets, routed in the scratch database, into the patched DEF."""
import re
import sys

patched_path, routed_path, changed_path, out_path = sys.argv[1:5]
changed = set(open(changed_path).read().split())


def nets_section(text):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit("no NETS section")
    return match


def entries(body):
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.S | re.M):
        found[match.group(1)] = match
    return found


patched = open(patched_path).read()
routed = open(routed_path).read()
patched_nets = nets_section(patched)
routed_entries = entries(nets_section(routed).group(1))
patched_entries = entries(patched_nets.group(1))

missing = sorted(name for name in changed if name.replace("\\", "") not in
                 {key.replace("\\", "") for key in routed_entries})
if missing:
    sys.exit(f"changed nets not in the routed DEF: {missing[:5]}")

body = patched_nets.group(1)
pieces = []
last = 0
spliced = 0
for name, match in sorted(patched_entries.items(), key=lambda item: item[1].start()):
    if name.replace("\\", "") not in {n.replace("\\", "") for n in changed}:
        continue
    routed_match = routed_entries[name]
    if "ROUTED" not in routed_match.group(0):
        sys.exit(f"net {name} has no wiring in the routed DEF")
    pieces.append(body[last:match.start()])
    pieces.append(routed_match.group(0))
    last = match.end()
    spliced += 1
pieces.append(body[last:])
if spliced != len(changed):
    sys.exit(f"{spliced} nets spliced, {len(changed)} changed")
text = patched[:patched_nets.start(1)] + "".join(pieces) + patched[patched_nets.end(1):]
open(out_path, "w").write(text)
print(f"splice: {spliced} nets routed anew, the rest as before")
