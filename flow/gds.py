# -----------------------------------------------------------------------------
# gds.py  Stream the final DEF and merge the cells' layouts
# -----------------------------------------------------------------------------
# Run as klayout -zz -r flow/gds.py -rd design_def=... -rd out=... -rd tech=...
# -rd lefs="..." -rd cells="..." -rd empty=REGEX

import re
import sys

import pya

# =============================================================================
# Technology and layer map
# =============================================================================
# The LEF files are given with full paths, because the technology file's own
# paths count from the DEF's folder and the vias would be lost without notice.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

# =============================================================================
# Design and cells
# =============================================================================
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# Cells that the DEF placed are filled in from the kit's layouts.
provided = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    provided.update(cell.name for cell in library.each_cell())
    layout.read(path)

# =============================================================================
# Cells without a layout
# =============================================================================
# A placed cell that no layout provides stops the merge, except a macro that
# has none in the kit. That one is emptied of the shapes taken from its LEF
# and stays a black box, so its obstructions never read as metal.
masters = set()
for path in lefs.split():
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

allowed = re.compile(empty)
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name not in masters or cell.name in provided:
        continue
    if allowed.fullmatch(cell.name):
        cell.clear()
        print(f"black box: {cell.name}")
    else:
        missing.append(cell.name)
if missing:
    print("no layout for: " + " ".join(sorted(missing)))
    sys.exit(1)

# =============================================================================
# Output
# =============================================================================
# Only the design's top cell and what it calls are written.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out)
print(f"wrote {out}: top cell {top.name}, {len(list(top.called_cells()))} cells")
