#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SCALE = 1.25
DROP_LIMIT_PCT = 2.0
DENSITY_SHARE = 0.70
TYPICAL_SUPPLY = 1.20
NETS = ("VDD", "VSS")
BIN = 20.0
TOLERANCE = 0.006
VIA_REACH = 5.0
ACROSS = 3.0

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Failure(Exception):
    pass


def kit_file(variable, *parts):
    root = os.environ.get(variable)
    return str(Path(root, *parts)) if root else None


def default_lefs():
    platform = ("platforms", "ihp-sg13g2", "lef")
    sram = ("ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    files = [kit_file("FLOW_HOME", *platform, "sg13g2_io.lef"),
             kit_file("FLOW_HOME", *platform, "bondpad_70x70.lef")]
    for macro in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist"):
        files.append(kit_file("PDK_ROOT", *sram, macro + ".lef"))
    return files


def arguments():
    parser = argparse.ArgumentParser(
        description="static drop and supply current density at 1.25 times the workload's power")
    parser.add_argument("folder", nargs="?", default="build/signoff/foggia",
                        help="sign-off output folder (report.json, ir/, layout/final.def)")
    parser.add_argument("--tech-lef", default=kit_file("FLOW_HOME", "platforms", "ihp-sg13g2", "lef",
                                                       "sg13g2_tech.lef"))
    parser.add_argument("--lef", action="append",
                        help="LEF of pads, bond pads and macros whose supply pins carry grid current "
                             "(default: the kit's IO, bond pad and the two SRAM LEFs)")
    parser.add_argument("--def", dest="def_file", help="default: FOLDER/layout/final.def")
    parser.add_argument("--table", help="per-layer table, default: FOLDER/power_grid.rst")
    parser.add_argument("--supply", type=float, default=TYPICAL_SUPPLY, help="volts, default the typical 1.20")
    parser.add_argument("--worst", type=int, default=3, help="items printed per layer and rail")
    return parser.parse_args()


def need_file(path, what):
    if not path or not Path(path).is_file():
        raise Failure(f"no {what}: {path}")
    return Path(path)


# lef and def tokens

def lef_tokens(path):
    tokens = []
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0]
            tokens.extend(re.findall(r'"[^"]*"|;|[^\s;]+', line))
    return tokens


def until_semicolon(tokens, index):
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def block_end(tokens, index, name):
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    raise Failure(f"no END {name}")


def read_tech_lef(path):
    tokens = lef_tokens(path)
    layers = {}
    vias = {}
    order = []
    index = 0
    while index < len(tokens):
        token = tokens[index].upper()
        if token == "LAYER":
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name)
            layer = {"name": name, "type": None, "limit": None, "width": None}
            layers[name] = layer
            index += 2
            while index < end - 2:
                words, index = until_semicolon(tokens, index)
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "WIDTH" and len(words) == 2:
                    layer["width"] = float(words[1])
                elif words[0] == "DCCURRENTDENSITY":
                    if len(words) != 3 or words[1] != "AVERAGE":
                        raise Failure(f"{path}: DCCURRENTDENSITY of {name} is not one average value")
                    layer["limit"] = float(words[2])
            index = end
            if layer["type"] in ("ROUTING", "CUT"):
                order.append(name)
        elif token == "VIA":
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name)
            via = {"name": name, "rects": {}}
            vias[name] = via
            index += 2
            while tokens[index] in ("DEFAULT", "GENERATED"):
                index += 1
            current = None
            while index < end - 2:
                words, index = until_semicolon(tokens, index)
                if words[0] == "LAYER":
                    current = words[1]
                    via["rects"].setdefault(current, [])
                elif words[0] == "RECT":
                    values = words[3:] if words[1] == "MASK" else words[1:]
                    via["rects"][current].append([float(value) for value in values[:4]])
                elif words[0] == "POLYGON":
                    raise Failure(f"{path}: via {name} has a polygon")
            index = end
        elif token in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            index = block_end(tokens, index + 2, tokens[index + 1])
        elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = block_end(tokens, index + 1, token)
        elif token == "END":
            index += 2
        else:
            words, index = until_semicolon(tokens, index)
    return layers, vias, order


