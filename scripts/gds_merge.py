# ============================================================================
# gds_merge.py : final DEF and cell layouts merged into GDS
# ============================================================================
import glob
import os
import sys

import pya

platform_dir = os.path.abspath(platform)
threshold_tags = ("L", "R", "SL")

# ----------------------------------------------------------------------------
# Technology and LEF views
# ----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

lef_files = glob.glob(os.path.join(platform_dir, "lef", "asap7_tech_*.lef"))
for tag in threshold_tags:
    lef_files += glob.glob(os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{tag}_1x_*.lef"))
lef_files += sorted(glob.glob(os.path.join(platform_dir, "lef", "fakeram*.lef")))
lef_files += [os.path.abspath(path) for path in block_lefs.split()]
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Cells with a GDS take it; the SRAM macros have none and keep their LEF
# abstract.
cell_layouts = []
gds_files = []
for tag in threshold_tags:
    gds_files += glob.glob(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{tag}_*.gds"))
gds_files += [os.path.abspath(path) for path in blocks.split()]
for path in gds_files:
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
lefdef.macro_layouts = cell_layouts

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.stderr.write(f"gds_merge: expected one top cell, found {len(top_cells)}\n")
    sys.exit(1)
layout.write(output)
print(f"gds_merge: {output} with top cell {top_cells[0].name}, {len(gds_files)} cell libraries")
