#!/usr/bin/env python3
"""Read a reset buffer tree in a placed or routed DEF against the places of its flops."""

import argparse
import pathlib
import random
import re
import statistics
import sys

import numpy as np

REPEATERS = {"buf": ("A", "X"), "dlygate": ("A", "X"), "inv": ("A", "Y")}


def repeater_pins(master):
    for kind, pins in REPEATERS.items():
        if master.startswith(f"sg13g2_{kind}"):
            return pins
    return None


def read_lef(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, keep_routes):
    """Components with their centres, and every net's pins; routed length by layer for the
    nets whose name matches keep_routes."""
    components = {}
    nets = {}
    routes = {}
    units = 1000.0
    section = None
    net = None
    body = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(v) / units for v in re.findall(r"-?\d+", line)]
                die = (values[2] - values[0], values[3] - values[1])
            elif line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                words = line.split()
                place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", line)
                if place:
                    components[words[1]] = [words[2], float(place.group(1)) / units,
                                            float(place.group(2)) / units, place.group(3)]
            elif section == "NETS":
                if line.lstrip().startswith("- ") and net is None:
                    net = line.split()[1]
                    body = [line]
                else:
                    body.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(body)
                    head = text.split("+")[0]
                    nets[net] = re.findall(r"\( (\S+) (\S+) \)", head)
                    if re.match(keep_routes, net):
                        routes[net] = routed_length(text, units)
                    net = None
    return components, nets, routes, die


def routed_length(text, units):
    """Wire length in um per layer from the ROUTED and NEW statements (vias and patches left out)."""
    lengths = {}
    for layer, points in re.findall(r"(?:ROUTED|NEW) (\w+)((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)", text):
        previous = None
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
            if previous is not None:
                x = previous[0] if x == "*" else float(x)
                y = previous[1] if y == "*" else float(y)
                length = (abs(x - previous[0]) + abs(y - previous[1])) / units
                lengths[layer] = lengths.get(layer, 0.0) + length
            else:
                x, y = float(x), float(y)
            previous = (x, y)
    return lengths


def centres(components, sizes):
    result = {}
    for name, (master, x, y, orient) in components.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        result[name] = (x + width / 2, y + height / 2)
    return result


def netlist_order(path):
    """Instance names in the order that the synthesized netlist declares them."""
    order = {}
    for match in re.finditer(r"^\s+sg13g2_\w+\s+(\\\S+|\S+)\s*\(", pathlib.Path(path).read_text(), re.M):
        name = match.group(1).lstrip("\\")
        order.setdefault(name, len(order))
    return order


def def_name(name):
    return name.replace("\\", "")


def walk_tree(driver_pin, components, nets):
    """Levels of the tree from the driver's net down: each level is a list of
    (net, driver instance, sink instances); the leaves are the non-repeater loads."""
    inst, pin = driver_pin.rsplit("/", 1)
    pin_net = {}
    for net, pins in nets.items():
        for cell, name in pins:
            pin_net[(cell, name)] = net
    if (inst, pin) not in pin_net:
        sys.exit(f"no net on {driver_pin}")
    root = pin_net[(inst, pin)]
    levels = []
    frontier = [(root, inst)]
    while frontier:
        level = []
        next_frontier = []
        for net, driver in frontier:
            sinks = [(cell, name) for cell, name in nets[net] if cell != driver and cell != "PIN"]
            level.append((net, driver, sinks))
            for cell, name in sinks:
                pins = repeater_pins(components[cell][0])
                if pins and name == pins[0]:
                    next_frontier.append((pin_net[(cell, pins[1])], cell))
        levels.append(level)
        frontier = next_frontier
    return levels, pin_net


def box(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs), max(ys) - min(ys)


def box_figures(groups, place):
    """Width, height and half perimeter of each group's sinks."""
    figures = []
    for group in groups:
        width, height = box([place[name] for name in group])
        figures.append((width, height, width + height))
    return figures


def summary(figures):
    spans = sorted(f[2] for f in figures)
    widest = max(figures, key=lambda f: f[2])
    return {"median": statistics.median(spans), "p90": spans[int(0.9 * (len(spans) - 1))],
            "widest": widest, "total": sum(spans)}


