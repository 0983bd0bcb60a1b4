#!/usr/bin/env python3
"""Compare two GDS of hcfar layer by layer; anything that differs beyond metal and via fails."""

import argparse
import collections
import pathlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from check_handoff import Failed as Unreadable, gds_structures

# Metal and via layers: their drawing, fill and slots make the mask, and pins, labels and fill
# blockages move with the wires. Their resistor, net, boundary, OPC and probe purposes are markers
# that no router writes, so those must stay as they are, like every other layer.
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
METAL_PURPOSES = ("drawing", "filler", "slit", "pin", "label", "text", "nofill")
VIA_PURPOSES = ("drawing",)
MASK_PURPOSES = ("drawing", "filler", "slit")

# Differing shapes placed flat at most, beyond which their sum is reported
FLAT_LIMIT = 2000000

# Front end: wells, active, implants, poly and contacts, and the bipolar and high-voltage layers
BASE = {"Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "nBuLay", "PWell", "pSD", "nSD", "SalBlock",
        "ThickGateOx", "Cont", "BiWind", "BasPoly", "EmWind", "EmWind3", "EmWiHV", "EmWiHV3", "DeepCo", "EmPoly",
        "ColOpen", "ColWind", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL",
        "RedBuLay", "nBuLayCut", "isoNWell"}

# Purposes of the LEF/DEF map's layer types
MAP_PURPOSES = {"NET": "drawing", "SPNET": "drawing", "VIA": "drawing", "PIN": "pin", "LEFPIN": "pin",
                "FILL": "filler", "LEFOBS": "obstruction", "ALL": "drawing"}


class Failed(Exception):
    pass


def layer_names(path):
    """{(layer, datatype): 'Name.purpose'} from the kit's .lyp or its LEF/DEF .map."""
    names = {}
    if path.suffix == ".lyp":
        for entry in ElementTree.parse(path).iter("properties"):
            name, source = entry.findtext("name"), entry.findtext("source")
            match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (source or "").strip())
            if name and match:
                names.setdefault((int(match.group(1)), int(match.group(2))), name)
    else:
        # A via's drawing stands on several lines (PIN, LEFPIN, VIA), so the drawing purpose wins
        purposes = collections.defaultdict(set)
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit() or not fields[3].isdigit():
                continue
            key = (int(fields[2]), int(fields[3]))
            if fields[0] == "NAME":
                purposes[key].add((fields[1].split("/")[0], "text"))
            else:
                purposes[key].update((fields[0], MAP_PURPOSES.get(kind, kind.lower())) for kind in fields[1].split(","))
        for key, found in purposes.items():
            name, purpose = min(found, key=lambda pair: (pair[1] != "drawing", pair))
            names[key] = f"{name}.{purpose}"
    if not names:
        raise Failed(f"{path} names no layer")
    return names


def layer_class(name):
    if name is None:
        return "unmapped"
    base, _, purpose = name.partition(".")
    if (base in METALS and purpose in METAL_PURPOSES) or (base in VIAS and purpose in VIA_PURPOSES):
        return "metal"
    return "base" if base in BASE else "fixed"


class Side:
    """One GDS: every cell's own shapes, instances and flat counts by layer."""

    def __init__(self, path, top_name):
        if not pathlib.Path(path).is_file():
            raise Failed(f"{path} is missing")
        self.path = path

        # The reader joins two structures of one name into one cell, so the stream is read for names first
        try:
            structures = collections.Counter(gds_structures(path))
        except Unreadable as error:
            raise Failed(str(error))
        repeated = [name for name, count in structures.items() if count > 1]
        if repeated:
            raise Failed(f"{path} holds cells more than once, such as {repeated[:3]}")

        self.layout = db.Layout()
        self.layout.read(str(path))
        tops = [cell.name for cell in self.layout.top_cells()]
        if tops != [top_name]:
            raise Failed(f"{path} has the top cells {tops}, not {top_name} alone")
        self.top = top_name
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            key = (info.layer, info.datatype)
            if key in self.layers:
                raise Failed(f"{path} holds layer {key[0]}/{key[1]} twice")
            self.layers[key] = index

        self.order = [self.layout.cell(index).name for index in self.layout.each_cell_top_down()]
        self.cells = {name: self.layout.cell(name) for name in self.order}

        # Instances by their exact placement in database units, shown in microns
        self.instances = {}
        self.placed = {}
        self.shown = {}
        for name, cell in self.cells.items():
            placed = collections.Counter()
            for instance in cell.each_inst():
                child = self.layout.cell(instance.cell_index).name
                array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else None
                placement = (child, str(instance.cplx_trans), array)
                placed[placement] += 1
                if placement not in self.placed:
                    transform = instance.cplx_trans
                    self.placed[placement] = [db.ICplxTrans(instance.a * i + instance.b * j) * transform
                                              for i in range(instance.na) for j in range(instance.nb)] if array else [transform]
                    self.shown[placement] = str(instance.dcplx_trans) + (
                        f" array {instance.na}x{instance.nb} step {instance.da} {instance.db}" if array else "")
            self.instances[name] = placed

        # Flat counts by layer of each cell's own tree, children first
        self.flat = {}
        for name in reversed(self.order):
            cell = self.cells[name]
            counts = collections.Counter({key: cell.shapes(index).size() for key, index in self.layers.items()})
            for (child, _, array), count in self.instances[name].items():
                repeat = count * (array[2] * array[3] if array else 1)
                for key, value in self.flat[child].items():
                    counts[key] += repeat * value
            self.flat[name] = +counts

    def own(self, name, key):
        """A cell's own shapes on one layer, as a multiset of polygons and texts."""
        index = self.layers.get(key)
        shapes = collections.Counter()
        if index is None or name not in self.cells:
            return shapes
        for shape in self.cells[name].shapes(index).each():
            shapes[shape_key(shape.text if shape.is_text() else shape.polygon, self.path, name)] += 1
        return shapes

    def flat_shapes(self, name, key, transform):
        """Every shape of a cell's tree on one layer, placed by transform."""
        index = self.layers.get(key)
        if index is None:
            return
        cursor = self.cells[name].begin_shapes_rec(index)
        while not cursor.at_end():
            shape = cursor.shape()
            item = shape.text if shape.is_text() else shape.polygon
            yield shape_key(item, self.path, name, transform * cursor.trans())
            cursor.next()


