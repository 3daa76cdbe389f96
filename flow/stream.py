import os
import re
import sys

import pya

build = f"build/{level}"
pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

# LAYOUT FROM THE DEF
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = open(f"{build}/final.lefs").read().split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{build}/final.def", options)
design = re.search(r"^DESIGN\s+(\S+)", open(f"{build}/final.def").read(), re.M).group(1)
top_index = layout.cell(design).cell_index()

# CELL LAYOUTS
# The cells that the DEF reader drew from LEF are emptied and filled again
# from the GDS of the kit, of the SRAMs and of any hardened partition.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

sources = [f"{pdk}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
# The design's own earlier GDS is never a source: read into this layout,
# its cells would merge into the new top (seen in r18 as a second seal
# ring and fill in the chip, and earlier as cells that only the GDS had).
names = {cell.name for cell in layout.each_cell()} - {design}
for name in sorted(names):
    for path in (f"{pdk}/libs.ref/sg13g2_sram/gds/{name}.gds", f"{pdk}/libs.ref/sg13g2_io/gds/{name}.gds",
                 f"{platform}/gds/{name}.gds", f"build/{name}/final.gds"):
        if os.path.exists(path):
            sources.append(path)
            break
if design == "sindhu_tdoa":
    sources.append(f"{pdk}/libs.ref/sg13g2_io/gds/sg13g2_io.gds")
for path in sources:
    print(f"reading {path}")
    layout.read(path)

output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(design)
top.copy_tree(layout.cell(design))

# The SRAM libraries hold empty placeholder cells for their bit arrays
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

output.write(f"{build}/final.gds")
print(f"wrote {build}/final.gds")
