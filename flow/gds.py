import os
import re
import runpy
import sys
import time

import pya

started = time.time()


def log(message):
    print(f"gds: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"GDS FAIL: {message}", flush=True)
    sys.exit(1)


for name in ("def_file", "views", "output"):
    if name not in globals():
        fail(f"missing -rd {name}=...")
top_name = globals().get("top", "foggia")
threads = int(globals().get("threads", 4))
kit_root = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
layer_map = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map")
sealring_script = os.path.join(kit_root, "libs.tech/klayout/tech/scripts/sealring.py")

# views
# one view a line: lef, or the library's role (cells, pads, macros) and its GDS. Paths may name environment
# variables and are made absolute, because KLayout would count relative LEF paths from the DEF's folder.
lefs = []
libraries = []
with open(views) as lines:
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        kind, path = line.split()
        path = os.path.abspath(os.path.expandvars(path))
        if kind not in ("lef", "cells", "pads", "macros"):
            fail(f"unknown view {kind} in {views}")
        if not os.path.isfile(path):
            fail(f"no file {path}")
        if kind == "lef":
            lefs.append(path)
        else:
            libraries.append((kind, path))

# database
tech = pya.Technology.technology_by_name("sg13g2")
if tech is None:
    fail("technology sg13g2 not loaded (klayout -n sg13g2 with KLAYOUT_PATH at the kit)")
options = tech.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"the DEF has no design {top_name}")
dbu = layout.dbu
log(f"read {def_file}")

# cell layouts
# the LEF views are cleared and each library overwrites the cells of its names. Overwriting, not adding,
# keeps the leaf cells that both SRAMs share single.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
library_of = {}
for kind, path in libraries:
    empty = {cell.name for cell in layout.each_cell() if cell.is_empty()}
    layout.read(path, merge_options)
    for name in empty:
        if not layout.cell(name).is_empty():
            library_of[name] = kind

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# the platform allows these placeholders of the SRAMs' bit cell kit to stay empty
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                         r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
called = [layout.cell(index) for index in top.called_cells()]
empty = [cell.name for cell in called if cell.is_empty()]
missing = sorted(name for name in empty if not placeholder.match(name))
if missing:
    fail(f"cells without layout: {' '.join(missing[:20])}")
log(f"merged {len(libraries)} libraries, {len(called)} cells, {len(empty)} empty SRAM placeholders")

# port labels
# the layer map draws each port's pin on datatype 2 of its metal and its name on datatype 25, where the
# kit's LVS deck reads labels.
with open(def_file) as text:
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text.read(), re.S | re.M)
ports = set(re.findall(r"^\s*- (\S+) \+ NET", pins.group(1), re.M)) if pins else set()
labelled = set()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == 25:
        for shape in top.shapes(index).each(pya.Shapes.STexts):
            labelled.add(shape.text_string)
if not ports or ports - labelled:
    fail(f"ports without a label: {' '.join(sorted(ports - labelled)[:20]) or 'no ports read'}")
log(f"{len(ports)} ports labelled")

# seal ring
# the kit's script draws the ring into a file of its own, sized to the die, and its shapes are copied flat
# into the top cell.
die = pya.Box()
outline = layout.find_layer(189, 4)
if outline is not None:
    for shape in top.shapes(outline).each():
        die += shape.bbox()
if die.empty():
    fail("no DIEAREA in the DEF")
sealring_file = os.path.splitext(os.path.abspath(output))[0] + "_sealring.gds"
runpy.run_path(sealring_script, init_globals={
    "width": die.width() * dbu, "height": die.height() * dbu, "output": sealring_file,
    "offset_x": die.left * dbu, "offset_y": die.bottom * dbu})
seal = pya.Layout()
seal.read(sealring_file)
for index in seal.layer_indexes():
    region = pya.Region(seal.top_cell().begin_shapes_rec(index))
    if not region.is_empty():
        top.shapes(layout.layer(seal.get_info(index))).insert(region)
edge_seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
edge_seal.merge()
if edge_seal.count() != 1 or edge_seal.holes().count() != 1:
    fail("the seal ring is not one closed ring")
log(f"seal ring {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um")

# fill
# fill is drawn flat into the top cell inside the seal ring, clear of the pads and macros on the layers
# that they use and of every shape of its own layer by the kit's spacing. Activ and GatPoly fill stay
# off every cell.
def um(value):
    return int(round(value / dbu))


die_area = die.area()
fill_zone = edge_seal.holes().sized(-um(5.0))