def place_groups(names, place, size):
    """The flow's grouping: halve along the wider side of the box by count until a group fits."""
    if len(names) <= size:
        return [names]
    width, height = box([place[n] for n in names])
    axis = 0 if width >= height else 1
    ordered = sorted(names, key=lambda n: place[n][axis])
    count = (len(names) + size - 1) // size
    split = count // 2 * size
    return place_groups(ordered[:split], place, size) + place_groups(ordered[split:], place, size)


def bounded_groups(names, place, size, bound):
    """The flow's halving, which also halves a group whose box exceeds bound (half perimeter)."""
    width, height = box([place[n] for n in names])
    if len(names) <= size and (width + height <= bound or len(names) == 1):
        return [names]
    axis = 0 if width >= height else 1
    ordered = sorted(names, key=lambda n: place[n][axis])
    count = (len(names) + size - 1) // size
    split = count // 2 * size if count > 1 else len(names) // 2
    return bounded_groups(ordered[:split], place, size, bound) + bounded_groups(ordered[split:], place, size, bound)


def build_levels(leaves, place, driver, leaf_fanout, upper_fanout, bound):
    """A tree built as the flow builds it, from the leaves up, with a buffer at each group's mean
    place and the last one beside the driver. Only the flops' groups are bounded, because upper
    groups must merge. Returns each level's groups of sink places."""
    points = {name: place[name] for name in leaves}
    levels = []
    fanout = leaf_fanout
    while True:
        groups = bounded_groups(list(points), points, fanout, bound if not levels else float("inf"))
        levels.append([[points[n] for n in group] for group in groups])
        if len(groups) == 1:
            break
        points = {f"{len(levels)}_{index}": tuple(np.mean([points[n] for n in group], axis=0))
                  for index, group in enumerate(groups)}
        fanout = upper_fanout
    levels.append([[place[driver]]])
    return levels


def capacity_kmeans(names, place, count, size, seeds):
    """Groups of at most size points by k-means, each point taken by the nearest centre with room
    left (nearest pairs first). The run with the least total half perimeter is kept."""
    points = np.array([place[n] for n in names])
    best = None
    for seed in range(seeds):
        generator = np.random.default_rng(seed)
        centre = points[generator.choice(len(points), 1)]
        while len(centre) < count:
            distance = np.min(((points[:, None, :] - centre[None, :, :]) ** 2).sum(axis=2), axis=1)
            centre = np.vstack([centre, points[generator.choice(len(points), p=distance / distance.sum())]])
        for _ in range(40):
            distance = np.abs(points[:, None, :] - centre[None, :, :]).sum(axis=2)
            label = np.full(len(points), -1)
            room = np.full(count, size)
            left = len(points)
            for flat in np.argsort(distance, axis=None):
                if left == 0:
                    break
                point, group = divmod(int(flat), count)
                if label[point] < 0 and room[group] > 0:
                    label[point] = group
                    room[group] -= 1
                    left -= 1
            moved = np.array([np.median(points[label == g], axis=0) if np.any(label == g) else centre[g]
                              for g in range(count)])
            if np.allclose(moved, centre):
                break
            centre = moved
        groups = [[names[i] for i in np.flatnonzero(label == g)] for g in range(count)]
        groups = [g for g in groups if g]
        total = sum(f[2] for f in box_figures(groups, place))
        if best is None or total < best[0]:
            best = (total, groups)
    return best[1]


def trace_chains(ports, components, nets, pin_net):
    """Position of every flop along its scan chain, traced from each scan input through repeaters."""
    position = {}
    for port in ports:
        net = port
        index = 0
        seen = set()
        while net in nets and net not in seen:
            seen.add(net)
            following = None
            queue = [net]
            while queue:
                current = queue.pop()
                for cell, name in nets[current]:
                    if cell == "PIN":
                        continue
                    pins = repeater_pins(components[cell][0])
                    if pins and name == pins[0]:
                        queue.append(pin_net[(cell, pins[1])])
                    elif name == "SCD":
                        following = cell
            if following is None:
                break
            position[following] = (port, index)
            index += 1
            net = pin_net.get((following, "Q"))
    return position


