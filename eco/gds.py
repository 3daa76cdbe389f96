import ast
import os
import re
import sys

import pya

# klayout ends a script that calls sys.exit with a message with exit code
# 0 and drops the message, so every stop goes through fail()
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


settings = {}
for line in open(os.environ["CONFIG"]):
    match = re.match(r"^\s*([a-z_]+)\s*=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)

released = pya.Layout()
released.read(release)
eco = pya.Layout()
eco.read(streamed)
dbu = eco.dbu
if abs(released.dbu - dbu) > 1e-9:
    fail(f"database units differ: {released.dbu} and {dbu}")
old_top = released.top_cell()
top = eco.top_cell()
if old_top.name != top.name:
    fail(f"top cells differ: {old_top.name} and {top.name}")


def microns(value):
    return int(round(value / dbu))


# LEVEL SETTINGS
# The chip is sealed, and its fill settings are those of config.mk. A
# partition (seal=0) passes those of its own fill step on the command line,
# as flow/rx_core/level.mk gives them to the flow's fill scripts: the fill
# margin, the metal fill tile, layers, open layers and cell prefix, and the
# Activ tile and keep-out.
sealed = globals().get("seal", "1") == "1"
prefix = globals().get("prefix", "")
open_layers = set((globals().get("open_layers") or "").split(","))


def level_setting(name, key):
    value = globals().get(name)
    if value is None:
        if sealed:
            return float(settings[key])
        fail(f"a partition needs -rd {name}")
    return float(value)


# RELEASED SEAL RING AND FILL
# Everything that the seal and fill steps added to the released top cell
# is taken over, and the rest of that cell is the released stream.
METAL_FILL = re.compile(r"^" + re.escape(prefix) + r"(Met\d_[MBS]_FILL_CELL|TM\d_FILL_CELL)$")
METAL_ONLY = re.compile(r"^(VIA_|" + re.escape(prefix) + r"Met\d_[MBS]_FILL_CELL$|" + re.escape(prefix) + r"TM\d_FILL_CELL$)")
ACTIV_FILL = f"{top.name}_activ_fill"
die = old_top.bbox()
seal = None
fill = []
design_instances = {}
for instance in old_top.each_inst():
    box = instance.bbox()
    name = instance.cell.name
    if sealed and box.width() >= die.width() * 0.9 and box.height() >= die.height() * 0.9:
        seal = instance
    elif METAL_FILL.match(name) or name == ACTIV_FILL:
        fill.append(instance)
    else:
        for trans in instance.cell_inst.each_trans():
            design_instances[(name, str(trans))] = instance.cell.bbox().transformed(trans)
if sealed and seal is None:
    fail("the released GDS has no seal ring")
if not fill:
    fail("the released GDS has no fill")
print(f"released GDS: seal ring {seal.cell.name if seal else 'none'}, {len(fill)} fill instances", flush=True)

# EDIT ZONE
# Instances that either stream has alone, and top-level shapes that differ
# between them, mark what the ECO reached.
zone = pya.Region()
eco_instances = {}
for instance in top.each_inst():
    for trans in instance.cell_inst.each_trans():
        eco_instances[(instance.cell.name, str(trans))] = instance.cell.bbox().transformed(trans)
changed_instances = 0
for key in set(design_instances) ^ set(eco_instances):
    zone.insert(design_instances.get(key) or eco_instances[key])
    changed_instances += 1
changed_layers = []
for info in eco.layer_infos():
    old_index = released.find_layer(info)
    old_shapes = pya.Region(old_top.shapes(old_index)) if old_index is not None else pya.Region()
    difference = pya.Region(top.shapes(eco.layer(info))) ^ old_shapes
    if not difference.is_empty():
        changed_layers.append(f"{info.layer}/{info.datatype}")
        zone += pya.Region([polygon.bbox() for polygon in difference.each()])
for info in released.layer_infos():
    if eco.find_layer(info) is None and not pya.Region(old_top.shapes(released.layer(info))).is_empty():
        fail(f"layer {info} is in the released top cell only")
zone.merge()
if zone.is_empty():
    fail("the ECO's stream equals the released one")
bounds_zone = zone.bbox()
print(f"edit zone: {changed_instances} instances, top-level shapes on {', '.join(changed_layers)}, "
      f"{zone.count()} boxes within {bounds_zone.to_dtype(dbu)}", flush=True)
if zone.area() * dbu * dbu > float(max_zone_um2):
    fail(f"edit zone of {zone.area() * dbu * dbu:.0f} um2 is larger than {max_zone_um2} um2")


def copy_cell(cell):
    target = eco.cell(cell.name)
    if target is None:
        target = eco.create_cell(cell.name)
        target.copy_tree(cell)
    return target.cell_index()


# SEAL RING BOUNDS
# As in the chip's metal fill: fill reaches to 5 um inside the seal ring.
# A partition's fill keeps its margin from the die's edge.
if sealed:
    eco_seal = copy_cell(seal.cell)
    top.insert(pya.CellInstArray(eco_seal, seal.trans))
    edge_seal = pya.Region(top.begin_shapes_rec_touching(eco.layer(39, 0), top.bbox()))
    inside = edge_seal.merged().holes().sized(-microns(5.0))
    tile = microns(float(settings.get("metal_fill_tile", "200")))
else:
    eco_seal = None
    edge = microns(level_setting("margin", "seal_margin"))
    inside = pya.Region(die.enlarged(-edge, -edge))
    tile = microns(level_setting("tile", "metal_fill_tile"))
bounds = inside.bbox()
tile_origin = (bounds.left, bounds.bottom)

# METAL FILL LAYERS
# The chip's metal fill rules and spacing filter are read from the flow's
# metal fill step (FILL_RULES, default flow/sindhu_tdoa/metal_fill.py), so
# that the ECO holds no copy of them. Each fill cell of the released GDS
# must have the size that those rules give it, so a rule that differs from
# the one the released fill was made with stops the ECO.
rules_path = os.environ.get("FILL_RULES", "flow/sindhu_tdoa/metal_fill.py")
rules_tree = ast.parse(open(rules_path).read(), rules_path)
LAYERS = None
spaced_source = None
for node in rules_tree.body:
    if isinstance(node, ast.Assign) and [getattr(target, "id", None) for target in node.targets] == ["LAYERS"]:
        LAYERS = ast.literal_eval(node.value)
    elif isinstance(node, ast.FunctionDef) and node.name == "spaced":
        spaced_source = ast.get_source_segment(open(rules_path).read(), node)
if LAYERS is None or spaced_source is None:
    fail(f"{rules_path} holds no LAYERS table or no spaced() filter")
if globals().get("layers"):
    LAYERS = [entry for entry in LAYERS if entry[0] in globals()["layers"].split(",")]
exec(spaced_source)
print(f"metal fill rules read from {rules_path}: {', '.join(entry[0] for entry in LAYERS)}", flush=True)

released_sizes = {}
for instance in fill:
    if instance.cell.name != ACTIV_FILL:
        box = instance.cell.bbox()
        released_sizes[instance.cell.name] = (round(box.width() * dbu, 3), round(box.height() * dbu, 3))
expected_sizes = {}
for name, number, small, bar, large, *_ in LAYERS:
    if small:
        expected_sizes[f"{prefix}{name}_M_FILL_CELL"] = large
        if bar:
            expected_sizes[f"{prefix}{name}_B_FILL_CELL"] = bar
        expected_sizes[f"{prefix}{name}_S_FILL_CELL"] = small
    else:
        expected_sizes[f"{prefix}{name}_FILL_CELL"] = large
differences = []
for cell_name, size in sorted(released_sizes.items()):
    if cell_name not in expected_sizes:
        differences.append(f"{cell_name} is in the released fill but has no rule")
    elif (round(expected_sizes[cell_name][0], 3), round(expected_sizes[cell_name][1], 3)) != size:
        differences.append(f"{cell_name} is {size[0]} x {size[1]} um in the released fill, "
                           f"{expected_sizes[cell_name][0]} x {expected_sizes[cell_name][1]} um by the rules")
for cell_name in sorted(set(expected_sizes) - set(released_sizes)):
    differences.append(f"{cell_name} has a rule but is not in the released fill")
if differences:
    fail("metal fill rules differ from the released fill:\n  " + "\n  ".join(differences))
print(f"metal fill rules agree with the released fill's {len(released_sizes)} fill cells", flush=True)


def tile_box(column, row):
    x = tile_origin[0] + column * tile
    y = tile_origin[1] + row * tile
    return pya.Box(x, y, min(x + tile, bounds.right), min(y + tile, bounds.top))


def tiles_touching(region):
    found = set()
    for box in region.each():
        box = box.bbox()
        for column in range(max(0, (box.left - tile_origin[0]) // tile), (box.right - tile_origin[0]) // tile + 1):
            for row in range(max(0, (box.bottom - tile_origin[1]) // tile), (box.top - tile_origin[1]) // tile + 1):
                if not tile_box(column, row).empty() and tile_box(column, row).touches(box):
                    found.add((column, row))
    return found


# LAYER ZONES
# A layer's metal fill is redone in every tile within its reach of a shape
# of that layer that differs, cell contents included. The Activ fill is
# redone only where the cell outlines differ.
window = zone.bbox().enlarged(microns(20), microns(20))
fill_cells = ([seal.cell_index] if seal else []) + list({instance.cell_index for instance in fill})


def flat(layout, cell, info, skipped):
    index = layout.find_layer(info)
    if index is None:
        return pya.Region()
    shapes = cell.begin_shapes_rec_touching(index, window)
    if skipped:
        shapes.unselect_cells(skipped)
    return pya.Region(shapes) & pya.Region(window)


def changed(number, datatype):
    info = pya.LayerInfo(number, datatype)
    return flat(released, old_top, info, fill_cells) ^ flat(eco, top, info, [eco_seal] if sealed else [])


trans_changed = not changed(26, 0).is_empty()
redo_tiles = {}
for name, number, small, bar, large, spacing, space_rule, keep_metal, keep_trans in LAYERS:
    difference = changed(number, 0) + changed(number, 2)
    reach = max(microns(keep_metal), microns(keep_trans)) + microns(spacing)
    if trans_changed:
        difference += zone
    redo_tiles[name] = tiles_touching(difference.sized(reach)) if not difference.is_empty() else set()
    print(f"{name}: {difference.count()} changed shapes, {len(redo_tiles[name])} tiles to redo", flush=True)


def outlines_near(layout, cell, skipped_names):
    region = pya.Region()
    for instance in cell.each_overlapping_inst(window):
        name = instance.cell.name
        if name in skipped_names or METAL_ONLY.match(name):
            continue
        region.insert(instance.bbox())
    return region.merged()


activ_tile = microns(level_setting("activ_tile", "fill_tile"))
activ_keep_out = microns(level_setting("keep_out", "fill_keep_out"))
seal_names = {seal.cell.name} if seal else set()
outline_difference = outlines_near(released, old_top, seal_names | {ACTIV_FILL}) ^ outlines_near(eco, top, seal_names)
activ_zone = pya.Region()
for box in outline_difference.sized(activ_keep_out + activ_tile).each():
    box = box.bbox()
    activ_zone.insert(pya.Box(box.left // activ_tile * activ_tile, box.bottom // activ_tile * activ_tile,
                              -(-box.right // activ_tile) * activ_tile, -(-box.top // activ_tile) * activ_tile))
activ_zone.merge()
print(f"cell outlines: {outline_difference.count()} changed shapes", flush=True)
layer_of_fill = {f"{prefix}{name}_{kind}_FILL_CELL": name for name, *_ in LAYERS for kind in ("M", "B", "S")}
layer_of_fill.update({f"{prefix}{name}_FILL_CELL": name for name, *_ in LAYERS})


def tile_of(box):
    return ((box.center().x - tile_origin[0]) // tile, (box.center().y - tile_origin[1]) // tile)


kept = 0
dropped = 0
for instance in fill:
    target = copy_cell(instance.cell)
    name = instance.cell.name
    cell_box = instance.cell.bbox()
    for trans in instance.cell_inst.each_trans():
        box = cell_box.transformed(trans)
        if name == ACTIV_FILL:
            redo = not pya.Region(box).inside(activ_zone).is_empty()
        else:
            redo = tile_of(box) in redo_tiles[layer_of_fill[name]]
        if redo:
            dropped += 1
        else:
            top.insert(pya.CellInstArray(target, trans))
            kept += 1
print(f"released fill: {kept} squares kept, {dropped} to be redone", flush=True)

# METAL REFILL
# The chip's metal fill, tile by tile, in the tiles to be redone. Fill of
# the neighbouring tiles, kept or redone, is read as a keep-out.
TRANS = eco.layer(26, 0)
NO_METAL_FILL = eco.layer(160, 0)
blocked_cells = set()
blocked = pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    if box.width() >= die.width() * 0.9 and box.height() >= die.height() * 0.9:
        continue
    if box.width() >= microns(40) and box.height() >= microns(40):
        blocked_cells.add(instance.cell_index)
        blocked.insert(box)
blocked.merge()


def shapes_near(layer, box, skipped):
    shapes = top.begin_shapes_rec_touching(layer, box)
    shapes.unselect_cells(list(skipped))
    region = pya.Region(shapes)
    region.merged_semantics = True
    return region


def fill_cell(name, layer, size):
    cell = eco.cell(name)
    if cell is None:
        cell = eco.create_cell(name)
        cell.shapes(layer).insert(pya.Box(0, 0, microns(size[0]), microns(size[1])))
    return cell, cell.bbox()


scratch = eco.create_cell("eco_metal_fill_scratch")
for name, number, small, bar, large, spacing, space_rule, keep_metal, keep_trans in LAYERS:
    drawn = eco.layer(number, 0)
    pins = eco.layer(number, 2)
    filler = eco.layer(number, 22)
    nofill = eco.layer(number, 23)
    slit = eco.layer(number, 24)
    # On an open layer the macros' own metal is read, and their outlines
    # are not kept out, as in the flow's fill
    opened = name in open_layers
    skipped = set() if opened else blocked_cells
    outlines_all = pya.Region() if opened else blocked
    patterns = []
    if small:
        patterns.append(fill_cell(f"{prefix}{name}_M_FILL_CELL", filler, large))
        if bar:
            patterns.append(fill_cell(f"{prefix}{name}_B_FILL_CELL", filler, bar))
        patterns.append(fill_cell(f"{prefix}{name}_S_FILL_CELL", filler, small))
    else:
        patterns.append(fill_cell(f"{prefix}{name}_FILL_CELL", filler, large))
    gap = microns(spacing)
    space = microns(space_rule)
    reach = max(microns(keep_metal), microns(keep_trans)) + gap
    placed = 0
    for column, row in sorted(redo_tiles[name]):
        area = tile_box(column, row)
        own = area.enlarged(-gap // 2, -gap // 2)
        if own.empty():
            continue
        own = inside & pya.Region(own)
        near = area.enlarged(reach, reach)
        outlines = outlines_all & pya.Region(near)
        if (own - outlines).is_empty():
            continue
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
        for cell, box in patterns:
            left = pya.Region()
            step = pya.Vector(box.width() + gap, 0), pya.Vector(0, box.height() + gap)
            scratch.fill_region(free, cell.cell_index(), box, step[0], step[1], None, left, pya.Vector(gap, gap), None)
            free = left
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
        for box, cell_index in spaced(squares, space):
            top.insert(pya.CellInstArray(cell_index, pya.Trans(box.left, box.bottom)))
            placed += 1
    print(f"{name} fill: {placed} squares in {len(redo_tiles[name])} tiles redone", flush=True)
eco.delete_cell(scratch.cell_index())

# ACTIV AND GATPOLY REFILL
# The chip's Activ fill on the same lattice, inside the snapped zone
margin = microns(level_setting("margin", "seal_margin"))
die_region = pya.Region(die.enlarged(-margin, -margin))
outlines = pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    if METAL_ONLY.match(instance.cell.name) or instance.cell.name == ACTIV_FILL \
            or (box.width() >= die.width() * 0.9 and box.height() >= die.height() * 0.9):
        continue
    outlines.insert(box)
free = (die_region - outlines.merged().sized(activ_keep_out)) & activ_zone
activ_cell = eco.cell(ACTIV_FILL)
if activ_cell is None:
    fail(f"the released GDS has no {ACTIV_FILL} cell")
before = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == activ_cell.cell_index())
top.fill_region(free, activ_cell.cell_index(), pya.Box(0, 0, activ_tile, activ_tile), pya.Point(0, 0))
after = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == activ_cell.cell_index())
print(f"Activ and GatPoly fill: {after - before} squares redone in {activ_zone.area() * dbu * dbu:.0f} um2", flush=True)

options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
eco.write(output, options)
print(f"wrote {output}")
