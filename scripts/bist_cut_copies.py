#!/usr/bin/env python3
"""Copies of the RTL with BIST wrappers cut off, each run on the locked BIST fault bench."""

import argparse
import json
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
MODELS = ([ROOT / "tb/unit/kit_cells.sv"]
          + [KIT / f"{name}.v" for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
                                           "RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist",
                                           "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal")])
BENCH = ["tb/hcfar_tb_load_switch.sv", "tb/hcfar_bist_tb.sv"]


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise SystemExit(f"bist_cut_copies: {where}: expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


# Group 0's wrappers (tiles 0 and 3) with their BIST gate's enable tied low. The
# wrapper and the tile get a parameter that only this copy sets.
def gates_held_closed(files):
    files["rtl/sram_512x64.sv"] = replace_once(
        replace_once(files["rtl/sram_512x64.sv"], "module sram_512x64\n  import hcfar_pkg::*;\n(",
                     "module sram_512x64\n  import hcfar_pkg::*;\n#(parameter bit BIST_GATE_HELD = 1'b0)\n(",
                     "sram_512x64 header"),
        "    .en      (bist_active),", "    .en      (BIST_GATE_HELD ? 1'b0 : bist_active),", "sram_512x64 BIST gate")
    files["rtl/lb_tile.sv"] = replace_once(
        replace_once(files["rtl/lb_tile.sv"], "#(\n  localparam int STEP_W",
                     "#(\n  parameter bit BIST_GATE_HELD = 1'b0,\n  localparam int STEP_W", "lb_tile header"),
        "    sram_512x64 u_sram (", "    sram_512x64 #(.BIST_GATE_HELD(BIST_GATE_HELD)) u_sram (", "lb_tile wrappers")
    files["rtl/hcfar_det.sv"] = replace_once(
        files["rtl/hcfar_det.sv"], "    lb_tile u_tile (",
        "    lb_tile #(.BIST_GATE_HELD(BIST_TILE_GROUP[t] == 2'd0)) u_tile (", "hcfar_det tiles")
    return files


# The label store's command input tied to 0
def label_store_cut(files):
    text = files["rtl/labeler.sv"]
    start = text.find("  sram_512x32 u_label_store (")
    end = text.find(");", start)
    if start < 0 or end < 0:
        raise SystemExit("bist_cut_copies: labeler: no u_label_store instance")
    block = replace_once(text[start:end], "    .bist_cmd  (bist_cmd),", "    .bist_cmd  ('0),", "u_label_store")
    files["rtl/labeler.sv"] = text[:start] + block + text[end:]
    return files


CUTS = {"none": lambda files: files, "gates_closed": gates_held_closed, "label_store_cut": label_store_cut}


def read_files(commit):
    design = json.loads(git_show(commit, "design.json") if commit else (ROOT / "design.json").read_text())
    files = {}
    for name in design["files"]:
        files[name] = git_show(commit, name) if commit else (ROOT / name).read_text()
    return files


def git_show(commit, name):
    return subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{name}"], check=True,
                          capture_output=True, text=True).stdout


def write_copy(folder, files):
    rtl = folder / "rtl"
    rtl.mkdir(parents=True, exist_ok=True)
    paths = []
    for name, text in files.items():
        path = rtl / pathlib.Path(name).name
        path.write_text(text)
        paths.append(str(path))
    return paths


# Two-state, as sign-off runs its benches: flops start at 0.
def build(folder, paths, jobs):
    command = (["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs), "--Mdir", str(folder / "obj"),
                "--top-module", "hcfar_bist_tb", "-o", "hcfar_bist_tb"]
               + [str(model) for model in MODELS] + paths + [str(ROOT / bench) for bench in BENCH])
    with open(folder / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f"bist_cut_copies: build of {folder.name} failed, log in {folder / 'build.log'}")
    return folder / "obj" / "hcfar_bist_tb"


# A run passes only with exit 0, a BENCH PASS line and no BENCH FAIL line.
def run(binary, folder, fault):
    log_path = folder / f"bist_{fault}.log"
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run([str(binary), f"+fault={fault}", "+verilator+seed+1"], stdout=log,
                                stderr=subprocess.STDOUT, timeout=1800).returncode
    text = log_path.read_text()
    passed = status == 0 and "\nBENCH PASS" in "\n" + text and "BENCH FAIL" not in text
    lines = [line for line in text.splitlines() if line.startswith(("ERROR", "BENCH", "%Error")) or ": STATUS " in line]
    return passed, lines, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/bist_cut")
    parser.add_argument("--copy", action="append", required=True,
                        help="NAME:CUT:EXPECT, where CUT is one of " + ", ".join(CUTS)
                             + " and EXPECT is pass or fail; NAME@COMMIT takes the RTL of that commit")
    parser.add_argument("--fault", action="append", help="the bench's +fault= runs (none unless given)")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    out = ROOT / args.out
    summary = []
    unexpected = 0
    for spec in args.copy:
        fields = spec.split(":")
        if len(fields) != 3 or fields[1] not in CUTS or fields[2] not in ("pass", "fail"):
            raise SystemExit(f"bist_cut_copies: --copy {spec} is not NAME:CUT:EXPECT")
        name, _, commit = fields[0].partition("@")
        folder = out / name
        binary = build(folder, write_copy(folder, CUTS[fields[1]](read_files(commit))), args.jobs)
        for fault in args.fault or ["none"]:
            passed, lines, seconds = run(binary, folder, fault)
            verdict = "pass" if passed else "fail"
            for line in lines:
                print(f"{name} +fault={fault}: {line}")
            row = (f"{name}: RTL of {commit or 'the worktree'}, cut {fields[1]}, +fault={fault}: {verdict}, "
                   f"expected {fields[2]} ({seconds:.1f} s)")
            print(row)
            summary.append(row)
            unexpected += verdict != fields[2]
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    if unexpected:
        print(f"bist_cut_copies: {unexpected} run(s) ended other than expected, logs in {out}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
