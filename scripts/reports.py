#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import re
import struct
import sys
import tomllib
import zlib
from collections import defaultdict
from pathlib import Path

# the import of power_grid would otherwise leave a __pycache__ folder in scripts/
sys.dont_write_bytecode = True
import power_grid as grid

FILLER_PREFIX = "FILLER_"
WORST_INSTANCES = 15
WORST_ELEMENTS = 5
MAP_BIN = 10.0
MAP_PIXELS = 3
CLASSES = {
    ("wire", "ring"): "ring segment",
    ("wire", "strap"): "strap",
    ("wire", "rail"): "rail",
    ("wire", "pad connection"): "pad connection",
    ("wire", "macro pin"): "macro pin",
    ("wire", "cell pin"): "cell pin",
    ("wire", "via stack"): "via landing",
    ("via", "via"): "via array",
    ("via", "ring via"): "via array",
    ("via", "pad connection"): "pad connection",
}
CLASS_ORDER = ["ring segment", "strap", "via array", "pad connection", "rail", "macro pin", "via landing",
               "cell pin"]
NEEDED_CLASSES = ["ring segment", "strap", "via array", "pad connection"]
FIGURE_LINE = re.compile(r"^(\S+) (\S+)$")


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def load_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise Failure(f"no sign-off report: {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")


def figures_block(lines):
    return ["figures"] + [f"{name} {value}" for name, value in lines]


# inputs

def check_inputs(options):
    run = Path(options.run)
    database = Path(options.database)
    missing = [path for path in [database, *map(Path, options.require)] if not path.is_file()]
    if missing:
        raise Failure("missing input: " + ", ".join(str(path) for path in missing))

    report = load_report(run)
    layout = sha256(database)
    recorded = [name for name, digest in report.get("inputs", {}).items() if digest == layout]
    if not recorded:
        raise Failure(f"{run} was not made from {database}: its report.json lists no input with sha256 {layout}")

    config = tomllib.loads(Path(options.config).read_text())
    patterns = [name for entry in config.get("timing", {}).get("macro_pin", []) for name in entry.get("name", [])]
    if not patterns:
        raise Failure(f"{options.config} names no [[timing.macro_pin]]")

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "board_pins.txt").write_text("\n".join(patterns) + "\n")
    lines = [f"layout      {database} (sha256 {layout[:16]}, recorded by the run as {recorded[0]})",
             f"sign-off    {run} (version {report.get('version')}, verdict {report.get('verdict')})",
             f"commit      {options.commit}",
             "",
             "sha256            file"]
    lines += [f"{sha256(path)[:16]}  {path}" for path in options.require]
    (out / "inputs.txt").write_text("\n".join(lines) + "\n")
    print(f"reports: {database} with {run}")


# supply drop

def rail_points(path, net, supply):
    instances = {}
    points = []
    for line, row in grid.read_csv(path, grid.VOLTAGE_COLUMNS):
        voltage = grid.number_of(path, line, row[5])
        x, y = grid.number_of(path, line, row[3]), grid.number_of(path, line, row[4])
        drop = (supply - voltage if net == "VDD" else voltage) * grid.SCALE
        points.append((x, y, drop))
        name = row[0].replace("\\", "")
        if name.startswith(FILLER_PREFIX):
            continue
        if name not in instances or drop > instances[name][0]:
            instances[name] = (drop, row[1], row[2], x, y)
    return points, instances


