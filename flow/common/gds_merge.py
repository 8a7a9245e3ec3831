# ============================================================================
# gds_merge.py : GDS of a level from its DEF and cell layouts
# ============================================================================

# Run as: python3 gds_merge.py DEF GDS LEF... -- LAYOUT...
# Cells with a layout among the LAYOUT files take it. The memories have
# none, so each is drawn from its LEF (pins and obstructions) instead.

import os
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

# A memory has no layout, so it is drawn from its LEF (pins and
# obstructions) into the cell that the DEF left empty.
lef_options = technology.load_layout_options
lef_config = lef_options.lefdef_config
lef_config.lef_files = lef_files[:1]
lef_config.read_lef_with_def = False
lef_options.lefdef_config = lef_config
ghosts = {cell.name: cell for cell in layout.each_cell() if cell.is_ghost_cell()}
for lef in lef_files[1:]:
    if not ghosts:
        break
    macros = db.Layout()
    macros.read(lef, lef_options)
    for source in macros.top_cells():
        if source.name in ghosts:
            target = ghosts.pop(source.name)
            target.copy_tree(source)
            target.ghost_cell = False
            print(f"gds_merge: {source.name} drawn from {lef}")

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