def read_cell_lef(path, macros):
    tokens = lef_tokens(path)
    index = 0
    while index < len(tokens):
        if tokens[index] != "MACRO":
            index += 1
            continue
        name = tokens[index + 1]
        macro = {"name": name, "class": "", "size": (0.0, 0.0), "pins": {}}
        macros[name] = macro
        pin = None
        layer = None
        index += 2
        while index < len(tokens):
            word = tokens[index]
            after = tokens[index + 1] if index + 1 < len(tokens) else None
            if word == "END" and after == name:
                index += 2
                break
            if word == "END" and pin is not None and after == pin["name"]:
                pin = None
                index += 2
            elif word == "END" or word == "PORT":
                index += 1
            elif word == "PIN":
                pin = {"name": after, "use": "", "rects": []}
                macro["pins"][after] = pin
                index += 2
            elif word == "OBS":
                index = tokens.index("END", index) + 1
            else:
                words, index = until_semicolon(tokens, index)
                if words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    values = words[3:] if words[1] == "MASK" else words[1:]
                    pin["rects"].append((layer, [float(value) for value in values[:4]]))
                elif words[0] == "POLYGON" and pin is not None:
                    raise Failure(f"{path}: pin {pin['name']} of {name} has a polygon")
    return macros


def orient_box(box, orient, size, origin):
    x0, y0, x1, y1 = box
    width, height = size
    ox, oy = origin

    def place(x, y):
        if orient == "N":
            return x, y
        if orient == "S":
            return width - x, height - y
        if orient == "W":
            return height - y, x
        if orient == "E":
            return y, width - x
        if orient == "FN":
            return width - x, y
        if orient == "FS":
            return x, height - y
        if orient == "FW":
            return y, x
        if orient == "FE":
            return height - y, width - x
        raise Failure(f"orientation {orient}")

    ax, ay = place(x0, y0)
    bx, by = place(x1, y1)
    return (ox + min(ax, bx), oy + min(ay, by), ox + max(ax, bx), oy + max(ay, by))


def def_sections(path):
    section = None
    body = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                    body = []
                elif words[0] == "UNITS":
                    yield "UNITS", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                yield section, body
                section = None
                continue
            body.append(line)


def def_statements(lines):
    text = " ".join(lines).replace(";", " ; ").replace("(", " ( ").replace(")", " ) ")
    words = []
    for token in text.split():
        if token == ";":
            yield words
            words = []
        else:
            words.append(token)


def generated_via(name, words, dbu):
    fields = {}
    position = 0
    while position < len(words):
        if words[position] == "+":
            key = words[position + 1]
            values = []
            position += 2
            while position < len(words) and words[position] != "+":
                values.append(words[position])
                position += 1
            fields.setdefault(key, []).append(values)
        else:
            position += 1
    if "VIARULE" in fields:
        if "PATTERN" in fields:
            raise Failure(f"via {name} has a cut pattern")
        bottom, cut, top = fields["LAYERS"][0]
        cut_x, cut_y = (float(value) / dbu for value in fields["CUTSIZE"][0])
        space_x, space_y = (float(value) / dbu for value in fields["CUTSPACING"][0])
        rows, columns = (int(value) for value in fields["ROWCOL"][0])
        enclosure = [float(value) / dbu for value in fields["ENCLOSURE"][0]]
        offset = [0.0, 0.0, 0.0, 0.0]
        if "OFFSET" in fields:
            offset = [float(value) / dbu for value in fields["OFFSET"][0]]
        origin = [0.0, 0.0]
        if "ORIGIN" in fields:
            origin = [float(value) / dbu for value in fields["ORIGIN"][0]]
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        boxes = []
        for side, (enclose_x, enclose_y) in enumerate([(enclosure[0], enclosure[1]), (enclosure[2], enclosure[3])]):
            shift_x = origin[0] + offset[2 * side]
            shift_y = origin[1] + offset[2 * side + 1]
            boxes.append((shift_x - array_x / 2 - enclose_x, shift_y - array_y / 2 - enclose_y,
                          shift_x + array_x / 2 + enclose_x, shift_y + array_y / 2 + enclose_y))
        return {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns, "boxes": boxes}
    rects = defaultdict(list)
    for values in fields.get("RECT", []):
        numbers = [float(value) / dbu for value in values[1:] if value not in ("(", ")")]
        if values[0].startswith("MASK"):
            raise Failure(f"via {name} has masked rectangles")
        rects[values[0]].append(numbers)
    return rects