cell_boxes = pya.Region()
hard_boxes = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_"):
        continue
    cell_boxes.insert(instance.bbox())
    if library_of.get(cell.name) in ("pads", "macros"):
        for index in layout.layer_indexes():
            if not cell.bbox(index).empty():
                hard_boxes.setdefault(layout.get_info(index).layer, pya.Region()).insert(instance.bbox())
device_blocked = cell_boxes.sized(um(1.1))

# Activ keeps the kit's recommended 11.2 um from a bond pad's opening
pad_opening = layout.find_layer(41, 0)
if pad_opening is not None:
    device_blocked += pya.Region(top.begin_shapes_rec(pad_opening)).sized(um(11.5))
device_blocked.merge()


class Tiles(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        entry = self.tiles.setdefault((ix, iy), [tile.dup(), 0.0, pya.Region()])
        if isinstance(value, pya.Region):
            entry[2] += value
        else:
            entry[1] += value


tile_count = 7


def tiled(layers, space=0, blocked=None):
    """by tile, in threads: the area that the layers cover and, given keep-outs, the area left to fill"""
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_size(die.width() * dbu / tile_count, die.height() * dbu / tile_count)
    processor.tiles(tile_count, tile_count)
    processor.tile_border(space * dbu + 2.0, space * dbu + 2.0)
    processor.threads = threads
    names = []
    for number, (layer, datatype) in enumerate(layers):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            processor.input(f"layer{number}", top.begin_shapes_rec(index))
            names.append(f"layer{number}")
    receiver = Tiles()
    processor.output("tiles", receiver)
    script = f"var shapes = {' + '.join(names)}; _output(tiles, (shapes & _tile).area);" if names else ""
    if blocked is not None:
        processor.input("zone", fill_zone)
        processor.input("blocked", blocked)
        keep_out = f" - shapes.sized({space})" if names else ""
        script += f"_output(tiles, (zone & _tile) - blocked{keep_out}, true)"
    processor.queue(script)
    processor.execute("fill area")
    return list(receiver.tiles.values())


scratch = layout.create_cell("fill_scratch")


def fill_cell(shapes, size):
    cell = layout.create_cell(f"fill_{shapes[0][0]}_{size}")
    for layer, datatype, inset in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(pya.Box(inset, inset, size - inset, size - inset))
    return cell.cell_index()


def fill(region, cell, size, gap, small_cell=None, small_size=0, small_gap=0):
    """squares on a grid from the die's corner, then smaller ones in what is left"""
    left = pya.Region()
    unfilled = pya.Region()
    scratch.fill_region(region, cell, pya.Box(0, 0, size, size), pya.Vector(size + gap, 0),
                        pya.Vector(0, size + gap), die.p1, left, pya.Vector(gap, gap), unfilled)
    if small_cell is not None:
        scratch.fill_region(left + unfilled, small_cell, pya.Box(0, 0, small_size, small_size),
                            pya.Vector(small_size + small_gap, 0), pya.Vector(0, small_size + small_gap), die.p1)


def filled_area(layer):
    index = layout.find_layer(layer, 22)
    return pya.Region(scratch.begin_shapes_rec(index)).area() if index is not None else 0


summary = []

# Activ and GatPoly
# a GatPoly square over an Activ square 0.2 um smaller on each side, as the kit's own fill crosses the two,
# because cells and pads leave too little room to place them apart. Narrow gaps take 2 um squares.
device = [(5, 22, 0), (1, 22, um(0.2))]
allowed = pya.Region()
for _, _, region in tiled([], blocked=device_blocked):
    allowed += region
allowed.merge()
fill(allowed, fill_cell(device, um(4.8)), um(4.8), um(0.8), fill_cell(device, um(2.0)), um(2.0), um(0.8))
for name, layer in (("Activ", 1), ("GatPoly", 5)):
    drawn = sum(area for _, area, _ in tiled([(layer, 0)]))
    summary.append(f"{name} {100 * (drawn + filled_area(layer)) / die_area:.1f}%")
log("Activ and GatPoly fill, " + ", ".join(summary))

# metals
# the room left by each metal's own shapes is opened to the least filler width and cut into pieces below the
# largest, first across the layer's routing direction and then, where still too wide, along it, so that the
# channels between wires keep narrow pieces. Each tile aims at the middle of the global limits. Tiles in an
# 800 um window that would fall short of its least coverage are raised up to a ceiling below the window's
# most, so that windows with pads or SRAMs get denser fill in their open part. A tile is brought down to its
# goal by shrinking its pieces.
metals = [
    # values of the SG13G2 Layout Rules, sections 5.16 to 5.26, with 30 nm or more to spare on every space:
    # name, layer, routing direction, space to the layer and to TRANS, space between pieces, least and largest
    # width, global and window limits
    ("Metal1", 8, "horizontal", 0.45, 1.05, 0.6, 1.0, 4.8, (0.35, 0.60), (0.25, 0.75)),
    ("Metal2", 10, "vertical", 0.45, 1.05, 0.6, 1.0, 4.8, (0.35, 0.60), (0.25, 0.75)),
    ("Metal3", 30, "horizontal", 0.45, 1.05, 0.6, 1.0, 4.8, (0.35, 0.60), (0.25, 0.75)),
    ("Metal4", 50, "vertical", 0.45, 1.05, 0.6, 1.0, 4.8, (0.35, 0.60), (0.25, 0.75)),
    ("Metal5", 67, "horizontal", 0.45, 1.05, 0.6, 1.0, 4.8, (0.35, 0.60), (0.25, 0.75)),
    ("TopMetal1", 126, "vertical", 3.1, 4.95, 3.1, 5.0, 9.0, (0.25, 0.70), None),
    ("TopMetal2", 134, "horizontal", 3.1, 4.95, 3.1, 5.0, 9.0, (0.25, 0.70), None),
]
window_margin = 0.10
global_margin = 0.05

# the kit's density deck steps its 800 um windows by 400 um and adds a row and a column flush with the top
# and right edges. Goals are planned on windows stepped by 200 um, which include those.
window = um(800.0)


def starts(low, high):
    return sorted({*range(low, high - window + 1, um(200.0)), max(high - window, low)})


windows = [pya.Box(x, y, x + window, y + window) for x in starts(die.left, die.right)
           for y in starts(die.bottom, die.top)]
trans = layout.find_layer(26, 0)


def metal_tiles(layer, direction, space, blocked, gap, width, block):
    """by tile, in threads: the layer's own area and the filler pieces that fit at full size"""
    pitch = um(block + gap)
    tile = pitch * max(1, round(um(200.0) / pitch))
    rows = pya.Region()
    columns = pya.Region()
    for step in range(die.width() // pitch + 2):
        x = die.left + step * pitch
        columns.insert(pya.Box(x - um(gap / 2), die.bottom, x + um(gap / 2), die.top))
    for step in range(die.height() // pitch + 2):
        y = die.bottom + step * pitch
        rows.insert(pya.Box(die.left, y - um(gap / 2), die.right, y + um(gap / 2)))
    across, along, extent = (rows, columns, "width") if direction == "vertical" else (columns, rows, "height")

    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_size(tile * dbu, tile * dbu)
    processor.tiles(-(-die.width() // tile), -(-die.height() // tile))
    processor.tile_border(space + 2.0, space + 2.0)
    processor.threads = threads
    for name, datatype in (("drawn", 0), ("pins", 2)):
        index = layout.find_layer(layer, datatype)
        processor.input(name, top.begin_shapes_rec(index) if index is not None else pya.Region())
    processor.input("zone", fill_zone)
    processor.input("blocked", blocked)
    processor.input("across", across)
    processor.input("along", along)
    receiver = Tiles()
    processor.output("tiles", receiver)
    half = um(width / 2)
    # opening can leave two pieces closer than their space where a narrow neck joined them, so pieces that
    # break the width or space are dropped
    processor.queue(
        f"_output(tiles, (drawn & _tile).area);"
        f"var room = ((zone & _tile.sized({-um(gap / 2)})) - blocked - (drawn + pins).sized({um(space)}))"
        f".sized({-half}).sized({half});"
        f"var strips = (room - across).sized({-half}).sized({half});"
        f"var fitting = strips.with_bbox_{extent}(0, {um(block) + 1}, false);"
        f"var wide = strips.with_bbox_{extent}(0, {um(block) + 1}, true);"
        f"var pieces = (fitting + (wide - along).sized({-half}).sized({half})).rectilinear;"
        f"var faults = pieces.width_check({um(width)}).polygons(1)"
        f" + pieces.space_check({um(gap)}).polygons(1);"
        f"_output(tiles, pieces.not_interacting(faults), false)")
    processor.execute("metal fill area")
    return [receiver.tiles[key] for key in sorted(receiver.tiles)]


def plan(tiles, aim, ceiling, floors):
    """fill area of each tile, raised in steps where a window falls short of its floor"""
    areas = [(box & die).area() for box, _, _ in tiles]
    drawn = [area for _, area, _ in tiles]
    tops = [min(pieces.area(), max(ceiling * area - own, 0.0)) for (_, own, pieces), area in zip(tiles, areas)]
    goals = [min(max(aim * area - own, 0.0), most) for own, area, most in zip(drawn, areas, tops)]
    groups = []
    for frame, floor in floors:
        weights = [((box & frame).area() / areas[index], index) for index, (box, _, _) in enumerate(tiles)
                   if box.overlaps(frame)]
        groups.append((weights, (frame & die).area(), floor))
    for _ in range(50):
        raised = False
        for weights, frame_area, floor in groups:
            short = floor * frame_area - sum(weight * (drawn[index] + goals[index]) for weight, index in weights)
            spare = sum(weight * (tops[index] - goals[index]) for weight, index in weights)
            if short <= 1e-4 * frame_area or spare <= 1e-4 * frame_area:
                continue
            share = min(1.0, short / spare)
            for _, index in weights:
                goals[index] += share * (tops[index] - goals[index])
            raised = True
        if not raised:
            break
    return goals


def coverage(tiles, filled, frame):
    covered = sum((box & frame).area() / (box & die).area() * (drawn + area)
                  for (box, drawn, _), area in zip(tiles, filled) if box.overlaps(frame))
    return covered / (frame & die).area()


def shrunk(pieces, shrink, width):
    half = um(width / 2)
    return pieces.sized(-shrink - half).sized(half) if shrink else pieces


def thinned(pieces, goal, width, block, gap):
    """the pieces shrunk, in 10 nm steps, until their area comes nearest the goal"""
    if pieces.area() <= goal:
        return pieces
    low, high = 0, um((block - width) / 2) // 10
    if shrunk(pieces, 10 * high, width).area() > goal:
        low = high
    while high - low > 1:
        middle = (low + high) // 2
        if shrunk(pieces, 10 * middle, width).area() > goal:
            low = middle
        else:
            high = middle
    options = [pya.Region(), shrunk(pieces, 10 * high, width), shrunk(pieces, 10 * low, width)]
    best = min(options, key=lambda region: abs(region.area() - goal))
    faults = best.width_check(um(width)).polygons(1) + best.space_check(um(gap)).polygons(1)
    return best.not_interacting(faults)


for name, layer, direction, space, trans_space, gap, width, block, global_limits, window_limits in metals:
    blocked = hard_boxes.get(layer, pya.Region()).sized(um(1.0))
    for nofill in ((layer, 23), (160, 0)):
        index = layout.find_layer(*nofill)
        if index is not None:
            blocked += pya.Region(top.begin_shapes_rec(index))
    if trans is not None:
        blocked += pya.Region(top.begin_shapes_rec(trans)).sized(um(trans_space))
    tiles = metal_tiles(layer, direction, space, blocked, gap, width, block)

    aim = sum(global_limits) / 2
    floors = [(die, global_limits[0] + global_margin)]
    ceiling = global_limits[1] - window_margin
    if window_limits:
        floors += [(frame, window_limits[0] + window_margin) for frame in windows]
        ceiling = window_limits[1] - window_margin
    goals = plan(tiles, aim, ceiling, floors)

    fill = pya.Region()
    filled = []
    for (_, _, pieces), goal in zip(tiles, goals):
        region = thinned(pieces, goal, width, block, gap)
        filled.append(region.area())
        fill += region
    scratch.shapes(layout.layer(layer, 22)).insert(fill)

    drawn_total = sum(drawn for _, drawn, _ in tiles)
    total = (drawn_total + sum(filled)) / die_area
    summary.append(f"{name} {100 * total:.1f}%")
    windows_note = ""
    if window_limits:
        covered = [coverage(tiles, filled, frame) for frame in windows]
        windows_note = f", 800 um windows {100 * min(covered):.1f} to {100 * max(covered):.1f}%"
    log(f"{name} fill: {100 * drawn_total / die_area:.1f}% drawn, {100 * sum(filled) / die_area:.1f}% filler "
        f"in pieces of {width:.1f} to {block:.1f} um, {100 * total:.1f}% in all{windows_note}")

# flat into the top cell
scratch.flatten(-1, True)
for index in layout.layer_indexes():
    if not scratch.shapes(index).is_empty():
        top.shapes(index).insert(scratch.shapes(index))
layout.delete_cell(scratch.cell_index())
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(output)
log(f"wrote {output}")
print(f"GDS PASS: {output}, density {', '.join(summary)}", flush=True)
