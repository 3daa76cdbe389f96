import os
import re
import time

import pya

settings = {}
if "CONFIG" in os.environ:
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


# (name, GDS layer, small square, bar, large square, fill spacing, filler
# space rule, keep-out from metal, keep-out from TRANS). The large square
# of Metal1 to Metal4 is 2.4 um, because the strip between two rails over
# filler cells leaves 2.5 um once the keep-outs are taken off. Bars along
# the routing direction fill the narrow strips between wires. TopMetal
# gets one 5 x 10 um bar. Metal2's squares stand 0.45 um apart, just over
# the filler space rule, since a window half over the partition's banks
# otherwise stays under the 25% coverage of rule M2Fil.h.
LAYERS = [
    ("Met1", 8, (1.0, 1.0), (4.0, 1.0), (2.4, 2.4), 0.6, 0.42, 0.42, 1.0),
    ("Met2", 10, (1.0, 1.0), (1.0, 4.0), (2.4, 2.4), 0.45, 0.42, 0.42, 1.0),
    ("Met3", 30, (1.0, 1.0), (4.0, 1.0), (2.4, 2.4), 0.6, 0.42, 0.42, 1.0),
    ("Met4", 50, (1.0, 1.0), (1.0, 4.0), (2.4, 2.4), 1.2, 0.42, 0.42, 1.0),
    ("Met5", 67, (1.0, 1.0), None, (4.0, 4.0), 2.0, 0.42, 0.42, 1.0),
    ("TM1", 126, None, None, (5.0, 10.0), 3.05, 3.0, 3.0, 4.9),
    ("TM2", 134, None, None, (5.0, 10.0), 3.05, 3.0, 3.0, 4.9),
]
TRANS = layout.layer(26, 0)
NO_METAL_FILL = layout.layer(160, 0)

# LEVEL SETTINGS
# The chip takes its margin from config.mk. A partition passes its own
# on the command line, with the layers to fill and those on which the
# macros' own metal is read instead of their outline being kept out.
names = globals().get("layers")
if names:
    LAYERS = [entry for entry in LAYERS if entry[0] in names.split(",")]
open_layers = set((globals().get("open_layers") or "").split(","))
prefix = globals().get("prefix", "")

die = top.bbox()
margin = microns(float(globals().get("margin") or settings["seal_margin"]))
inside = pya.Region(die.enlarged(-margin, -margin))
tile = microns(float(globals().get("tile") or settings.get("metal_fill_tile", "200")))

# SEAL RING
# Metal fill reaches out to 5 um inside the seal ring, past the margin that
# the pads keep, because the band between them is a tenth of the die. The
# seal ring's own metal is read like any other.
seal = None
for instance in top.each_inst():
    box = instance.bbox()
    if box.width() >= die.width() * 0.9 and box.height() >= die.height() * 0.9:
        seal = instance
if seal is not None:
    edge_seal = pya.Region(top.begin_shapes_rec_touching(layout.layer(39, 0), seal.bbox()))
    inside = edge_seal.merged().holes().sized(-microns(5.0))
bounds = inside.bbox()


def pattern_cell(name, layer, size):
    cell = layout.create_cell(prefix + name)
    box = pya.Box(0, 0, microns(size[0]), microns(size[1]))
    cell.shapes(layer).insert(box)
    return cell, box


# MACROS
# Cells of 40 um and more (the partition, the SRAMs and the pads) get no
# fill inside. Their outlines are kept out and their shapes are not read,
# which would cost up to a minute a tile, except on the open layers.
blocked_cells = set()
blocked = pya.Region()
big = microns(40)
for instance in top.each_inst():
    box = instance.bbox()
    if box.width() >= die.width() * 0.9 and box.height() >= die.height() * 0.9:
        continue  # seal ring
    if box.width() >= big and box.height() >= big:
        blocked_cells.add(instance.cell_index)
        blocked.insert(box)
blocked.merge()
print(f"{len(blocked_cells)} macro cells kept out, {blocked.area() * dbu * dbu / 1e6:.3f} mm2", flush=True)


def shapes_near(layer, box, skipped):
    shapes = top.begin_shapes_rec_touching(layer, box)
    shapes.unselect_cells(list(skipped))
    region = pya.Region(shapes)
    region.merged_semantics = True
    return region


