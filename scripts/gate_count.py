#!/usr/bin/env python3
"""Flops behind each clock gate of a netlist, and the share behind any gate.

The clock is followed from each gate's GCLK through the tree's buffers and inverters to the
flops' clock pins, so the count works on the synthesized netlist and on the final one alike.
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]$.]+)?\s*\)")
GATE = "sg13g2_slgcp"
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
TREE = re.compile(r"^sg13g2_(buf|inv)_\d+$")
OUTPUTS = {"X", "Y", "GCLK", "Q", "Q_N"}


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no module {top}")
    body = match.group(1)
    cells = {}
    loads = defaultdict(list)
    for instance in INSTANCE.finditer(body):
        cell, name, pins = instance.group(1), instance.group(2).strip(), instance.group(3)
        connections = {}
        for pin in PIN.finditer(pins):
            if pin.group(2):
                connections[pin.group(1)] = pin.group(2).strip()
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    if not cells:
        sys.exit(f"{path}: no cell instance read in {top}")
    return cells, loads


def flops_below(net, cells, loads):
    found = []
    queue = [net]
    while queue:
        for name, pin in loads.get(queue.pop(), []):
            cell, connections = cells[name]
            if TREE.match(cell):
                queue.append(connections.get("X", connections.get("Y")))
            elif FLOP.match(cell) and pin == "CLK":
                found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--least", type=float, default=0.0, help="fail under this share behind gates")
    parser.add_argument("--free", action="store_true", help="list the free flops' register groups")
    args = parser.parse_args()
    cells, loads = read_netlist(args.netlist, args.top)
    flops = {name for name, (cell, _) in cells.items() if FLOP.match(cell)}
    gates = sorted(name for name, (cell, _) in cells.items() if cell.startswith(GATE))
    behind = {}
    for gate in gates:
        output = cells[gate][1].get("GCLK")
        if output is None:
            sys.exit(f"{gate}: no GCLK net")
        behind[gate] = flops_below(output, cells, loads)
    gated = set().union(*behind.values()) if behind else set()
    print(f"{'gate':<48} {'flops':>6}")
    for gate in gates:
        print(f"{gate.lstrip(chr(92)):<48} {len(behind[gate]):6d}")
    share = len(gated) / len(flops) if flops else 0.0
    print(f"{len(gates)} gates, {len(gated)} of {len(flops)} flops behind a gate ({100 * share:.1f}%), "
          f"{len(flops) - len(gated)} free")
    if args.free:
        groups = defaultdict(int)
        for name in flops - gated:
            groups[re.sub(r"(\[\d+\])+|\$.*$", "", name.lstrip(chr(92)))] += 1
        for group, count in sorted(groups.items(), key=lambda item: -item[1]):
            print(f"  free {count:6d} {group}")
    if share < args.least:
        sys.exit(f"gate count: {100 * share:.1f}% of the flops behind a gate, under {100 * args.least:.0f}%")


if __name__ == "__main__":
    main()
