import os
import re

import pya

settings = {}
if "CONFIG" in os.environ:
    for line in open(os.environ["CONFIG"]):
        match = re.match(r"^\s*([a-z_]+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)


# A partition passes its settings on the command line
def setting(name, key):
    return float(globals().get(name) or settings[key])


layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

ACTIV_FILL = layout.layer(1, 22)
GATPOLY_FILL = layout.layer(5, 22)


def microns(value):
    return int(round(value / dbu))


# FREE AREA
# Fill goes inside the seal ring and outside the outline of every cell,
# grown by the largest spacing of the Activ filler rules, because no device
# layer may lie over a cell. The vias and the kit's metal fill are cells of
# metal alone, and the seal ring spans the die.
METAL_ONLY = re.compile(r"^(VIA_|Met\d_[MBS]_FILL_CELL$|TM\d_FILL_CELL$)")
die = top.bbox()
margin = microns(setting("margin", "seal_margin"))
inside = pya.Region(die.enlarged(-margin, -margin))
outlines = pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    if METAL_ONLY.match(instance.cell.name) or (box.width() >= die.width() * 0.9 and box.height() >= die.height() * 0.9):
        continue
    outlines.insert(box)
free = inside - outlines.merged().sized(microns(setting("keep_out", "fill_keep_out")))

# TILES
# One Activ filler square a tile, centred and spaced by the filler rules.
# A GatPoly filler square covers it with an end cap of 0.35 um all round
# (GFil.j asks 0.18), which leaves 0.9 um between the GatPoly squares of
# neighbouring tiles (GFil.c asks 0.8) and keeps them 1.95 um or more from
# any cell (GFil.d, GFil.e and GFil.f ask 1.1).
tile = microns(setting("tile", "fill_tile"))
square = microns(setting("square", "fill_activ"))
cap = microns(0.35)
inset = (tile - square) // 2
tile_cell = layout.create_cell(f"{top.name}_activ_fill")
tile_cell.shapes(ACTIV_FILL).insert(pya.Box(inset, inset, inset + square, inset + square))
tile_cell.shapes(GATPOLY_FILL).insert(pya.Box(inset - cap, inset - cap, inset + square + cap, inset + square + cap))
top.fill_region(free, tile_cell.cell_index(), pya.Box(0, 0, tile, tile), pya.Point(0, 0))
count = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == tile_cell.cell_index())
filled = count * (square + 2 * cap) ** 2 * dbu * dbu / 1e6
print(f"Activ and GatPoly fill: {count} squares in {free.area() * dbu * dbu / 1e6:.3f} mm2 of free area, "
      f"{filled:.3f} mm2 of GatPoly")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
