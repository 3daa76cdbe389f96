"""Metal fill of the sealed chip, drawn in tiles.

The kit's own metal filler works on the whole die at once and ran out of
memory (47 GB) on the chip with the routed partition. This script draws the
same kind of fill one tile at a time: for Metal1 to Metal5 a large square
where it fits and small 1 um squares in what is left, for TopMetal1 and
TopMetal2 5 x 10 um bars, with the spacings of the metal filler rules of the
SG13G2 Layout Rules (sections Metal1:filler to Metal5:filler, TopMetal1:filler
and TopMetal2:filler). The fill cells take the kit filler's names, so that
the later steps and the checks treat them as metal fill.

Run: klayout -zz -rd input=SEALED.gds -rd output=OUT.gds -r metal_fill.py
(CONFIG names the chip's config.mk, for seal_margin and metal_fill_tile)
"""
import os
import re
import time

import pya

settings = {}
for line in open(os.environ["CONFIG"]):
    match = re.match(r"^\s*([a-z_]+)\s*=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


# (name, GDS layer, small square, large square, fill spacing, keep-out from
# metal, keep-out from TRANS). The large square is two small ones and their
# spacing wide, as in the kit's filler; TopMetal gets one 5 x 10 um bar.
LAYERS = [
    ("Met1", 8, (1.0, 1.0), (3.5, 3.5), 1.5, 0.42, 1.0),
    ("Met2", 10, (1.0, 1.0), (3.5, 3.5), 1.5, 0.42, 1.0),
    ("Met3", 30, (1.0, 1.0), (4.0, 4.0), 2.0, 0.42, 1.0),
    ("Met4", 50, (1.0, 1.0), (4.0, 4.0), 2.0, 0.42, 1.0),
    ("Met5", 67, (1.0, 1.0), (4.0, 4.0), 2.0, 0.42, 1.0),
    ("TM1", 126, None, (5.0, 10.0), 3.05, 3.0, 4.9),
    ("TM2", 134, None, (5.0, 10.0), 3.05, 3.0, 4.9),
]
TRANS = layout.layer(26, 0)
NO_METAL_FILL = layout.layer(160, 0)

die = top.bbox()
margin = microns(float(settings["seal_margin"]))
inside = die.enlarged(-margin, -margin)
tile = microns(float(settings.get("metal_fill_tile", "200")))


def pattern_cell(name, layer, size):
    cell = layout.create_cell(name)
    box = pya.Box(0, 0, microns(size[0]), microns(size[1]))
    cell.shapes(layer).insert(box)
    return cell, box


# MACROS
# The partition, the SRAMs and the pads get no metal fill: their metal is
# too dense for a 1 um square (a trial on tiles inside the partition placed
# none), and reading it flat costs up to a minute a tile. Their outlines
# are kept out instead, and their shapes are not read.
blocked_cells = set()
blocked = pya.Region()
big = microns(40)
for instance in top.each_inst():
    box = instance.bbox()
    if box.width() >= die.width() * 0.9 and box.height() >= die.height() * 0.9:
        continue  # the seal ring
    if box.width() >= big and box.height() >= big:
        blocked_cells.add(instance.cell_index)
        blocked.insert(box)
blocked.merge()
print(f"{len(blocked_cells)} macro cells kept out, {blocked.area() * dbu * dbu / 1e6:.3f} mm2", flush=True)


def shapes_near(layer, box):
    shapes = top.begin_shapes_rec_touching(layer, box)
    shapes.unselect_cells(list(blocked_cells))
    region = pya.Region(shapes)
    region.merged_semantics = True
    return region


start = time.time()
for name, number, small, large, spacing, keep_metal, keep_trans in LAYERS:
    drawn = layout.layer(number, 0)
    filler = layout.layer(number, 22)
    nofill = layout.layer(number, 23)
    slit = layout.layer(number, 24)
    # The fill cells are created before any fill, so their shapes (on the
    # filler layer) are never read back as existing fill of a later tile.
    if small:
        large_cell, large_box = pattern_cell(f"{name}_M_FILL_CELL", filler, large)
        small_cell, small_box = pattern_cell(f"{name}_S_FILL_CELL", filler, small)
    else:
        large_cell, large_box = pattern_cell(f"{name}_FILL_CELL", filler, large)
        small_cell = None
    gap = microns(spacing)
    reach = max(microns(keep_metal), microns(keep_trans)) + gap
    count_before = sum(1 for _ in top.each_inst())
    tiles = 0
    for x in range(inside.left, inside.right, tile):
        for y in range(inside.bottom, inside.top, tile):
            area = pya.Box(x, y, min(x + tile, inside.right), min(y + tile, inside.top))
            # Half the fill spacing stays free along each tile's edge, so
            # that fill of neighbouring tiles keeps the spacing between them.
            own = area.enlarged(-gap // 2, -gap // 2)
            if own.empty():
                continue
            near = area.enlarged(reach, reach)
            outlines = blocked & pya.Region(near)
            if (pya.Region(own) - outlines).is_empty():
                continue
            keep = outlines.sized(microns(keep_metal))
            keep += shapes_near(drawn, near).sized(microns(keep_metal))
            keep += shapes_near(filler, near).sized(microns(keep_metal))
            keep += shapes_near(TRANS, near).sized(microns(keep_trans))
            keep += shapes_near(nofill, near) + shapes_near(slit, near) + shapes_near(NO_METAL_FILL, near)
            free = pya.Region(own) - keep
            if free.is_empty():
                continue
            left = pya.Region()
            step = pya.Vector(large_box.width() + gap, 0), pya.Vector(0, large_box.height() + gap)
            top.fill_region(free, large_cell.cell_index(), large_box, step[0], step[1], None,
                            left, pya.Vector(gap, gap), None)
            if small_cell is not None and not left.is_empty():
                step = pya.Vector(small_box.width() + gap, 0), pya.Vector(0, small_box.height() + gap)
                top.fill_region(left, small_cell.cell_index(), small_box, step[0], step[1], None)
            tiles += 1
    count = sum(1 for _ in top.each_inst()) - count_before
    print(f"{name} fill: {count} instances in {tiles} tiles, {time.time() - start:.0f} s", flush=True)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"metal fill written to {output}")