def order_spread(groups, rank):
    """Per group, the distance in rank between its first and last member (7 for eight in a row)."""
    return [max(rank[n] for n in group) - min(rank[n] for n in group) for group in groups
            if all(n in rank for n in group)]


def print_table(title, rows, header):
    print(title)
    print("  " + "".join(f"{h:>{w}}" for h, w in header))
    for row in rows:
        print("  " + "".join(f"{v:>{w}}" for v, (_, w) in zip(row, header)))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the declaration order")
    parser.add_argument("--driver", default="u_ctrl.u_rst_mux.u_mux/X")
    parser.add_argument("--tree-prefix", default="reset_tree_")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--worst", type=int, default=6, help="nets listed one by one")
    parser.add_argument("--nets", nargs="*", default=[], help="further nets listed one by one")
    parser.add_argument("--bound", type=float, default=400.0, help="half perimeter in um that a bounded group keeps under")
    args = parser.parse_args()

    sizes = read_lef(args.lef)
    components, nets, routes, die = read_def(args.def_file, re.escape(args.tree_prefix))
    place = centres(components, sizes)
    levels, pin_net = walk_tree(args.driver, components, nets)
    if len(levels) < 2:
        sys.exit(f"no tree below {args.driver}")

    # Tree as built
    print(f"die {die[0]:.0f} x {die[1]:.0f} um, tree below {args.driver}, {len(levels)} nets deep")
    depth = len(levels)
    rows = []
    built = {}
    for index, level in enumerate(levels):
        name = depth - index
        groups = [[cell for cell, _ in sinks] for _, _, sinks in level]
        figures = box_figures(groups, place)
        fanouts = [len(g) for g in groups]
        wire = [sum(routes.get(net, {}).values()) for net, _, _ in level]
        result = summary(figures)
        built[name] = (level, groups, figures)
        rows.append((name, len(level), sum(fanouts), f"{min(fanouts)}-{max(fanouts)}",
                     f"{result['median']:.0f}", f"{result['p90']:.0f}",
                     f"{result['widest'][0]:.0f} x {result['widest'][1]:.0f}",
                     f"{max(wire):.0f}" if any(wire) else "-"))
    print_table("Tree as built (level 1 drives the flops; box of the sinks, um; half perimeter)", rows,
                [("level", 6), ("nets", 6), ("sinks", 7), ("fanout", 8), ("median", 8), ("p90", 7),
                 ("widest box", 14), ("most wire", 11)])

    # Widest nets one by one
    ranked = []
    for name, (level, groups, figures) in built.items():
        for (net, driver, _), group, figure in zip(level, groups, figures):
            driver_box = box([place[n] for n in group] + [place[driver]])
            ranked.append((figure[2], name, net, len(group), figure, driver_box, routes.get(net, {})))
    ranked.sort(reverse=True)
    listed = ranked[:args.worst] + [entry for entry in ranked[args.worst:] if entry[2] in args.nets]
    rows = []
    for span, name, net, fanout, figure, driver_box, route in listed:
        upper = sum(v for k, v in route.items() if k in ("Metal4", "Metal5", "TopMetal1"))
        rows.append((net, name, fanout, f"{figure[0]:.0f} x {figure[1]:.0f}",
                     f"{driver_box[0]:.0f} x {driver_box[1]:.0f}", f"{sum(route.values()):.0f}", f"{upper:.0f}"))
    print_table("Widest nets of the tree (um)", rows,
                [("net", 24), ("level", 6), ("sinks", 6), ("sinks' box", 14), ("with driver", 14),
                 ("wire", 7), ("M4-M5", 7)])

    # Leaves against netlist and chain order
    leaves = [cell for _, _, sinks in levels[-1] for cell, _ in sinks]
    groups = built[1][1]
    order = netlist_order(args.netlist)
    rank = {name: order[def_name(name)] for name in leaves if def_name(name) in order}
    ports = sorted((p for p in nets if re.fullmatch(rf"{args.scan_in}\[\d+\]", p)),
                   key=lambda p: int(re.search(r"\d+", p).group()))
    chain = trace_chains(ports, components, nets, pin_net)
    chain_rank = {name: ports.index(chain[name][0]) * 100000 + chain[name][1] for name in leaves if name in chain}
    print(f"flops: {len(leaves)}, {len(rank)} found in the netlist, {len(chain_rank)} on the traced chains")
    print()

    random_groups = list(leaves)
    random.Random(1).shuffle(random_groups)
    size = args.fanout
    netlist_sorted = sorted(rank, key=rank.get)
    chain_sorted = sorted(chain_rank, key=chain_rank.get)
    alternatives = {
        "as built": groups,
        "flow's halving, final places": place_groups(leaves, place, size),
        "k-means, at most 8": capacity_kmeans(leaves, place, len(groups), size, args.seeds),
        "netlist order, 8 in a row": [netlist_sorted[i:i + size] for i in range(0, len(netlist_sorted), size)],
        "chain order, 8 in a row": [chain_sorted[i:i + size] for i in range(0, len(chain_sorted), size)],
        "random, 8 a group": [random_groups[i:i + size] for i in range(0, len(random_groups), size)],
    }
    rows = []
    for label, candidate in alternatives.items():
        result = summary(box_figures(candidate, place))
        netlist_spread = order_spread(candidate, rank)
        chain_spread = order_spread(candidate, chain_rank)
        in_row = sum(1 for s in netlist_spread if s < size) / max(len(netlist_spread), 1)
        chains = statistics.median(len({chain[n][0] for n in g if n in chain}) for g in candidate)
        rows.append((label, len(candidate), f"{result['median']:.0f}", f"{result['p90']:.0f}",
                     f"{result['widest'][2]:.0f}", f"{result['total'] / 1000:.1f}",
                     f"{statistics.median(netlist_spread):.0f}", f"{100 * in_row:.0f}%",
                     f"{statistics.median(chain_spread):.0f}", f"{chains:.0f}"))
    print_table("Level 1 grouped in other ways (half perimeter of the sinks' box in um, total in mm; "
                "spread is the rank distance between a group's first and last flop)", rows,
                [("grouping", 30), ("groups", 7), ("median", 8), ("p90", 6), ("widest", 8), ("total", 7),
                 ("netlist spread", 16), ("8 in a row", 11), ("chain spread", 14), ("chains", 8)])

    # Upper levels regrouped by place
    rows = []
    for name in sorted(built):
        if name == 1 or name == depth:
            continue
        level, groups, _ = built[name]
        sinks = [cell for group in groups for cell in group]
        for label, candidate in (("as built", groups),
                                 ("k-means, at most 8", capacity_kmeans(sinks, place, len(groups), size,
                                                                        args.seeds))):
            result = summary(box_figures(candidate, place))
            widest = result["widest"]
            rows.append((name, label, len(candidate), f"{result['median']:.0f}",
                         f"{widest[0]:.0f} x {widest[1]:.0f}", f"{result['total'] / 1000:.1f}"))
    print_table("Upper levels, the same buffers regrouped (um, total in mm)", rows,
                [("level", 6), ("grouping", 22), ("groups", 8), ("median", 8), ("widest box", 14), ("total", 7)])

    # Trees built again from the flops' places
    driver = args.driver.rsplit("/", 1)[0]
    variants = [("as built", None),
                ("fanout 8", (size, size, float("inf"))),
                (f"fanout 8, box under {args.bound:.0f}", (size, size, args.bound)),
                (f"fanout 8 then 4, box under {args.bound:.0f}", (size, 4, args.bound))]
    rows = []
    for label, setting in variants:
        if setting is None:
            tree = [[[place[c] for c in group] for group in built[name][1]] for name in sorted(built)]
        else:
            tree = build_levels(leaves, place, driver, *setting)
        spans = [[sum(box(group)) for group in level] for level in tree]
        widest = " ".join(f"{max(level):.0f}" for level in spans[:-1])
        over = sum(1 for level in spans for span in level if span > 1000)
        buffers = sum(len(level) for level in tree[:-1])
        rows.append((label, len(tree), buffers, over, f"{sum(map(sum, spans)) / 1000:.1f}", widest))
    print_table("Trees built from the same flops' places (widest half perimeter of each level's sinks, "
                "level 1 first, um; total in mm)", rows,
                [("tree", 32), ("nets deep", 10), ("buffers", 9), ("over 1000", 11), ("total", 7),
                 ("widest by level", 34)])


if __name__ == "__main__":
    main()
