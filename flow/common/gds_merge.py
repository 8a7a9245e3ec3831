# ============================================================================
# gds_merge.py : GDS of a level from its DEF and cell layouts
# ============================================================================

# Run as: python3 gds_merge.py DEF GDS LEF... -- LAYOUT...
# Cells with a layout among the LAYOUT files take it. The kit's memories
# have none, and stay empty cells, as the stock flow leaves them.

import os
import re
import sys

import klayout.db as db

arguments = sys.argv[1:]
split = arguments.index("--")
def_file, gds_file = arguments[0], arguments[1]
lef_files = [os.path.abspath(name) for name in arguments[2:split]]
layout_files = [os.path.abspath(name) for name in arguments[split + 1:]]

platform = os.environ["PLATFORM_DIR"]
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# The technology's LEF paths count from the DEF's folder, so every LEF is
# given with its full path instead.
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = layout_files
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)

# A memory has no layout in the kit, so its cell stays empty, as the stock
# flow leaves it, and the sign-off takes it as a black box at its LEF pins.
# Drawn from its LEF instead, each fakeram7_256x256 pin stood 24 nm from
# the same memory's M4 shape in the GDS, and the deck marked 1,020 such
# gaps (M4.S.2) and the tag ways' 36 nm pins (M4.W.5), though neither shape
# is layout (runs release-4 and drc-7). Only the kit's memories may stay
# empty; any other cell with no layout stops the merge below.
memory = re.compile(r"^fake(ram|regfile)")
for cell in layout.each_cell():
    if cell.is_ghost_cell() and memory.match(cell.name):
        cell.ghost_cell = False
        print(f"gds_merge: {cell.name} left empty, no layout")

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_merge: {len(tops)} top cells in {def_file}")

# Every other cell must come from its layout.
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        missing.append(cell.name)
if missing:
    sys.exit(f"gds_merge: no layout for {len(missing)} cells, e.g. {missing[:5]}")

layout.write(gds_file)
print(f"gds_merge: {tops[0].name} written to {gds_file}, {layout.cells()} cells")
