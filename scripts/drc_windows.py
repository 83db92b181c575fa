"""Count the distinct DRC windows that one or more sign-off runs checked."""

import glob
import os
import statistics
import sys

import klayout.db as db

# A window is named by the median centre of its layers' extents, on a 4 um
# grid; cells cut by the window edge stretch a few layers beyond it.
GRID_UM = 4.0


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres_x = []
    centres_y = []
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if not box.empty():
            centres_x.append((box.left + box.right) / 2)
            centres_y.append((box.bottom + box.top) / 2)
    if not centres_x:
        sys.exit(f"FAIL drc_windows: {path} holds no shapes")
    return (int(statistics.median(centres_x) // GRID_UM), int(statistics.median(centres_y) // GRID_UM))


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_windows.py SIGNOFF_OUT...")
    seen = set()
    for folder in sys.argv[1:]:
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"FAIL drc_windows: no windows in {folder}/drc")
        keys = {window_key(path) for path in paths}
        print(f"{folder}: {len(paths)} windows, {len(keys - seen)} not seen in the runs before")
        seen |= keys
    print(f"{len(seen)} distinct windows in {len(sys.argv) - 1} runs")


if __name__ == "__main__":
    main()
