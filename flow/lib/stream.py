# ==============================================================================
# stream.py : DEF to GDS with the platform layer map
# ==============================================================================

import os
import sys

import pya

level = os.environ["FLOW_LEVEL"]
build_root = os.environ["FLOW_BUILD_ROOT"]
blocks = os.environ.get("FLOW_BLOCKS", "").split()
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.path.join(build_root, level)

# ------------------------------------------------------------------------------
# LEF and GDS of the kit and the blocks
# ------------------------------------------------------------------------------

vt_tags = ["L", "R", "SL"]
srams = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x34"]

lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(kit, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags]
lef_files += [os.path.join(kit, "lef", f"{sram}.lef") for sram in srams]
lef_files += [os.path.join(build_root, block, "views", f"{block}.lef") for block in blocks]

gds_files = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in vt_tags]
gds_files += [os.path.join(build_root, block, "6_final.gds") for block in blocks]

# The fakeram models ship no layout, so their cells stay empty. The checks
# treat them as black boxes.
empty_allowed = tuple(srams)

# ------------------------------------------------------------------------------
# DEF with the platform technology
# ------------------------------------------------------------------------------

# The LEF paths are given whole, because the platform's .lyt counts them from
# the DEF's folder and a DEF read from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top = layout.cell(level)

# LEF cells are emptied and filled again from the GDS files. Via cells are
# the DEF's own and stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    print(f"[stream] reading {gds}")
    layout.read(gds)

# ------------------------------------------------------------------------------
# Top tree into a clean layout
# ------------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(level)
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith(empty_allowed):
        print(f"[stream] error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"[stream] error: orphan cell {cell.name}")
        errors += 1

result.write(os.path.join(build, "6_final.gds"))
print(f"[stream] {level}: {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
