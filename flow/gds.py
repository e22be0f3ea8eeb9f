import math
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
        entry = self.tiles.setdefault((ix, iy), [tile, 0.0, pya.Region()])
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
# the squares' pitch is set tile by tile so that each tile comes near 45% of its area, the middle of the
# kit's limits, within a fill density of 10 to 69%. Squares keep half their least gap from a tile's edge
# because the pitch changes there. Metal1, whose cells leave little room, also gets small squares between
# the large ones.
target = 0.45
metals = [
    ("Metal1", 8, 0.45, 3.0, 0.6, 1.2),
    ("Metal2", 10, 0.45, 3.0, 0.6, 0),
    ("Metal3", 30, 0.45, 3.0, 0.6, 0),
    ("Metal4", 50, 0.45, 3.0, 0.6, 0),
    ("Metal5", 67, 0.45, 3.0, 0.6, 0),
    ("TopMetal1", 126, 3.1, 7.0, 3.1, 0),
    ("TopMetal2", 134, 3.1, 7.0, 3.1, 0),
]
for name, layer, space, size, least_gap, small_size in metals:
    blocked = hard_boxes.get(layer, pya.Region()).sized(um(1.0))
    for nofill in ((layer, 23), (160, 0)):
        index = layout.find_layer(*nofill)
        if index is not None:
            blocked += pya.Region(top.begin_shapes_rec(index))
    cell = fill_cell([(layer, 22, 0)], um(size))
    small_cell = fill_cell([(layer, 22, 0)], um(small_size)) if small_size else None
    drawn_total = 0.0
    pitches = []
    for box, drawn, allowed in tiled([(layer, 0), (layer, 2)], um(space), blocked):
        drawn_total += drawn
        if allowed.is_empty():
            continue
        needed = (target * box.area() - drawn) / allowed.area()
        density = min(max(needed, 0.1), (size / (size + least_gap)) ** 2)
        gap = max(um(least_gap), int(round(um(size) * (1 / math.sqrt(density) - 1) / 10)) * 10)
        pitches.append((um(size) + gap) * dbu)
        inner = pya.Region(box.enlarged(-um(least_gap / 2), -um(least_gap / 2)))
        fill(allowed & inner, cell, um(size), gap, small_cell, um(small_size), um(least_gap))
    total = (drawn_total + filled_area(layer)) / die_area
    summary.append(f"{name} {100 * total:.1f}%")
    pitch_range = f"{min(pitches):.2f} to {max(pitches):.2f} um" if pitches else "no room"
    log(f"{name} fill: {100 * drawn_total / die_area:.1f}% drawn, squares {size:.1f} um at {pitch_range}, "
        f"{100 * total:.1f}% in all")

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