# SPACING FILTER
# fill_region lays the squares of each free polygon on a lattice of its
# own, so squares of two neighbouring polygons can come closer than the
# filler space rule (0.3 um seen on Metal2). Every square that a larger or
# earlier one crowds is dropped before the tile's fill is placed.
def spaced(squares, space):
    kept = []
    bins = {}
    size = max(max(box.width(), box.height()) for box, _ in squares) + space
    squares.sort(key=lambda square: -square[0].area())
    for box, cell_index in squares:
        column, row = box.left // size, box.bottom // size
        crowded = False
        for i in (column - 1, column, column + 1):
            for j in (row - 1, row, row + 1):
                for other in bins.get((i, j), ()):
                    dx = max(0, other.left - box.right, box.left - other.right)
                    dy = max(0, other.bottom - box.top, box.bottom - other.top)
                    if dx * dx + dy * dy < space * space:
                        crowded = True
                        break
                if crowded:
                    break
            if crowded:
                break
        if not crowded:
            bins.setdefault((column, row), []).append(box)
            kept.append((box, cell_index))
    return kept


scratch = layout.create_cell(prefix + "metal_fill_scratch")
start = time.time()
for name, number, small, bar, large, spacing, space_rule, keep_metal, keep_trans in LAYERS:
    drawn = layout.layer(number, 0)
    pins = layout.layer(number, 2)
    filler = layout.layer(number, 22)
    nofill = layout.layer(number, 23)
    slit = layout.layer(number, 24)
    opened = name in open_layers
    skipped = set() if opened else blocked_cells
    outlines_all = pya.Region() if opened else blocked

    # The fill cells are created before any fill, so their shapes (on the
    # filler layer) are never read back as existing fill of a later tile.
    patterns = []
    if small:
        patterns.append(pattern_cell(f"{name}_M_FILL_CELL", filler, large))
        if bar:
            patterns.append(pattern_cell(f"{name}_B_FILL_CELL", filler, bar))
        patterns.append(pattern_cell(f"{name}_S_FILL_CELL", filler, small))
    else:
        patterns.append(pattern_cell(f"{name}_FILL_CELL", filler, large))
    gap = microns(spacing)
    space = microns(space_rule)
    reach = max(microns(keep_metal), microns(keep_trans)) + gap
    placed = 0
    dropped = 0
    tiles = 0
    for x in range(bounds.left, bounds.right, tile):
        for y in range(bounds.bottom, bounds.top, tile):
            area = pya.Box(x, y, min(x + tile, bounds.right), min(y + tile, bounds.top))

            # Half the fill spacing stays free along each tile's edge, so
            # that fill of neighbouring tiles keeps the spacing between them.
            own = area.enlarged(-gap // 2, -gap // 2)
            if own.empty():
                continue
            own = inside & pya.Region(own)
            near = area.enlarged(reach, reach)
            outlines = outlines_all & pya.Region(near)
            if (own - outlines).is_empty():
                continue

            # Keep-outs
            keep = outlines.sized(microns(keep_metal))
            keep += shapes_near(drawn, near, skipped).sized(microns(keep_metal))
            keep += shapes_near(pins, near, skipped).sized(microns(keep_metal))
            keep += shapes_near(filler, near, skipped).sized(microns(keep_metal))
            keep += shapes_near(TRANS, near, skipped).sized(microns(keep_trans))
            keep += shapes_near(nofill, near, skipped) + shapes_near(slit, near, skipped)
            keep += shapes_near(NO_METAL_FILL, near, skipped)
            free = own - keep
            if free.is_empty():
                continue

            # Large squares, then bars and small squares in what is left
            for cell, box in patterns:
                # fill_region hands back the leftover parts of the polygons
                # that it filled and, apart, the polygons that took no
                # square at all; both go on to the smaller patterns.
                left = pya.Region()
                unfilled = pya.Region()
                step = pya.Vector(box.width() + gap, 0), pya.Vector(0, box.height() + gap)
                scratch.fill_region(free, cell.cell_index(), box, step[0], step[1], None,
                                    left, pya.Vector(gap, gap), unfilled)
                free = left + unfilled
                if free.is_empty():
                    break

            squares = []
            for instance in scratch.each_inst():
                cell_box = instance.cell.bbox()
                for trans in instance.cell_inst.each_trans():
                    squares.append((cell_box.transformed(trans), instance.cell_index))
            scratch.clear_insts()
            if not squares:
                continue
            kept = spaced(squares, space)
            for box, cell_index in kept:
                top.insert(pya.CellInstArray(cell_index, pya.Trans(box.left, box.bottom)))
            placed += len(kept)
            dropped += len(squares) - len(kept)
            tiles += 1
    print(f"{name} fill: {placed} squares in {tiles} tiles, {dropped} dropped for spacing, "
          f"{time.time() - start:.0f} s", flush=True)

layout.delete_cell(scratch.cell_index())
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"metal fill written to {output}")
