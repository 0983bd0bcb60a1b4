#!/usr/bin/env python3
"""MANIFEST of the hand-off folder: each file's size, SHA-256, the stage that made it and what it is."""

import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

MODES = {
    "func": "functional, clamps open",
    "detoff": "functional with DET off, clamps closed",
    "shift": "scan shift at 25 MHz, scan_en and test_mode high",
}


def revision(path):
    """The revision that a Liberty file's header states."""
    path = pathlib.Path(path)
    if not path.is_file():
        sys.exit(f"handoff_manifest: no Liberty file {path}")
    with path.open(errors="replace") as stream:
        head = stream.read(4000)
    match = re.search(r'^\s*revision\s*:\s*"?(?:\$Revision:\s*)?([\w.]+)', head, re.M)
    if not match:
        sys.exit(f"handoff_manifest: {path} states no revision in its header")
    return match.group(1)


def revisions(entries):
    """{corner: [(library, revision, path)]} from CORNER=PATH arguments."""
    found = {}
    for entry in entries:
        corner, _, path = entry.partition("=")
        library = pathlib.Path(path).name.removesuffix(".lib")
        found.setdefault(corner, []).append((library, revision(path), path))
    return found


def describe(name, path, liberty):
    """(stage, what it is) of a hand-off file; None for a file that should not be there."""
    fixed = {
        "hcfar.gds": ("gds of hcfar", "layout of hcfar with the partition's own layout of hcfar_det inside, "
                      "streamed from the final DEF with the kit's cell and SRAM layouts"),
        "hcfar.v": ("eco of hcfar", "final netlist of hcfar after the ECO, u_det an instance of hcfar_det"),
        "hcfar_det.v": ("eco of hcfar_det", "final netlist of hcfar_det after the ECO"),
        "hcfar_flat.v": ("eco of both levels", "flat netlist: hcfar with hcfar_det's final netlist inside, "
                         "one module of kit cells and SRAMs"),
        "hcfar.upf": ("source", "power intent: VDD_AO for the strip, VDD_DET for u_det, the clamp gates as isolation"),
        "hcfar_pins.txt": ("source", "pin order from the interface document with the pin layers of the floorplan, "
                           "checked against the placed pins"),
        "hcfar_spares.txt": ("eco of both levels", "spare cells of both levels for metal-only fixes: instance, cell, "
                             "place, orientation and use (those that a metal-only release took with the change each "
                             "serves), generated from the final DEFs and the patch list by scripts/handoff_spares.py"),
        "hcfar_masks.txt": ("gds of hcfar", "masks of the metal-only release: hcfar.gds compared with the former "
                            "release's merged GDS layer by layer, with the layers that differ and by how many shapes, "
                            "written by scripts/compare_masks.py"),
        "hcfar.lef": ("eco of hcfar", "abstract: signal pins, VDD_AO, VDD_DET and VSS taps on TopMetal1, "
                      "obstructions on Metal1 to TopMetal1 with the pins left clear, TopMetal2 free"),
    }
    if name == "hcfar_port_supplies.txt":
        rows = [line.split() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
        supplies = sorted({f"{row[2]} and {row[3]}" for row in rows if row[2] != "-"})
        unread = sum(1 for row in rows if row[2] == "-")
        return ("eco of hcfar", f"supplies of the cells on each port's net: {len(rows) - unread} ports on "
                f"{', '.join(supplies)}, {unread} unread inputs, which the timing models relate to VDD_AO")
    if name in fixed:
        return fixed[name]
    match = re.fullmatch(r"hcfar_(slow|typ|fast)\.lib", name)
    if match:
        text = path.read_text(errors="replace")[:4000]
        volts = re.search(r"nom_voltage : ([\d.]+);", text)
        degrees = re.search(r"nom_temperature : (-?[\d.]+);", text)
        if not volts or not degrees:
            sys.exit(f"handoff_manifest: {name} states no voltage or temperature")
        written = liberty.get(match.group(1))
        if not written:
            sys.exit(f"handoff_manifest: no Liberty files given for the {match.group(1)} corner")
        return ("eco of hcfar", f"timing model at the {match.group(1)} corner ({float(volts.group(1)):.2f} V, "
                f"{float(degrees.group(1)):g} C), pg_pins VDD_AO, VDD_DET and VSS, every signal pin related "
                "to VDD_AO and VSS, written with "
                + ", ".join(f"{library} revision {number}" for library, number, _ in written))
    match = re.fullmatch(r"(hcfar|hcfar_det)_(slow|typ|fast)\.spef", name)
    if match:
        return (f"eco of {match.group(1)}", f"parasitics of {match.group(1)} for the {match.group(2)} corner, extracted "
                "from the final database with the kit's rules, which hold one process corner, so the three "
                "corners carry the same wires")
    match = re.fullmatch(r"hcfar_(\w+)\.sdc", name)
    if match and match.group(1) in MODES:
        return ("eco of hcfar", f"constraints of mode {match.group(1)} ({MODES[match.group(1)]}) for hcfar.v with u_det "
                "as hcfar_det's netlist or timing model, port budgets against the reference register of the final layout")
    return None


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--stamp", action="append", default=[], help="LEVEL=PATH of a level's ECO stamp")
    parser.add_argument("--checks", type=pathlib.Path, help="the checks' verdicts, one a line")
    parser.add_argument("--note", action="append", default=[], help="a line on where the files come from")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=PATH",
                        help="a Liberty file that the timing models of CORNER were written with")
    parser.add_argument("--signoff-liberty", action="append", default=[], metavar="CORNER=PATH",
                        help="a Liberty file that sign-off and flat timing read at CORNER")
    args = parser.parse_args()
    views, signoff = revisions(args.liberty), revisions(args.signoff_liberty)

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.split("\n")
    changed = [line[3:] for line in changed if line.strip()]
    lines = ["# Hand-off of hcfar for chip integration (scripts/handoff_manifest.py)",
             f"# commit {commit or 'unknown'}" + (f", with local changes in {' '.join(changed)}" if changed else "")]
    for entry in args.stamp:
        level, _, path = entry.partition("=")
        stamp = pathlib.Path(path)
        if not stamp.is_file():
            sys.exit(f"handoff_manifest: no stamp {path} of {level}")
        lines.append(f"# {level}: ECO stage from inputs stamped {stamp.read_text().strip()}")
    lines.extend(f"# {note}" for note in args.note)
    if args.checks:
        if not args.checks.is_file():
            sys.exit(f"handoff_manifest: no verdicts in {args.checks}")
        lines.extend(f"# check {line}" for line in args.checks.read_text().splitlines() if line.strip())
    for corner, written in views.items():
        lines.append(f"# timing models at {corner}: written with "
                     + ", ".join(f"{library} revision {number} ({path})" for library, number, path in written))
    for corner, read in signoff.items():
        lines.append(f"# sign-off and flat timing at {corner}: read "
                     + ", ".join(f"{library} revision {number} ({path})" for library, number, path in read))
    differ = sorted({(library, number) for written in views.values() for library, number, _ in written}
                    ^ {(library, number) for read in signoff.values() for library, number, _ in read})
    if differ:
        lines.append("# The models are written from the flow's databases with the Liberty files that the flow times "
                     "with. Sign-off reads other copies where the flow platform has them. Where their revisions "
                     "differ, the models time late paths a little slower than sign-off (runs/2026-12-22-flat-timing.rst).")
    lines.append("# file\tbytes\tsha256\tstage\twhat it is")

    files = sorted(path for path in args.dir.iterdir() if path.is_file() and path.name != "MANIFEST")
    if not files:
        sys.exit(f"handoff_manifest: {args.dir} holds no file")
    for path in files:
        known = describe(path.name, path, views)
        if known is None:
            sys.exit(f"handoff_manifest: {path.name} is no hand-off file")
        lines.append("\t".join([path.name, str(path.stat().st_size), sha256(path), *known]))

    (args.dir / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {args.dir / 'MANIFEST'}, {len(files)} files")


if __name__ == "__main__":
    main()