def via_from_rects(name, rects, layers, order):
    names = [layer for layer in rects if layer in layers]
    cuts = [layer for layer in names if layers[layer]["type"] == "CUT"]
    metals = sorted((layer for layer in names if layers[layer]["type"] == "ROUTING"), key=order.index)
    if len(cuts) != 1 or len(metals) != 2:
        raise Failure(f"via {name}: layers {names}")
    boxes = []
    for layer in metals:
        group = rects[layer]
        boxes.append((min(box[0] for box in group), min(box[1] for box in group),
                      max(box[2] for box in group), max(box[3] for box in group)))
    return {"bottom": metals[0], "cut": cuts[0], "top": metals[1], "cuts": len(rects[cuts[0]]), "boxes": boxes}


class Index:
    def __init__(self):
        self.bins = defaultdict(list)
        self.items = []

    def add(self, key, box, item):
        number = len(self.items)
        self.items.append((box, item))
        for bx in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
            for by in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
                self.bins[key, bx, by].append(number)
        return number

    def near(self, key, x, y, reach):
        seen = set()
        for bx in range(math.floor((x - reach) / BIN), math.floor((x + reach) / BIN) + 1):
            for by in range(math.floor((y - reach) / BIN), math.floor((y + reach) / BIN) + 1):
                for number in self.bins.get((key, bx, by), ()):
                    box, item = self.items[number]
                    if number not in seen and box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach:
                        seen.add(number)
                        yield number, box, item

    def at(self, key, x, y):
        for number in self.bins.get((key, math.floor(x / BIN), math.floor(y / BIN)), ()):
            box, item = self.items[number]
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                yield number, box, item


def point(words, position, last):
    x = last[0] if words[position + 1] == "*" else float(words[position + 1])
    y = last[1] if words[position + 2] == "*" else float(words[position + 2])
    end = words.index(")", position)
    return (x, y), end + 1


def read_def(path, layers, tech_vias, order, macros):
    dbu = 1000.0
    vias = {}
    components = {}
    nets = {}
    for section, body in def_sections(path):
        if section == "UNITS":
            dbu = float(body[3])
        elif section == "VIAS":
            for words in def_statements(body):
                if words and words[0] == "-":
                    made = generated_via(words[1], words[2:], dbu)
                    vias[words[1]] = made if "cuts" in made else via_from_rects(words[1], made, layers, order)
        elif section == "COMPONENTS":
            for words in def_statements(body):
                if len(words) < 3 or words[0] != "-" or words[2] not in macros:
                    continue
                for position, word in enumerate(words):
                    if word in ("FIXED", "PLACED", "COVER") and words[position + 1] == "(":
                        origin = (float(words[position + 2]) / dbu, float(words[position + 3]) / dbu)
                        components[words[1].replace("\\", "")] = (words[2], origin, words[position + 5])
        elif section == "SPECIALNETS":
            for words in def_statements(body):
                if len(words) > 1 and words[0] == "-" and words[1] in NETS:
                    nets[words[1]] = special_net(words, dbu, vias, tech_vias, layers, order)
    for net in NETS:
        if net not in nets:
            raise Failure(f"{path}: no special net {net}")
    return components, nets


