# ============================================================================
# gds.py : final DEF merged with the cell layouts into GDS
# ============================================================================

import os
import re
import sys

import klayout.db as db

# def_file, gds_file and flow_home come from klayout -rd.
platform_dir = os.path.join(flow_home, "platforms", "asap7")
lef_dir = os.path.join(platform_dir, "lef")
memories = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64"]

# The 1.0 GHz grade (FLOW_GRADE of the Makefile) also uses SLVT cells.
thresholds = ("L", "R", "SL") if os.environ.get("FLOW_GRADE", "") == "1ghz" else ("L", "R")

lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in thresholds]
lef_files += [os.path.join(lef_dir, f"{name}.lef") for name in memories]
gds_files = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in thresholds]

# The memories have no layout in the platform and stay empty cells.
allowed_empty = re.compile(r"fake.*")

# ----------------------------------------------------------------------------
# Layer map and DEF
# ----------------------------------------------------------------------------

# The platform's technology gives the layer map. Its LEF paths count from
# the DEF's folder, so they are replaced by absolute ones, or the vias of
# the routing would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

masters = set()
for lef in lef_files[1:]:
    masters.update(re.findall(r"^MACRO\s+(\S+)", open(lef).read(), re.M))

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()

for gds in gds_files:
    layout.read(gds)

used = [layout.cell(index) for index in top.called_cells()]
empty = [cell.name for cell in used if cell.name in masters and cell.is_empty()]
unexpected = sorted(name for name in empty if not allowed_empty.fullmatch(name))
if unexpected:
    sys.exit(f"cells without layout: {', '.join(unexpected)}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Only the design's own tree is written, without the unused cells of the
# libraries. The library and cell records carry no write time, so that the
# same DEF gives the same file, byte for byte, and the stages after it run
# again only when the layout changes.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)

print(f"GDS {gds_file}: {result.cells()} cells under {top.name}, empty {', '.join(sorted(empty))}")
