"""Which of sign-off's DRC windows hold the metal-only change's wiring, and which draws took them.

    $PYTHON_EXE scripts/metal_windows.py START.def CHANGED.def DRC_FOLDER...

The change's wiring is every routing piece of a net that the changed DEF has
and the start DEF has not (new), or the other way round (removed), compared
with every point written out. The die is cut into sign-off's windows, 25 by 13 on
this die (325, the count that sign-off's DRC notes give); a window is taken
by a draw where that draw's folder holds a window GDS whose clipped shapes
centre in it. Each DRC_FOLDER is the drc folder of one sign-off run (the
whole run's own draw, or a run with --seed N). Prints one row a window that
holds change wiring, and a summary. Reads only; judges nothing.
"""
import glob
import re
import sys

import klayout.db as db

COLUMNS, ROWS = 25, 13


def nets(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.S | re.M):
        entry = match.group(2)
        start = entry.find("+ ROUTED")
        pieces = set()
        if start >= 0:
            for chunk in re.split(r"\bNEW\b", entry[start + len("+ ROUTED"):]):
                if chunk.split():
                    pieces.add(normal(chunk))
        found[match.group(1)] = pieces
    return found, units, die


def normal(piece):
    """A routing piece with every * written out, so that equal pieces compare equal."""
    tokens = piece.split()
    out = []
    x = y = None
    index = 0
    while index < len(tokens):
        if tokens[index] == "RECT":
            end = tokens.index(")", index)
            out.extend(tokens[index:end + 1])
            index = end + 1
        elif tokens[index] == "(":
            end = tokens.index(")", index)
            fields = tokens[index + 1:end]
            x = x if fields[0] == "*" else fields[0]
            y = y if fields[1] == "*" else fields[1]
            out.extend(["(", x, y, *fields[2:], ")"])
            index = end + 1
        else:
            out.append(tokens[index])
            index += 1
    return " ".join(out)


def points(piece):
    """The piece's points, with * filled from the point before; a patch's offsets are no point."""
    tokens = piece.split()
    result = []
    x = y = None
    index = 1
    while index < len(tokens):
        if tokens[index] == "RECT":
            index = tokens.index(")", index) + 1
        elif tokens[index] == "(":
            end = tokens.index(")", index)
            fields = tokens[index + 1:end]
            x = x if fields[0] == "*" else int(fields[0])
            y = y if fields[1] == "*" else int(fields[1])
            result.append((x, y))
            index = end + 1
        else:
            index += 1
    return result


def window_of(x, y, die):
    width = (die[2] - die[0]) / COLUMNS
    height = (die[3] - die[1]) / ROWS
    column = min(COLUMNS - 1, max(0, int((x - die[0]) // width)))
    row = min(ROWS - 1, max(0, int((y - die[1]) // height)))
    return column, row


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def drawn(folder, die, units):
    """Windows whose GDS lies in the folder. A window's GDS holds the layout clipped to the
    window and a margin, with long straps clipped across them only: its centre is the median
    centre of the layers that the clip bounds in each direction."""
    taken = set()
    files = glob.glob(f"{folder}/window*.gds")
    if not files:
        sys.exit(f"metal windows: no window GDS in {folder}")
    span_x = 1.5 * (die[2] - die[0]) / COLUMNS / units
    span_y = 1.5 * (die[3] - die[1]) / ROWS / units
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        xs, ys = [], []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if box.width() < span_x:
                xs.append(box.center().x)
            if box.height() < span_y:
                ys.append(box.center().y)
        if not xs or not ys:
            sys.exit(f"metal windows: cannot place {path}")
        taken.add(window_of(median(xs) * units, median(ys) * units, die))
    if len(taken) != len(files):
        sys.exit(f"metal windows: {len(files)} window files in {folder} fall in {len(taken)} windows")
    return taken


start, units, die = nets(sys.argv[1])
changed, _, _ = nets(sys.argv[2])
folders = sys.argv[3:]
windows = {}
for name in sorted(set(start) | set(changed)):
    before, after = start.get(name, set()), changed.get(name, set())
    for kind, pieces in (("new", after - before), ("removed", before - after)):
        for piece in pieces:
            for x, y in points(piece):
                key = window_of(x, y, die)
                windows.setdefault(key, {"new": set(), "removed": set()})[kind].add(name)
# Wire length and vias by layer, new and removed
by_layer = {}
for name in sorted(set(start) | set(changed)):
    before, after = start.get(name, set()), changed.get(name, set())
    for kind, pieces in (("new", after - before), ("removed", before - after)):
        for piece in pieces:
            tokens = piece.split()
            layer = tokens[0]
            vias = [t for t in tokens[1:] if t.upper().startswith("VIA") or t.startswith("via")]
            row = by_layer.setdefault(vias[0] if vias else layer, {"new": 0, "removed": 0})
            if vias:
                row[kind] += 1
            else:
                line = points(piece)
                row[kind] += sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(line, line[1:])) / units
for key in sorted(by_layer):
    row = by_layer[key]
    unit = "vias" if key.upper().startswith("VIA") else "um"
    print(f"metal windows: {key:<8} new {row['new']:10.2f} removed {row['removed']:10.2f} {unit}")
draws = [(folder, drawn(folder, die, units)) for folder in folders]
width = (die[2] - die[0]) / COLUMNS / units
height = (die[3] - die[1]) / ROWS / units
print(f"{'window':>8} {'x_um':>15} {'y_um':>15} {'new nets':>8} {'removed':>8}  drawn by")
undrawn = []
for key in sorted(windows, key=lambda k: (k[1], k[0])):
    column, row = key
    by = [folder for folder, taken in draws if key in taken]
    if not by:
        undrawn.append(key)
    print(f"{column:>3},{row:<4} {column * width:7.2f}-{(column + 1) * width:<7.2f} "
          f"{row * height:7.2f}-{(row + 1) * height:<7.2f} {len(windows[key]['new']):>8} "
          f"{len(windows[key]['removed']):>8}  {', '.join(by) or 'none'}")
print(f"metal windows: {len(windows)} windows hold change wiring; {len(windows) - len(undrawn)} drawn by "
      f"{len(draws)} draws, {len(undrawn)} not drawn: {' '.join(f'{c},{r}' for c, r in undrawn) or '-'}")