def shape_key(item, path, name, transform=None):
    # A box, a path and a polygon of the same outline are one shape, as on the mask
    if transform is not None and item is not None:
        item = item.transformed(transform)
    if isinstance(item, db.Text):
        return ("text", item.string, item.trans, item.size)
    if isinstance(item, db.Polygon):
        return item
    raise Failed(f"{path}: cell {name} holds a shape that is neither polygon, box, path nor text")


def place(item, transform):
    if isinstance(item, tuple):
        text = db.Text(item[1], item[2]).transformed(transform)
        return ("text", text.string, text.trans, item[3])
    return item.transformed(transform)


def compare(old, new):
    """Flat shapes in one side and not the other, by layer, found cell by cell.

    Every cell reached along the same instances in both files is compared for its own shapes,
    and an instance in one file alone brings the whole tree of its cell on that side. Only these
    differing parts are then placed in the top cell and compared flat, so a shape of a moved cell
    that lands on an identical shape counts as it would in a flat comparison.
    """
    keys = set(old.flat[old.top]) | set(new.flat[new.top])
    weights = collections.Counter({old.top: 1})
    parents = collections.defaultdict(list)
    upper = collections.Counter()
    parts, placements = [], []
    for name in old.order:
        weight = weights[name]
        if not weight or name not in new.cells:
            continue

        # Own shapes
        for key in keys:
            if not old.flat[name].get(key) and not new.flat[name].get(key):
                continue
            before, after = old.own(name, key), new.own(name, key)
            if before != after:
                upper[key] += weight * (sum((before - after).values()) + sum((after - before).values()))
                parts.append(("own", name, key, before - after, after - before))

        # Instances
        for instance in set(old.instances[name]) | set(new.instances[name]):
            child, _, array = instance
            count_old, count_new = old.instances[name][instance], new.instances[name][instance]
            repeat = array[2] * array[3] if array else 1
            common = min(count_old, count_new)
            if common:
                weights[child] += weight * common * repeat
                parents[child].append((name, instance, common))
            for side, extra in ((old, count_old - common), (new, count_new - common)):
                if not extra:
                    continue
                for key, value in side.flat[child].items():
                    upper[key] += weight * extra * repeat * value
                parts.append(("instance", name, side, instance, extra))
                placements.append((name, child, side.shown[instance], side is old, extra, set(side.flat[child])))

    # Large differences are left at their sum, which can only be higher
    if sum(upper.values()) > FLAT_LIMIT:
        return keys, upper, placements, False

    paths = {old.top: [db.ICplxTrans()]}

    def transforms(name):
        if name not in paths:
            paths[name] = [parent_transform * element for parent, instance, common in parents[name]
                           for parent_transform in transforms(parent) for element in old.placed[instance]
                           for _ in range(common)]
        return paths[name]

    found = {side: collections.defaultdict(collections.Counter) for side in ("old", "new")}
    for part in parts:
        if part[0] == "own":
            _, name, key, gone, added = part
            for transform in transforms(name):
                for side, shapes in (("old", gone), ("new", added)):
                    for item, count in shapes.items():
                        found[side][key][place(item, transform)] += count
        else:
            _, name, side, instance, extra = part
            label = "old" if side is old else "new"
            for transform in transforms(name):
                for element in side.placed[instance]:
                    for key in side.flat[instance[0]]:
                        for item in side.flat_shapes(instance[0], key, transform * element):
                            found[label][key][item] += extra
    differ = collections.Counter()
    for key in keys:
        before, after = found["old"][key], found["new"][key]
        differ[key] = sum((before - after).values()) + sum((after - before).values())
    return keys, differ, placements, True


