# ============================================================================
# stream.py     Engine GDS from the routed DEF, tile and kit cells
# ============================================================================

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
out = "build/serow_mxu"
tile_views = os.path.abspath("build/mxu_tile/views")
vts = ["L", "R", "SL"]

# The SRAM has an abstract only and stays a black box in the stream
black_boxes = {"fakeram_256x64"}

# LEF paths are given absolute, since the technology file's count from the
# DEF's folder and a wrong one only loses the vias with a warning
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    + [os.path.join(platform, "lef", "fakeram_256x64.lef"), os.path.join(tile_views, "mxu_tile.lef")]
)
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(os.path.join(out, "6_final.def"), options)
top = layout.cell("serow_mxu")

# ----------------------------------------------------------------------------
# Cell layouts from the kit and the tile
# ----------------------------------------------------------------------------

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
layout.read(os.path.join(tile_views, "mxu_tile.gds"))

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell("serow_mxu").copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.name == "serow_mxu" or cell.name in black_boxes:
        continue
    if cell.is_empty():
        print(f"ERROR: no layout for cell {cell.name}")
        errors += 1
    elif cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    raise SystemExit(1)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

stream.write(os.path.join(out, "final.gds"))
print(f"cells: {stream.cells()}")
