"""Merge the final DEF with the standard cells' GDS (run by KLayout).

Variables from -rd: def_file, out, tech, lefs, gds. Macros without a GDS of
their own (the fake SRAMs) stay empty cells.
"""
import os
import sys

import pya


def fail(message):
    # KLayout ends a script quietly with status 0 on SystemExit
    sys.stderr.write(message + "\n")
    sys.stderr.flush()
    os._exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
# Cells come from the GDS files below, not from LEF geometry
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for path in gds.split():
    layout.read(path)

# The cell libraries bring every cell; keep only those the design places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index()]
missing = [name for name in empty if not name.startswith(("fakeram", "fakeregfile"))]
if missing:
    fail("cells without layout: " + " ".join(sorted(missing)[:20]))
if len(layout.top_cells()) != 1:
    fail("more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))

# The writer would stamp the time of writing into the library and structure
# headers; with fixed dates two builds of one layout give the same checksum.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("wrote %s, %d cells, empty macros: %s" % (out, sum(1 for _ in layout.each_cell()), " ".join(sorted(empty))))