def flat_compare(old, new, keys):
    """The same count from the flattened files, shape by shape (about 20 minutes for hcfar)."""
    differ = collections.Counter()
    for key in keys:
        remaining = collections.Counter(old.flat_shapes(old.top, key, db.ICplxTrans()))
        added = 0
        for item in new.flat_shapes(new.top, key, db.ICplxTrans()):
            if remaining[item] > 0:
                remaining[item] -= 1
            else:
                added += 1
        differ[key] = sum(count for count in remaining.values() if count > 0) + added
    return differ


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the released GDS")
    parser.add_argument("--new", required=True, help="the GDS to order masks for")
    parser.add_argument("--top", default="hcfar")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp) or LEF/DEF map (.map)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flat", action="store_true", help="count differences on the flattened files as well")
    args = parser.parse_args()

    start = time.monotonic()
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = []
    try:
        names = layer_names(pathlib.Path(args.layers))
        old, new = Side(args.old, args.top), Side(args.new, args.top)
        keys, differ, placements, exact = compare(old, new)
        flat = flat_compare(old, new, keys) if args.flat else None
    except (Failed, OSError, RuntimeError, ElementTree.ParseError) as error:
        out.write_text(f"compare_masks: FAIL {error}\n")
        print(f"compare_masks: FAIL {error}")
        return 1

    # Layer table
    lines.append(f"old: {args.old}")
    lines.append(f"new: {args.new}")
    lines.append(f"top cell {args.top}, layers named by {args.layers}")
    if not exact:
        lines.append(f"over {FLAT_LIMIT:,} shapes differ, so each count is the sum of the differing parts without cancellation")
    lines.append("")
    header = f"{'layer':<22} {'GDS':>7}  {'class':<8} {'shapes old':>12} {'shapes new':>12} {'differ':>10}"
    if flat is not None:
        header += f" {'flat':>10}"
    lines.append(header + "  result")
    failing = collections.defaultdict(list)
    changed = []
    for key in sorted(keys):
        name = names.get(key)
        kind = layer_class(name)
        label = name or "(not in the map)"
        row = (f"{label:<22} {key[0]:>3}/{key[1]:<3}  {kind:<8} {old.flat[old.top].get(key, 0):>12,} "
               f"{new.flat[new.top].get(key, 0):>12,} {differ[key]:>10,}")
        if flat is not None:
            row += f" {flat[key]:>10,}"
        result = "same"
        if kind == "unmapped":
            result = "FAIL, not in the map"
            failing[kind].append(f"{key[0]}/{key[1]}")
        elif differ[key]:
            if kind == "metal":
                result = "differs"
                changed.append((name, differ[key]))
            else:
                result = "FAIL, differs"
                failing[kind].append(name)
        if flat is not None and flat[key] != differ[key]:
            result += ", flat count disagrees"
            failing["flat"].append(label)
        lines.append(f"{row}  {result}")

    # Placements: an instance whose cell draws only metal and via is routing, anything else is a cell
    moved = [entry for entry in placements if any(layer_class(names.get(key)) != "metal" for key in entry[5])]
    if placements:
        lines.append("")
        lines.append(f"{len(placements)} instances differ, {len(moved)} of them of cells beyond metal and via:")
        for parent, child, place, in_old, count, _ in sorted(moved, key=lambda entry: entry[:3])[:40]:
            where = "old" if in_old else "new"
            lines.append(f"  {parent}: {child} at {place} only in {where}"
                         + (f" ({count} times)" if count > 1 else ""))
        if len(moved) > 40:
            lines.append(f"  and {len(moved) - 40} more")

    # Verdict
    masks = sorted({name.split(".")[0] for name, _ in changed if name.split(".")[1] in MASK_PURPOSES},
                   key=lambda base: (METALS + VIAS).index(base))
    lines.append("")
    seconds = time.monotonic() - start
    problems = []
    if failing["base"]:
        problems.append(f"base layers differ: {', '.join(failing['base'])}")
    if failing["fixed"]:
        problems.append(f"other layers differ: {', '.join(failing['fixed'])}")
    if failing["unmapped"]:
        problems.append(f"layers not in the map: {', '.join(failing['unmapped'])}")
    if moved:
        parents = sorted({entry[0] for entry in moved})
        problems.append(f"placement differs: {len(moved)} instances in {', '.join(parents)}")
    if failing["flat"]:
        problems.append(f"the flat count disagrees on {', '.join(failing['flat'])}")
    if problems:
        verdict = f"compare_masks: FAIL {'. '.join(problems)}"
    elif changed:
        listed = ", ".join(f"{name} {count}" for name, count in changed)
        layers = "1 layer differs" if len(changed) == 1 else f"{len(changed)} layers differ"
        verdict = f"compare_masks: PASS, metal and via only, {layers} ({listed}), masks {', '.join(masks) or 'none'}"
    else:
        verdict = "compare_masks: PASS, no layer differs, no mask to order"
    lines.append(f"{len(keys)} layers compared in {seconds:.0f} s" + (", flat count included" if flat is not None else ""))
    lines.append(verdict)

    out.write_text("\n".join(lines) + "\n")
    print(verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
