"""Stream the final DEF to GDS with the platform's layer map (run by klayout -zz)."""

import re
import sys

import pya

# klayout passes these with -rd
tech_file = globals()["tech_file"]
def_file = globals()["def_file"]
out_file = globals()["out_file"]
top = globals()["top"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
allow_empty = globals().get("allow_empty", "fakeram.*")

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
# LEF paths are given in full, since a lyt counts them from the DEF's folder
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files:
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(allow_empty, cell.name):
        print(f"stream_gds: cell {cell.name} has no GDS")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream_gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
result.write(out_file)
print(f"stream_gds: wrote {out_file}")
