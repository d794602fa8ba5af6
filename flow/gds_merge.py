# -----------------------------------------------------------------------------
# gds_merge.py    GDS of a routed level from its DEF and cell layouts
# -----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

tech_file = sys.argv[1]
def_file = sys.argv[2]
out_file = sys.argv[3]
lef_files = [os.path.abspath(path) for path in sys.argv[4].split()]
gds_files = [os.path.abspath(path) for path in sys.argv[5].split()]
empty_pattern = sys.argv[6] if len(sys.argv) > 6 else ""

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, and a DEF
# read from elsewhere would lose its vias, so every LEF is given in full.
# The reader takes relative paths from the DEF's folder too.
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = gds_files
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# =============================================================================
# Cells without a layout
# =============================================================================

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if empty_pattern and re.fullmatch(empty_pattern, cell.name):
        continue
    missing.append(cell.name)
if missing:
    sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# =============================================================================
# Pins on drawing metal
# =============================================================================

# The DEF's pins come out on the pin datatype alone. They are copied to the
# drawing datatype, so that a parent's wires end on real metal.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    source = layout.layer(info)
    target = layout.layer(db.LayerInfo(info.layer, 0))
    shapes = top.shapes(source)
    copied += shapes.size()
    top.shapes(target).insert(shapes)

options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(out_file, options)
print(f"gds_merge: {top.name} with {layout.cells()} cells, {copied} pin shapes copied, written to {out_file}")
