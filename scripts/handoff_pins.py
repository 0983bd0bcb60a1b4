#!/usr/bin/env python3
"""Pin order of hcfar for chip integration, from the interface document's pin order and the pin layers
of the top's floorplan settings."""

import argparse
import importlib.util
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
NUMBERS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8}


def fail(message):
    sys.exit(f"handoff_pins: {message}")


def load_pin_plan():
    spec = importlib.util.spec_from_file_location("pins", ROOT / "scripts" / "pins.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def layers(settings):
    text = pathlib.Path(settings).read_text()
    found = dict(re.findall(r"^set (pin_layer|west_layer) (\S+)", text, re.M))
    if set(found) != {"pin_layer", "west_layer"}:
        fail(f"{settings} sets no pin_layer or west_layer")
    return {"south": found["pin_layer"], "west": found["west_layer"]}


def taps(body):
    """[(side, count, net, layer)] from the sentence on the supply taps."""
    match = re.search(r"The supply taps on (\w+) are (.*?\))\.", " ".join(body.split()))
    if not match:
        fail("the pin order section has no sentence on the supply taps")
    layer = match.group(1)
    rows = []
    for net, sides in re.findall(r"(\w+) \(([^)]*)\)", match.group(2)):
        for count, side in re.findall(r"(\w+) (east|west|south|north)", sides):
            if count not in NUMBERS:
                fail(f"can't read the tap count '{count}' of {net}")
            rows.append((side, NUMBERS[count], net, layer))
    if not rows:
        fail("the sentence on the supply taps names no tap")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interface", type=pathlib.Path, default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--settings", type=pathlib.Path, default=ROOT / "flow" / "hcfar" / "setup.tcl")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    plan = load_pin_plan()
    body = plan.section(args.interface.read_text(), "Pin order")
    edges = {"south": plan.south_groups(body), "west": plan.west_groups(body)}
    layer = layers(args.settings)

    lines = ["# Pin order of hcfar from the interface document, section Pin order (scripts/handoff_pins.py)",
             "# Signal pins run west to east on the south edge and south to north on the west edge.",
             "# kind side order name layer"]
    for side, groups in edges.items():
        names = [pin for _, pins in groups for pin in pins]
        if len(set(names)) != len(names):
            fail(f"a pin stands twice on the {side} edge")
        lines.extend(f"pin {side} {order} {name} {layer[side]}" for order, name in enumerate(names, start=1))
    lines.append("# kind side count net layer")
    lines.extend(f"tap {side} {count} {net} {tap_layer}" for side, count, net, tap_layer in taps(body))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    counts = {side: sum(1 for line in lines if line.startswith(f"pin {side} ")) for side in edges}
    print(f"handoff_pins: {args.out}, " + ", ".join(f"{count} pins {side}" for side, count in counts.items()))


if __name__ == "__main__":
    main()
