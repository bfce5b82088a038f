# ===========================================================================
# gds.py : routed DEF merged with the cell layouts into GDS
# ===========================================================================

import os
import re
import sys

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = os.environ["GDS_DESIGN"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
macro_lefs = os.environ.get("GDS_MACRO_LEFS", "").split()
macro_gds = os.environ.get("GDS_MACRO_FILES", "").split()
allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "")

# The technology's LEF paths are made absolute, because KLayout reads them
# from the DEF's folder and would otherwise drop every via with a warning.
tech = pya.Technology()
tech.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
options.lefdef_config.lef_files = lefs + [os.path.abspath(lef) for lef in macro_lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# Cell outlines from the LEF give way to the cells' own layouts. Vias that
# KLayout built from the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cells = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
for stream in cells + macro_gds:
    layout.read(stream)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not (allow_empty and re.fullmatch(allow_empty, cell.name)):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} faults, nothing written")

# No time stamps, so that the same layout streams to the same bytes and a
# level's sign-off verdict stays with its GDS.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
merged.write(out_file, save)
print(f"gds: wrote {out_file} with {merged.cells()} cells")
