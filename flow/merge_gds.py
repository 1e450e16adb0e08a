"""GDS merge of the final layout."""

import os
import sys

import klayout.db as db

design = os.environ["DESIGN"]
def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split(), *os.environ["MACRO_LEFS"].split()]
cell_gds = os.environ["CELL_GDS"].split()

# Take the platform's layer map and DEF options, with the LEFs by full path
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.dbu = technology.dbu

# Draw the cells from the kit's GDS, never from their LEF. The SRAM
# macros have no GDS and stay empty cells, which sign-off takes as black
# boxes drawn as their LEF pins.
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
print(f"gds: read {def_file} with {len(cell_gds)} cell libraries")

# Find the top and keep nothing beside it
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")
for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(other.cell_index(), -1)

# Check the cells: kit cells drawn, macros empty
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
missing = [name for name in empty if not name.startswith("fake")]
print(f"gds: empty cells {', '.join(empty) or 'none'}")
if missing:
    sys.exit(f"gds: cells without layout: {', '.join(missing[:10])}")

# Count the port labels on their pins
labels = sum(1 for index in layout.layer_indexes() for _ in top.shapes(index).each(db.Shapes.STexts))
print(f"gds: {labels} labels in {design}")

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
