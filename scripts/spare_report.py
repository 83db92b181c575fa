"""Spare cells of a layout by cluster, kind and place, read from its DEF: scripts/spare_report.py DEF [USED]"""
import collections
import re
import sys

def_path = sys.argv[1]
used_path = sys.argv[2] if len(sys.argv) > 2 else None
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

spares = []
for match in re.finditer(r"^\s*- (spare_c(\d+)_(\w+)) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    name, cluster, kind, master, x, y, orient = match.groups()
    spares.append((int(cluster), kind, name, master, int(x) / units, int(y) / units, orient))
if not spares:
    sys.exit(f"no spare cell in {def_path}")

used = {}
if used_path:
    for line in open(used_path).readlines()[1:]:
        fields = line.split()
        used[fields[1]] = fields[0]

clusters = collections.defaultdict(list)
for spare in spares:
    clusters[spare[0]].append(spare)
kinds = collections.Counter(spare[1] for spare in spares)

print(f"Spare cells of {def_path}, written by scripts/spare_report.py")
# Reach: how far each logic cell lies from the nearest cluster centre
centres = [(sum(s[4] for s in members) / len(members), sum(s[5] for s in members) / len(members))
           for members in clusters.values()]
reach = []
for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
    name, master = match.group(1), match.group(2)
    if name.startswith("spare_") or re.match(r"(TAPCELL|FILLER|DECAP|fake)", master):
        continue
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    reach.append(min(abs(x - cx) + abs(y - cy) for cx, cy in centres))
reach.sort()
print(f"{len(spares)} cells in {len(clusters)} clusters; {len(used)} in use")
print(f"distance from a logic cell to the nearest cluster centre (x plus y): median {reach[len(reach) // 2]:.1f} um, "
      f"95% within {reach[int(0.95 * len(reach))]:.1f} um, farthest {reach[-1]:.1f} um, over {len(reach)} cells")
print()
print("kind     count  cell")
for kind in sorted(kinds):
    master = next(spare[3] for spare in spares if spare[1] == kind)
    print(f"{kind:8} {kinds[kind]:5}  {master}")
print()
print("cluster  centre_x_um  centre_y_um  width_um  height_um")
for cluster in sorted(clusters):
    members = clusters[cluster]
    xs = [spare[4] for spare in members]
    ys = [spare[5] for spare in members]
    print(f"c{cluster:02d}      {sum(xs) / len(xs):11.3f}  {sum(ys) / len(ys):11.3f}  "
          f"{max(xs) - min(xs):8.3f}  {max(ys) - min(ys):9.3f}")
print()
print("instance                 cell                        x_um      y_um  orient  use")
for spare in sorted(spares):
    print(f"{spare[2]:24} {spare[3]:24} {spare[4]:9.3f} {spare[5]:9.3f}  {spare[6]:6}  {used.get(spare[2], '-')}")
