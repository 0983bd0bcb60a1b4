#!/usr/bin/env python3
"""Layer densities of a level's unfilled GDS, from the kit's density run and its window grid."""

import argparse
import collections
import json
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

# Layers with window rules, as the kit's density deck derives them: drawing and filler, less slits
LAYERS = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
}
WINDOW_LAYERS = list(LAYERS)

# Rules that only ask for more material. Their markers are the chip's fill work and do not fail
# the check; a marker of any other rule does, a rule unknown here included.
MINIMUM_RULES = {"AFil.g", "AFil.g2", "GFil.g", "M1.j", "M2.j", "M3.j", "M4.j", "M5.j",
                 "M1Fil.h", "M2Fil.h", "M3Fil.h", "M4Fil.h", "M5Fil.h", "TM1.c", "TM2.c"}

REPORT_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                 "TopMetal1", "TopMetal2", "LBE"]
ENDING = "KLayout DRC run for density table completed in"


def fail(message):
    print(f"density: {message}", file=sys.stderr)
    sys.exit(1)


def window_starts(low, length, size, step):
    """Window origins along one axis, with the extra window that ends on the far edge."""
    if length < size:
        return [low]
    count = 1 + int((length - size) // step)
    starts = [low + index * step for index in range(count)]
    if length > size + (count - 1) * step:
        starts.append(low + length - size)
    return starts


def measure_windows(args):
    import klayout.db as db

    rules = json.loads(pathlib.Path(args.rules).read_text())["drc_rules"]
    size = float(rules["MFil_h_w"])
    if float(rules["AFil_g_w"]) != size:
        fail(f"{args.rules}: Activ and metal windows differ in size, which this script does not handle")
    step = size / 2

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    boundary = layout.find_layer(189, 0)
    if boundary is not None and not db.Region(top.begin_shapes_rec(boundary)).is_empty():
        fail(f"{args.gds} draws prBoundary (189/0), which the deck takes as the chip area; this script takes the extent")
    chip = top.dbbox()
    xs = window_starts(chip.left, chip.width(), size, step)
    ys = window_starts(chip.bottom, chip.height(), size, step)
    windows = [db.DBox(x, y, min(x + size, chip.right), min(y + size, chip.top)) for x in xs for y in ys]

    # Each layer is measured once on the grid of every window edge, and a window adds its pieces
    edges_x = sorted({round(value, 3) for x in xs for value in (x, min(x + size, chip.right))})
    edges_y = sorted({round(value, 3) for y in ys for value in (y, min(y + size, chip.top))})
    pieces = [db.DBox(x0, y0, x1, y1) for x0, x1 in zip(edges_x, edges_x[1:]) for y0, y1 in zip(edges_y, edges_y[1:])]

    def area_in(names, box):
        ibox = box.to_itype(layout.dbu)
        region = db.Region()
        for layer, datatype in names:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec_touching(index, ibox))
        return region

    lines = [f"# {args.gds} {args.top} extent {chip.left:.3f} {chip.bottom:.3f} {chip.right:.3f} {chip.top:.3f} "
             f"window {size:.0f} step {step:.0f}"]
    for name in WINDOW_LAYERS:
        added, removed = LAYERS[name]
        piece_area = {}
        for piece in pieces:
            ibox = piece.to_itype(layout.dbu)
            material = (area_in(added, piece) - area_in(removed, piece)) & db.Region(ibox)
            piece_area[(round(piece.left, 3), round(piece.bottom, 3))] = material.area() * layout.dbu ** 2
        lines.append(f"global {name} {sum(piece_area.values()):.3f}")
        for window in windows:
            material = sum(area for (left, bottom), area in piece_area.items()
                           if window.left - 1e-3 <= left < window.right - 1e-3 and window.bottom - 1e-3 <= bottom < window.top - 1e-3)
            lines.append(f"window {name} {window.left:.3f} {window.bottom:.3f} {window.right:.3f} {window.top:.3f} "
                         f"{material:.3f} {window.area():.3f}")
        print(f"{name}: {len(windows)} windows measured", flush=True)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


def read_log(path):
    """Chip area and each layer's area and density from the runner's density report."""
    text = path.read_text(errors="replace")
    if ENDING not in text:
        fail(f"{path} does not say that the density deck ended")
    total = re.findall(r": Total Area\s+=\s+([0-9.]+) um\^2", text)
    if len(total) != 1:
        fail(f"{path} gives {len(total)} chip areas, not one")
    layers = {}
    for name in REPORT_LAYERS:
        area = re.findall(rf": {name}\s+Area\s+=\s+([0-9.]+) ", text)
        density = re.findall(rf": {name}\s+Density % =\s+([0-9.]+)%", text)
        if len(area) != 1 or len(density) != 1:
            fail(f"{path} has no single area and density line of {name}")
        layers[name] = (float(area[0]), float(density[0]))
    seconds = re.findall(rf"{ENDING} ([0-9.]+) seconds", text)
    return float(total[0]), layers, float(seconds[-1])