def special_net(words, dbu, vias, tech_vias, layers, order):
    net = {"wildcards": set(), "pins": set(), "wires": [], "vias": []}
    position = 2
    while position < len(words) and words[position] != "+":
        if words[position] == "(":
            instance, pin = words[position + 1], words[position + 2]
            if instance == "*":
                net["wildcards"].add(pin)
            else:
                net["pins"].add((instance.replace("\\", ""), pin))
            position += 4
        else:
            position += 1
    layer = width = shape = None
    last = (0.0, 0.0)
    previous = None
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and position + 2 < len(words):
            if word == "SHIELD":
                position += 1
            layer = words[position + 1]
            width = float(words[position + 2]) / dbu
            shape = "STRIPE"
            previous = None
            position += 3
        elif word == "+" and words[position + 1] == "SHAPE":
            shape = words[position + 2]
            position += 3
        elif word == "+" and words[position + 1] == "RECT":
            rect_layer = words[position + 2]
            first, position = point(words, position + 3, last)
            second, position = point(words, position, first)
            net["wires"].append((rect_layer, (min(first[0], second[0]) / dbu, min(first[1], second[1]) / dbu,
                                              max(first[0], second[0]) / dbu, max(first[1], second[1]) / dbu),
                                 "STRIPE"))
        elif word == "+" and words[position + 1] in ("POLYGON", "VIA"):
            raise Failure(f"special net {words[1]}: {words[position + 1]} is not read")
        elif word == "+":
            position += 1
        elif word == "(":
            here, position = point(words, position, last)
            if previous is not None and layer is not None:
                x0, y0 = previous[0] / dbu, previous[1] / dbu
                x1, y1 = here[0] / dbu, here[1] / dbu
                if x0 != x1 and y0 != y1:
                    raise Failure(f"special net {words[1]}: diagonal wire on {layer}")
                # special wires end flush with their points, as OpenDB writes them
                half = width / 2
                if y0 == y1:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                net["wires"].append((layer, box, shape))
            previous = last = here
        elif word in vias or word in tech_vias:
            made = vias.get(word) or via_from_rects(word, tech_vias[word]["rects"], layers, order)
            net["vias"].append((word, made, (last[0] / dbu, last[1] / dbu)))
            position += 1
            if position < len(words) and words[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                if words[position] != "N":
                    raise Failure(f"special net {words[1]}: rotated via {word}")
                position += 1
        else:
            position += 1
    return net


# shapes and vias of one net

def shape_kind(shape):
    return {"RING": "ring", "FOLLOWPIN": "rail", "PADRING": "pad connection"}.get(shape, "strap")


def build_net(net, components, macros):
    shapes = Index()
    pads = []
    for instance, (master_name, origin, orient) in components.items():
        master = macros[master_name]
        if not master["class"].startswith(("PAD", "COVER", "BLOCK")):
            continue
        kind = "macro pin" if master["class"].startswith("BLOCK") else "pad connection"
        for pin_name, pin in master["pins"].items():
            listed = (instance, pin_name) in net["pins"]
            if not listed and not (pin_name in net["wildcards"] and pin["use"] in ("POWER", "GROUND")):
                continue
            for layer, box in pin["rects"]:
                placed = orient_box(box, orient, master["size"], origin)
                shapes.add(layer, placed, (kind, f"{instance}/{pin_name}", layer))
                if kind == "pad connection":
                    pads.append(placed)
    pad_area = Index()
    for box in pads:
        pad_area.add("pad", box, None)
    for layer, box, shape in net["wires"]:
        kind = shape_kind(shape)
        if kind == "strap" and touches(pad_area, box):
            kind = "pad connection"
        shapes.add(layer, box, (kind, shape.lower(), layer))
    for via_name, made, (x, y) in net["vias"]:
        for layer, box in zip((made["bottom"], made["top"]), made["boxes"]):
            shapes.add(layer, (x + box[0], y + box[1], x + box[2], y + box[3]), ("via stack", via_name, layer))
    vias = Index()
    for via_name, made, (x, y) in net["vias"]:
        footprint = (x + min(box[0] for box in made["boxes"]), y + min(box[1] for box in made["boxes"]),
                     x + max(box[2] for box in made["boxes"]), y + max(box[3] for box in made["boxes"]))
        owners = {item[0] for layer in (made["bottom"], made["top"]) for _, _, item in shapes.at(layer, x, y)}
        kind = "via"
        if "pad connection" in owners:
            kind = "pad connection"
        elif "ring" in owners:
            kind = "ring via"
        vias.add((made["bottom"], made["top"]), footprint, (kind, via_name, made))
    return shapes, vias


def touches(index, box):
    for bx in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
        for by in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
            for number in index.bins.get(("pad", bx, by), ()):
                other, _ = index.items[number]
                if other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]:
                    return True
    return False