def colour(share):
    stops = [(0.0, (40, 40, 150)), (0.25, (30, 140, 220)), (0.5, (60, 190, 90)), (0.75, (240, 205, 50)),
             (1.0, (205, 30, 30))]
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def drop_map(path, points, window, top, worst):
    x0, y0, x1, y1 = window
    columns = int((x1 - x0) // MAP_BIN) + 1
    rows = int((y1 - y0) // MAP_BIN) + 1
    bins = {}
    for x, y, drop in points:
        key = (int((x - x0) // MAP_BIN), int((y - y0) // MAP_BIN))
        if drop > bins.get(key, -1.0):
            bins[key] = drop

    # the drop bins, then a colour bar from zero at the bottom to the top of the scale
    margin, bar = 8, 16
    width = columns * MAP_PIXELS + 3 * margin + bar
    height = rows * MAP_PIXELS + 2 * margin
    white, grey, black = (255, 255, 255), (215, 215, 215), (0, 0, 0)
    pixels = [[white] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            drop = bins.get((column, row))
            fill = grey if drop is None else colour(drop / top if top > 0 else 0.0)
            top_pixel = margin + (rows - 1 - row) * MAP_PIXELS
            for dy in range(MAP_PIXELS):
                line = pixels[top_pixel + dy]
                for dx in range(MAP_PIXELS):
                    line[margin + column * MAP_PIXELS + dx] = fill
    bar_left = width - margin - bar
    span = rows * MAP_PIXELS
    for step in range(span):
        fill = colour(1.0 - step / max(span - 1, 1))
        for dx in range(bar):
            pixels[margin + step][bar_left + dx] = fill

    # a hollow square round the worst pin, so that its own colour stays visible
    centre_x = margin + int((worst[0] - x0) / MAP_BIN * MAP_PIXELS)
    centre_y = margin + (rows - 1) * MAP_PIXELS - int((worst[1] - y0) / MAP_BIN * MAP_PIXELS) + 1
    for offset in range(-8, 9):
        for x, y in ((centre_x + offset, centre_y - 8), (centre_x + offset, centre_y + 8),
                     (centre_x - 8, centre_y + offset), (centre_x + 8, centre_y + offset)):
            if margin <= x < margin + columns * MAP_PIXELS and margin <= y < margin + span:
                pixels[y][x] = black
    write_png(path, width, height, pixels)


# supply pads

def supply_pads(net, components, macros):
    pads = {}
    for instance, pin in sorted(net["pins"]):
        if instance not in components:
            continue
        master_name, origin, orient = components[instance]
        master = macros[master_name]
        if not master["class"].startswith("COVER"):
            continue
        boxes = [grid.orient_box(box, orient, master["size"], origin) for _, box in master["pins"][pin]["rects"]]
        pads[instance] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                          max(box[2] for box in boxes), max(box[3] for box in boxes))
    return pads


def pad_currents(path, pads):
    # the current that leaves a bond pad is the sum over the solver's segments that cross its edge
    def inside(box, x, y):
        return (box[0] - grid.TOLERANCE <= x <= box[2] + grid.TOLERANCE
                and box[1] - grid.TOLERANCE <= y <= box[3] + grid.TOLERANCE)

    currents = dict.fromkeys(pads, 0.0)
    for line, row in grid.read_csv(path, grid.CURRENT_COLUMNS):
        x0, y0 = grid.number_of(path, line, row[1]), grid.number_of(path, line, row[2])
        x1, y1 = grid.number_of(path, line, row[4]), grid.number_of(path, line, row[5])
        for name, box in pads.items():
            if inside(box, x0, y0) != inside(box, x1, y1):
                currents[name] += abs(grid.number_of(path, line, row[6])) * grid.SCALE
    return currents


def pad_name(bond, components):
    cell = bond.removeprefix("IO_BOND_")
    return cell if cell != bond and cell in components else bond


def grid_reports(options):
    run = Path(options.run)
    out = Path(options.out)
    supply = options.supply
    report = load_report(run)
    power = grid.figure(report, "power_mw")
    if power is None:
        raise Failure(f"{run}/report.json: no power_mw figure")

    tech_lef = grid.need_file(grid.kit_file("FLOW_HOME", "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"),
                              "technology LEF")
    layers, tech_vias, order = grid.read_tech_lef(tech_lef)
    macros = {}
    for path in grid.default_lefs():
        grid.read_cell_lef(grid.need_file(path, "cell LEF"), macros)
    def_file = grid.need_file(run / "layout" / "final.def", "DEF of the run")
    components, nets = grid.read_def(def_file, layers, tech_vias, order, macros)

    drops = {}
    density = defaultdict(list)
    pads = {}
    for net in grid.NETS:
        voltage_file = grid.need_file(run / "ir" / f"{net}.voltage.csv", f"{net} voltages")
        current_file = grid.need_file(run / "ir" / f"{net}.current.csv", f"{net} currents")
        worst, count = grid.worst_drop(voltage_file, net, supply)
        points, instances = rail_points(voltage_file, net, supply)
        drops[net] = (worst, count, points, instances)

        shapes, vias = grid.build_net(nets[net], components, macros)
        items, _ = grid.grid_currents(current_file, shapes, vias, layers)
        for item in items:
            element, layer, kind = item[0], item[1], item[2]
            if (element, kind) not in CLASSES:
                raise Failure(f"{net}: element of kind {element} {kind} has no class")
            limit = layers[layer]["limit"]
            if limit is None:
                raise Failure(f"{tech_lef}: no DCCURRENTDENSITY on {layer}")
            allowed = grid.DENSITY_SHARE * limit
            density[CLASSES[element, kind], net].append((1000 * item[6] / allowed, allowed, item))

        bonds = supply_pads(nets[net], components, macros)
        if not bonds:
            raise Failure(f"{def_file}: no bond pad on {net}")
        for bond, current in pad_currents(current_file, bonds).items():
            pads[net, pad_name(bond, components)] = (current, bonds[bond])

    header = [f"layout     {run}/layout/final.def",
              f"sign-off   {run} (ir/, report.json)",
              "script     scripts/reports.py with scripts/power_grid.py, commit " + options.commit]
    write_drop_report(out, header, power, supply, drops)
    write_density_report(out, header, power, density, pads, layers)


def write_drop_report(out, header, power, supply, drops):
    limit_mv = 1000 * supply * grid.DROP_LIMIT_PCT / 100
    lines = ["Static supply drop of foggia at 1.25 times the workload's power", ""] + header + [
        "",
        f"The workload's power is {power:.2f} mW (power_mw of the sign-off run). The solver's drops are "
        f"scaled by {grid.SCALE}, which",
        f"gives the drop at {grid.SCALE * power:.2f} mW, and judged against {grid.DROP_LIMIT_PCT:g}% of "
        f"{supply:.2f} V ({limit_mv:.1f} mV).",
        "",
        f"{'rail':5} {'drop_mv':>8} {'drop_pct':>9} {'verdict':8} {'pins':>7}  worst pin"]
    figures = [("power_mw", f"{power:.3f}"), ("scaled_power_mw", f"{grid.SCALE * power:.3f}"),
               ("limit_pct", f"{grid.DROP_LIMIT_PCT:g}")]
    top = max(max(drop for _, _, drop in points) for _, _, points, _ in drops.values())
    for net, (worst, count, points, instances) in drops.items():
        drop = worst[0] * grid.SCALE
        pct = 100 * drop / supply
        verdict = "PASS" if pct <= grid.DROP_LIMIT_PCT else "FAIL"
        lines.append(f"{net:5} {1000 * drop:8.2f} {pct:9.3f} {verdict:8} {count:7d}  {worst[1]}/{worst[2]} "
                     f"{worst[3]} ({worst[4]:.2f}, {worst[5]:.2f})")
        figures += [(f"drop_{net}_mv", f"{1000 * drop:.3f}"), (f"drop_{net}_pct", f"{pct:.4f}")]

    for net, (worst, count, points, instances) in drops.items():
        mean = sum(drop for _, _, drop in points) / len(points)
        lines += ["", f"{net}: mean drop {1000 * mean:.2f} mV over {len(points)} pins. Worst {WORST_INSTANCES} "
                      f"instances (filler cells left out, since they draw no current):", "",
                  f"  {'drop_mv':>8}  {'pin':6} {'layer':7} {'x_um':>9} {'y_um':>9}  instance"]
        ranked = sorted(instances.items(), key=lambda entry: -entry[1][0])[:WORST_INSTANCES]
        for name, (drop, terminal, layer, x, y) in ranked:
            lines.append(f"  {1000 * drop:8.3f}  {terminal:6} {layer:7} {x:9.2f} {y:9.2f}  {name}")

        xs = [x for x, _, _ in points]
        ys = [y for _, y, _ in points]
        window = (min(xs), min(ys), max(xs), max(ys))
        picture = out / f"ir_drop_{net}.png"
        drop_map(picture, points, window, top, (worst[4], worst[5]))
        lines += ["", f"{picture.name}: worst drop of each {MAP_BIN:g} um square from ({window[0]:.0f}, "
                      f"{window[1]:.0f}) to ({window[2]:.0f}, {window[3]:.0f}) um, dark blue at 0 and red at "
                      f"{1000 * top:.2f} mV",
                  "(one scale for both rails, bar on the right), grey where no cell pin lies, a black square "
                  "round the worst pin."]
    (out / "ir_drop.txt").write_text("\n".join(lines + [""] + figures_block(figures)) + "\n")


def write_density_report(out, header, power, density, pads, layers):
    lines = ["Supply current density of foggia at 1.25 times the workload's power", ""] + header + [
        "",
        f"Currents of the sign-off run's solver at {power:.2f} mW are scaled by {grid.SCALE}. Each element "
        f"is judged against {100 * grid.DENSITY_SHARE:.0f}% of",
        "the DC limit of its layer in the technology LEF (mA/um of width, mA per cut for vias). The share "
        "is the density",
        f"over that {100 * grid.DENSITY_SHARE:.0f}% limit. Cell pins are segments outside the DEF's shapes, "
        "judged at the layer's minimum width.",
        "",
        f"{'class':15} {'rail':4} {'elements':>8} {'over':>5} {'share_pct':>9} {'density':>9} {'limit':>7} "
        f"{'unit':6} {'layer':9}  worst element"]
    figures = []
    over_total = 0
    classes = [name for name in CLASS_ORDER if any(key[0] == name for key in density)]
    for name in classes:
        worst_share = None
        for net in grid.NETS:
            entries = density.get((name, net), [])
            if not entries:
                lines.append(f"{name:15} {net:4} {0:8d}")
                continue
            entries.sort(key=lambda entry: -entry[0])
            over = sum(1 for share, _, _ in entries if share > 1)
            over_total += over
            share, allowed, item = entries[0]
            lines.append(f"{name:15} {net:4} {len(entries):8d} {over:5d} {100 * share:9.1f} "
                         f"{describe(item, allowed, layers)}")
            worst_share = share if worst_share is None else max(worst_share, share)
        figures.append((f"density_{name.replace(' ', '_')}_pct", f"{100 * worst_share:.2f}"))
    missing = [name for name in NEEDED_CLASSES if name not in classes]
    if missing:
        raise Failure("no element of class " + ", ".join(missing))

    for name in classes:
        lines += ["", f"{name}: worst {WORST_ELEMENTS} of each rail", "",
                  f"  {'rail':4} {'share_pct':>9} {'density':>9} {'limit':>7} {'unit':6} {'layer':9}  element"]
        for net in grid.NETS:
            for share, allowed, item in density.get((name, net), [])[:WORST_ELEMENTS]:
                lines.append(f"  {net:4} {100 * share:9.1f} {describe(item, allowed, layers)}")

    lines += ["", "Core supply pads, current into the grid through each bond pad", "",
              f"  {'rail':4} {'current_ma':>10} {'share_pct':>9}  {'bond pad (um)':28} pad"]
    totals = defaultdict(float)
    for (net, name), (current, box) in pads.items():
        totals[net] += current
    for net in grid.NETS:
        if totals[net] <= 0:
            raise Failure(f"no current through the supply pads of {net}")
    for (net, name), (current, box) in sorted(pads.items()):
        where = f"({box[0]:.0f}, {box[1]:.0f}) to ({box[2]:.0f}, {box[3]:.0f})"
        lines.append(f"  {net:4} {1000 * current:10.3f} {100 * current / totals[net]:9.1f}  {where:28} {name}")
        figures.append((f"pad_current_{name}_ma", f"{1000 * current:.3f}"))
    for net in grid.NETS:
        count = sum(1 for key in pads if key[0] == net)
        lines.append(f"  {net:4} {1000 * totals[net]:10.3f} {100.0:9.1f}  {count} pads")
    figures = [("elements_over_limit", str(over_total)), ("supply_pads", str(len(pads)))] + figures
    (out / "current_density.txt").write_text("\n".join(lines + [""] + figures_block(figures)) + "\n")


def describe(item, allowed, layers):
    element, layer, _, name, size, current, value, where = item
    unit = "mA/cut" if layers[layer]["type"] == "CUT" else "mA/um"
    sized = f"{size} cut{'s' if size != 1 else ''}" if element == "via" else f"{size:.2f} um wide"
    return (f"{1000 * value:9.4f} {allowed:7.3f} {unit:6} {layer:9}  {name} at ({where[0]:.2f}, "
            f"{where[1]:.2f}), {1000 * current:.3f} mA, {sized}")


# summary

TIMING_FIGURES = ["setup_slack_ns", "setup_tns_ns", "setup_failing_endpoints", "hold_slack_ns", "hold_tns_ns",
                  "hold_failing_endpoints", "recovery_slack_ns", "recovery_tns_ns", "recovery_failing_endpoints",
                  "removal_slack_ns", "removal_tns_ns", "removal_failing_endpoints", "port_setup_slack_ns",
                  "port_hold_slack_ns", "max_slew_violations", "max_capacitance_violations",
                  "max_fanout_violations"]
# a mode may have no check of a family or no timed port at all
TIMING_OPTIONAL = {"recovery_slack_ns", "removal_slack_ns", "port_setup_slack_ns", "port_hold_slack_ns"}
DROP_FIGURES = ["power_mw", "scaled_power_mw", "limit_pct"] + [f"drop_{net}_{unit}" for net in grid.NETS
                                                                 for unit in ("mv", "pct")]
DENSITY_FIGURES = ["elements_over_limit", "supply_pads"] + [f"density_{name.replace(' ', '_')}_pct"
                                                            for name in NEEDED_CLASSES]


def read_figures(path):
    if not path.is_file():
        raise Failure(f"no report {path}")
    lines = path.read_text().splitlines()
    if "figures" not in lines:
        raise Failure(f"{path}: no figures")
    figures = {}
    for line in lines[len(lines) - lines[::-1].index("figures"):]:
        match = FIGURE_LINE.match(line)
        if not match:
            raise Failure(f"{path}: unparsed figure line '{line}'")
        name, value = match.groups()
        if value != "none":
            try:
                number = float(value)
            except ValueError:
                raise Failure(f"{path}: {name} is '{value}'")
            if not math.isfinite(number):
                raise Failure(f"{path}: {name} is '{value}'")
        figures[name] = value
    return figures


def summary(options):
    out = Path(options.out)
    inputs = out / "inputs.txt"
    if not inputs.is_file():
        raise Failure(f"no {inputs}")
    lines = ["Reports of foggia", ""] + inputs.read_text().split("\n\n")[0].splitlines() + [""]
    rows = []
    for name in options.reports:
        path = out / name
        figures = read_figures(path)
        if name == "ir_drop.txt":
            needed, optional = DROP_FIGURES, set()
        elif name == "current_density.txt":
            pads = [figure for figure in figures if figure.startswith("pad_current_")]
            needed, optional = DENSITY_FIGURES + pads, set()
            if str(len(pads)) != figures.get("supply_pads"):
                raise Failure(f"{path}: {len(pads)} pad currents for {figures.get('supply_pads')} supply pads")
        elif name.startswith("timing_"):
            needed, optional = TIMING_FIGURES, TIMING_OPTIONAL
        else:
            raise Failure(f"no figures are known for {name}")
        for figure in needed:
            if figure not in figures:
                raise Failure(f"{path}: no figure {figure}")
            if figures[figure] == "none" and figure not in optional:
                raise Failure(f"{path}: {figure} is none")
        rows += [(path.stem, figure, value) for figure, value in figures.items()]
    width = max(len(report) for report, _, _ in rows)
    name_width = max(len(figure) for _, figure, _ in rows)
    lines += [f"{report:{width}}  {figure:{name_width}}  {value}" for report, figure, value in rows]
    (out / "SUMMARY.txt").write_text("\n".join(lines) + "\n")
    print(f"reports: {len(rows)} figures in {out / 'SUMMARY.txt'}")


def arguments():
    parser = argparse.ArgumentParser(description="supply, timing and summary reports of a final layout")
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs", help="check the inputs and record them")
    inputs.add_argument("--database", required=True)
    inputs.add_argument("--run", required=True)
    inputs.add_argument("--config", default="signoff/foggia.toml")
    inputs.add_argument("--require", action="append", default=[], help="a further input file")
    inputs.add_argument("--commit", default="unknown")
    inputs.add_argument("--out", required=True)
    supply = commands.add_parser("grid", help="supply drop and current density")
    supply.add_argument("--run", required=True)
    supply.add_argument("--supply", type=float, default=grid.TYPICAL_SUPPLY)
    supply.add_argument("--commit", default="unknown")
    supply.add_argument("--out", required=True)
    collect = commands.add_parser("summary", help="one line per figure of the named reports")
    collect.add_argument("--out", required=True)
    collect.add_argument("reports", nargs="+")
    return parser.parse_args()


def main():
    options = arguments()
    try:
        {"inputs": check_inputs, "grid": grid_reports, "summary": summary}[options.command](options)
    except (Failure, grid.Failure, OSError, tomllib.TOMLDecodeError) as error:
        print(f"REPORTS FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