def read_markers(path):
    """Markers by rule, each with its box and its ratio, from the runner's result database."""
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{path} can't be read: {error}")
    if root.find("categories") is None or root.find("items") is None:
        fail(f"{path} has no categories or items")
    markers = collections.defaultdict(list)
    for item in root.find("items").iter("item"):
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        box = None
        ratio = None
        for value in values:
            found = re.match(r"polygon: \(([-0-9.,;]+)\)", value)
            if found and box is None:
                points = [tuple(float(number) for number in point.split(",")) for point in found.group(1).split(";")]
                box = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))
            found = re.match(r"text: 'ratio_percent\s+:\s+([0-9.]+)'", value)
            if found:
                ratio = float(found.group(1))
        if rule in MINIMUM_RULES and (box is None or ratio is None):
            fail(f"{path}: a marker of {rule} has no window or no ratio")
        markers[rule].append((box, ratio, [value for value in values if value.startswith("text:")]))
    return markers


def read_windows(path):
    areas = {}
    windows = collections.defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        try:
            if fields[0] == "global" and len(fields) == 3:
                areas[fields[1]] = float(fields[2])
            elif fields[0] == "window" and len(fields) == 8:
                box = tuple(float(value) for value in fields[2:6])
                windows[fields[1]].append((box, 100.0 * float(fields[6]) / float(fields[7])))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line '{line}'")
    return areas, windows


def report(args):
    run = pathlib.Path(args.run_dir)
    logs = sorted(run.glob(f"*_{args.top}_density.log"))
    databases = sorted(run.glob(f"*_{args.top}_density.lyrdb"))
    if len(logs) != 1 or len(databases) != 1:
        fail(f"{run} holds {len(logs)} density logs and {len(databases)} result databases, not one of each")
    chip_area, layers, seconds = read_log(logs[0])
    markers = read_markers(databases[0])
    areas, windows = read_windows(pathlib.Path(args.windows))

    # The runner's own verdict names the rules with markers, and must name the ones we read
    console = pathlib.Path(args.console).read_text(errors="replace")
    named = re.findall(r"Violated rules are : \{(.*)\}", console)
    listed = set(re.findall(r"'([^']+)'", named[-1])) if named else set()
    if listed != {rule for rule, found in markers.items() if found}:
        fail(f"{args.console} names the rules {sorted(listed)}, the result database has markers of {sorted(markers)}")

    # The window figures are ours, so their layer totals must agree with the deck's
    for name, area in areas.items():
        deck_area = layers[name][0]
        if abs(area - deck_area) > max(1.0, 1e-4 * deck_area):
            fail(f"{name}: windows add up to {area:.2f} um2, the deck reads {deck_area:.2f} um2")
    for name in WINDOW_LAYERS:
        if not windows[name]:
            fail(f"{args.windows} has no window of {name}")

    lines = [f"{args.level}: chip area {chip_area:.0f} um2, density run {seconds:.0f} s",
             "",
             f"{'layer':<10} {'global %':>9} {'lowest window %':>16} {'highest window %':>17} {'windows':>8}"]
    for name in REPORT_LAYERS:
        area, density = layers[name]
        if windows.get(name):
            lowest = min(windows[name], key=lambda entry: entry[1])
            highest = max(windows[name], key=lambda entry: entry[1])
            lines.append(f"{name:<10} {density:>9.2f} {lowest[1]:>16.2f} {highest[1]:>17.2f} {len(windows[name]):>8}")
        else:
            lines.append(f"{name:<10} {density:>9.2f} {'-':>16} {'-':>17} {'-':>8}")

    lines += ["", "markers by rule:"]
    failing = 0
    for rule in sorted(markers):
        kind = "minimum, fill work" if rule in MINIMUM_RULES else "FAILS"
        if rule not in MINIMUM_RULES:
            failing += len(markers[rule])
        ratios = [ratio for _, ratio, _ in markers[rule] if ratio is not None]
        span = f", {min(ratios):.2f} to {max(ratios):.2f} %" if ratios else ""
        lines.append(f"  {rule}: {len(markers[rule])} ({kind}{span})")
        if rule in MINIMUM_RULES and not args.verbose:
            continue
        for box, ratio, texts in markers[rule]:
            where = "" if box is None else f"({box[0]:.2f}, {box[1]:.2f}) - ({box[2]:.2f}, {box[3]:.2f})"
            lines.append(f"    {where} {'' if ratio is None else f'{ratio:.2f} %'} {' '.join(texts[:1])}")
    if not markers:
        lines.append("  none")

    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    if failing:
        fail(f"{failing} markers of maximum-density or slit rules in {databases[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    windows = commands.add_parser("windows", help="each layer's density in every window of the deck's grid")
    windows.add_argument("gds")
    windows.add_argument("--top", required=True)
    windows.add_argument("--rules", required=True, help="the kit's DRC rule values (JSON)")
    windows.add_argument("--out", required=True)
    windows.set_defaults(run=measure_windows)

    results = commands.add_parser("report", help="the run's figures and markers; fails on a maximum-density marker")
    results.add_argument("run_dir")
    results.add_argument("--top", required=True)
    results.add_argument("--level", required=True)
    results.add_argument("--windows", required=True)
    results.add_argument("--out", required=True)
    results.add_argument("--console", required=True, help="the runner's console output")
    results.add_argument("--verbose", action="store_true", help="list every minimum-density window too")
    results.set_defaults(run=report)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