# reports of the run

def read_csv(path, columns):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != columns:
            raise Failure(f"{path}: columns {header}, expected {columns}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                raise Failure(f"{path}:{number}: {len(row)} fields")
            yield number, row


def number_of(path, line, text):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{path}:{line}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{path}:{line}: '{text}'")
    return value


def figure(report, name):
    if name in report.get("figures", {}):
        return report["figures"][name]
    for check in report.get("checks", {}).values():
        if name in check.get("figures", {}):
            return check["figures"][name]
    return None


def worst_drop(path, net, supply):
    worst = None
    count = 0
    for line, row in read_csv(path, VOLTAGE_COLUMNS):
        voltage = number_of(path, line, row[5])
        drop = supply - voltage if net == "VDD" else voltage
        count += 1
        if worst is None or drop > worst[0]:
            worst = (drop, row[0], row[1], row[2], float(row[3]), float(row[4]))
    if worst is None:
        raise Failure(f"{path}: no pins")
    if worst[0] < -0.001:
        raise Failure(f"{path}: a pin at {supply - worst[0]:.4f} V lies above the supply of {supply:.3f} V")
    return worst, count


def sweep(spans):
    events = defaultdict(float)
    for start, end, current in spans:
        events[start] += current
        events[end] -= current
    total = best = 0.0
    where = min(events)
    for position in sorted(events):
        total += events[position]
        if total > best + 1e-18:
            best, where = total, position
    return best, where


def grid_currents(path, shapes, vias, layers):
    along = defaultdict(list)
    alone = []
    through = defaultdict(list)
    unmatched = []
    fallback = defaultdict(int)
    for line, row in read_csv(path, CURRENT_COLUMNS):
        layer0, layer1 = row[0], row[3]
        x0, y0 = number_of(path, line, row[1]), number_of(path, line, row[2])
        x1, y1 = number_of(path, line, row[4]), number_of(path, line, row[5])
        current = abs(number_of(path, line, row[6])) * SCALE
        for layer in (layer0, layer1):
            if layer not in layers or layers[layer]["type"] not in ("ROUTING", "CUT"):
                raise Failure(f"{path}:{line}: {layer} is no routing layer of the technology LEF")
        if layer0 != layer1:
            # the solver joins a via to the nearest node of each layer, which may lie outside the via
            found = {}
            for pair in ((layer0, layer1), (layer1, layer0)):
                for x, y in ((x0, y0), (x1, y1)):
                    for number, box, item in vias.near(pair, x, y, VIA_REACH):
                        found[number] = found.get(number, 0) + 1
            if not found:
                unmatched.append(f"{layer0} ({x0:.3f}, {y0:.3f}) to {layer1} ({x1:.3f}, {y1:.3f})")
                continue
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            through[min(found, key=lambda number: (-found[number], distance(vias.items[number][0], middle)))].append(current)
            continue
        horizontal = abs(x1 - x0) >= abs(y1 - y0)
        both = [(number, box, item) for number, box, item in shapes.at(layer0, x0, y0)
                if box[0] - TOLERANCE <= x1 <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y1 <= box[3] + TOLERANCE]
        if both:
            number, box, item = max(both, key=lambda found: cross(found[1], horizontal))
            narrow = min(box[2] - box[0], box[3] - box[1])
            if cross(box, horizontal) > ACROSS * narrow or (x0, y0) == (x1, y1):
                # a row across a long shape feeds a via; it is judged at the shape's own width
                alone.append((layer0, item, narrow, current, ((x0 + x1) / 2, (y0 + y1) / 2)))
            elif horizontal:
                along[number, "x"].append((min(x0, x1), max(x0, x1), current))
            else:
                along[number, "y"].append((min(y0, y1), max(y0, y1), current))
            continue
        widths = []
        kinds = []
        for x, y in ((x0, y0), (x1, y1)):
            found = list(shapes.at(layer0, x, y))
            if found:
                number, box, item = max(found, key=lambda each: cross(each[1], horizontal))
                widths.append(cross(box, horizontal))
                kinds.append(item)
        if len(widths) < 2:
            width = layers[layer0]["width"]
            if width is None:
                raise Failure(f"{path}:{line}: no shape and no minimum width on {layer0}")
            widths.append(width)
            kinds.append(("cell pin", "minimum width", layer0))
            fallback[layer0] += 1
        choice = min(range(len(widths)), key=lambda index: widths[index])
        alone.append((layer0, kinds[choice], widths[choice], current, ((x0 + x1) / 2, (y0 + y1) / 2)))
    if unmatched:
        raise Failure(f"{path}: {len(unmatched)} connections between layers match no via of the DEF, "
                      f"first {unmatched[0]}")
    if not along and not alone and not through:
        raise Failure(f"{path}: no segments")

    items = []
    for (number, axis), spans in along.items():
        box, (kind, name, layer) = shapes.items[number]
        current, where = sweep(spans)
        width = box[3] - box[1] if axis == "x" else box[2] - box[0]
        if axis == "x":
            location = (where, (box[1] + box[3]) / 2)
        else:
            location = ((box[0] + box[2]) / 2, where)
        items.append(("wire", layer, kind, name, width, current, current / width, location))
    for layer, (kind, name, _), width, current, location in alone:
        items.append(("wire", layer, kind, name, width, current, current / width, location))
    for number, currents in through.items():
        box, (kind, via_name, made) = vias.items[number]
        per_cut = max(currents) * len(currents) / made["cuts"]
        location = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        items.append(("via", made["cut"], kind, via_name, made["cuts"], sum(currents), per_cut, location))
    return items, fallback


def distance(box, place):
    return math.hypot((box[0] + box[2]) / 2 - place[0], (box[1] + box[3]) / 2 - place[1])


def cross(box, horizontal):
    return box[3] - box[1] if horizontal else box[2] - box[0]


def main():
    options = arguments()
    folder = Path(options.folder)
    problems = []
    try:
        report_path = need_file(folder / "report.json", "sign-off report")
        report = json.loads(report_path.read_text())
        ir_check = report.get("checks", {}).get("ir")
        if ir_check is None:
            raise Failure(f"{report_path}: no ir check in this run")
        if ir_check.get("status") == "error":
            raise Failure(f"{report_path}: the ir check did not run: "
                          + "; ".join(item.get("text", "") for item in ir_check.get("items", [])))
        power = figure(report, "power_mw")
        if power is None:
            raise Failure(f"{report_path}: no power_mw figure")
        drop_pct = figure(report, "ir_drop_pct")
        drop_mv = figure(report, "ir_drop_mv")
        supply = options.supply

        tech_lef = need_file(options.tech_lef, "technology LEF")
        layers, tech_vias, order = read_tech_lef(tech_lef)
        macros = {}
        for path in options.lef or default_lefs():
            read_cell_lef(need_file(path, "cell LEF"), macros)
        def_file = need_file(options.def_file or folder / "layout" / "final.def", "DEF of the run")
        components, nets = read_def(def_file, layers, tech_vias, order, macros)

        print(f"power_grid: {folder}, workload power {power:.2f} mW, checked at {SCALE} times, "
              f"supply {supply:.3f} V")
        if drop_pct is not None and drop_mv is not None:
            print(f"sign-off at the workload's own power: ir_drop_pct {drop_pct}, ir_drop_mv {drop_mv}")

        rows = []
        drops = []
        for net in NETS:
            voltage_file = need_file(folder / "ir" / f"{net}.voltage.csv", f"{net} voltages")
            current_file = need_file(folder / "ir" / f"{net}.current.csv", f"{net} currents")
            worst, count = worst_drop(voltage_file, net, supply)
            scaled = worst[0] * SCALE
            pct = 100.0 * scaled / supply
            verdict = "PASS" if pct <= DROP_LIMIT_PCT else "FAIL"
            print(f"{verdict} drop {net}: {1000 * scaled:.2f} mV, {pct:.3f}% of {supply:.3f} V "
                  f"(limit {DROP_LIMIT_PCT}%, headroom {DROP_LIMIT_PCT - pct:.3f} points), "
                  f"at {worst[1]}/{worst[2]} {worst[3]} ({worst[4]:.2f}, {worst[5]:.2f}), {count} pins")
            drops.append((net, scaled, pct))
            if verdict == "FAIL":
                problems.append(f"{net} drop {pct:.3f}%")

            shapes, vias = build_net(nets[net], components, macros)
            items, fallback = grid_currents(current_file, shapes, vias, layers)
            by_layer = defaultdict(list)
            for item in items:
                by_layer[item[1]].append(item)
            for layer in sorted(by_layer, key=order.index):
                limit = layers[layer]["limit"]
                if limit is None:
                    raise Failure(f"{tech_lef}: no DCCURRENTDENSITY on {layer}")
                allowed = DENSITY_SHARE * limit
                unit = "mA/cut" if layers[layer]["type"] == "CUT" else "mA/um"
                ranked = sorted(by_layer[layer], key=lambda item: -item[6])
                over = [item for item in ranked if 1000 * item[6] > allowed]
                worst_item = ranked[0]
                share = 1000 * worst_item[6] / allowed
                rows.append((net, layer, limit, allowed, unit, worst_item, share, len(ranked), len(over),
                             fallback.get(layer, 0)))
                for item in ranked[:options.worst]:
                    kind, what, size, density = item[2], item[3], item[4], 1000 * item[6]
                    sized = f"{size} cuts" if item[0] == "via" else f"{size:.2f} um"
                    mark = "FAIL" if density > allowed else "ok"
                    print(f"  {mark:4} {net} {layer:9} {kind:15} {density:8.4f} {unit} of {allowed:.3f} "
                          f"(headroom {100 * (1 - density / allowed):6.1f}%), {1000 * item[5]:.4f} mA, {sized}, "
                          f"{what} at ({item[7][0]:.2f}, {item[7][1]:.2f})")
                if over:
                    problems.append(f"{net} {layer} over 70% of the LEF limit ({len(over)} of {len(ranked)})")
                if fallback.get(layer):
                    print(f"  note {net} {layer}: {fallback[layer]} segments outside the DEF and pad or macro "
                          f"pins (cell pins) judged at the layer's minimum width")
        write_table(options.table or folder / "power_grid.rst", folder, power, supply, drops, rows, order)
    except (Failure, OSError, json.JSONDecodeError) as error:
        print(f"POWER-GRID FAIL: {error}")
        return 1
    except Exception as error:
        print(f"POWER-GRID FAIL: {type(error).__name__} {error}")
        return 1
    if problems:
        print("POWER-GRID FAIL: " + "; ".join(problems))
        return 1
    print("POWER-GRID PASS")
    return 0


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(path, folder, power, supply, drops, rows, order):
    lines = [f".. written by scripts/power_grid.py from {folder}", "",
             f"At {SCALE} times the workload's {power:.2f} mW, {supply:.2f} V supply.", ""]
    lines += simple_table(["Rail", "Drop", "Share of supply", "Limit"],
                          [[net, f"{1000 * drop:.2f} mV", f"{pct:.3f}%", f"{DROP_LIMIT_PCT:g}%"]
                           for net, drop, pct in drops])
    lines.append("")
    by_layer = defaultdict(dict)
    for net, layer, limit, allowed, unit, item, share, count, over, fallback in rows:
        by_layer[layer][net] = (limit, allowed, unit, item, share)
    table = []
    for layer in sorted(by_layer, key=order.index):
        found = by_layer[layer]
        limit, allowed, unit = next(iter(found.values()))[:3]
        cells = [layer, f"{limit:g} {unit}", f"{allowed:.3g}"]
        for net in NETS:
            if net in found:
                item, share = found[net][3], found[net][4]
                cells.append(f"{1000 * item[6]:.3g} ({100 * share:.1f}%)")
            else:
                cells.append("none")
        net, (_, _, _, item, share) = max(found.items(), key=lambda entry: entry[1][4])
        cells.append(f"{net} {item[2]} at ({item[7][0]:.0f}, {item[7][1]:.0f})")
        table.append(cells)
    lines += simple_table(["Layer", "LEF limit", "At 70%"] + [f"{net} worst (share)" for net in NETS]
                          + ["Worst element"], table)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"table: {path}")


if __name__ == "__main__":
    sys.exit(main())
