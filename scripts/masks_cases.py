#!/usr/bin/env python3
"""Copies of a GDS with one cell moved by a site, one Metal2 shape added and one filler cell changed, for compare_masks.py."""

import argparse
import pathlib
import re

import klayout.db as db

SITE = 0.48
FILLERS = re.compile(r"sg13g2_(fill|decap)_\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="hcfar")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False

    # One standard cell moved east by one site: the one placed lowest, then furthest west
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    cells = [instance for instance in top.each_inst()
             if layout.cell(instance.cell_index).name.startswith("sg13g2_")
             and not FILLERS.match(layout.cell(instance.cell_index).name)]
    chosen = min(cells, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
    before = chosen.dcplx_trans
    chosen.dcplx_trans = db.DCplxTrans(db.DVector(SITE, 0)) * before
    layout.write(str(out / "moved.gds"), save)
    print(f"masks_cases: moved.gds has {layout.cell(chosen.cell_index).name} moved from {before} to {chosen.dcplx_trans}")

    # One Metal2 rectangle added to the top cell, 0.2 um square, away from the pins
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    box = db.DBox(100.0, 100.0, 100.2, 100.2)
    top.shapes(layout.layer(10, 0)).insert(box)
    layout.write(str(out / "metal2.gds"), save)
    print(f"masks_cases: metal2.gds has a Metal2 box added at {box}")

    # One Metal1 rectangle inside the filler cell's own layout, so it repeats at every placement
    layout = db.Layout()
    layout.read(args.gds)
    filler = layout.cell("sg13g2_fill_2")
    box = db.DBox(0.3, 1.5, 0.5, 1.7)
    filler.shapes(layout.layer(8, 0)).insert(box)
    layout.write(str(out / "filler.gds"), save)
    print(f"masks_cases: filler.gds has a Metal1 box added to sg13g2_fill_2 at {box}")


if __name__ == "__main__":
    main()
