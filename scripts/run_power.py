#!/usr/bin/env python3
"""Power of every bench run by supply: run list, activity of the simulation dump, and the table."""

import argparse
import json
import pathlib
import re
import sys

SAIF_NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?")
RAILS = {"hcfar_det": "VDD_DET", "hcfar": "VDD_AO"}


class PowerError(Exception):
    pass


def bench_runs(design):
    """(file stem, plusargs) of each run of the design's bench, in its order."""
    described = json.loads(pathlib.Path(design).read_text())
    period = described["clocks"][0]["period_ns"]
    runs = []
    for entry in described["bench"]["plusargs"]:
        words = entry.split()
        parts = []
        for word in words:
            match = re.fullmatch(r"\+(\w+)=(\S+)", word)
            if not match:
                raise PowerError(f"{design}: plusarg {word} is not +NAME=VALUE")
            name, value = match.groups()
            parts.append(value if name == "test" else f"{name}{value}")
        stem = "_".join(parts)
        if not re.fullmatch(r"[\w.-]+", stem) or stem in dict(runs):
            raise PowerError(f"{design}: run {entry} gives no file name of its own")
        runs.append((stem, words + [f"+period_ns={period}"]))
    return runs


def read_saif(path):
    """Duration in ns and the nets of each instance path, as {path: [(name, t0, t1, tx, tc)]}."""
    scale = None
    duration = None
    scopes = {}
    stack = []
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                match = re.fullmatch(r"\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)", text)
                if not match:
                    raise PowerError(f"{path}:{number}: unread time scale {text}")
                scale = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(2)]
            elif text.startswith("(DURATION"):
                duration = float(text.split()[1].rstrip(")"))
            elif text == "(SAIFILE":
                stack.append("")
            elif text.startswith("(INSTANCE"):
                stack.append(text.split()[1])
            elif text in ("(NET", "(PORT"):
                stack.append(None)
            elif text == ")":
                if not stack:
                    raise PowerError(f"{path}:{number}: a bracket closes nothing")
                stack.pop()
            elif stack and stack[-1] is None:
                match = SAIF_NET.match(text)
                if not match:
                    raise PowerError(f"{path}:{number}: unread net line {text[:80]}")
                name = match.group(1)
                t0, t1, tx = (int(match.group(index)) for index in (2, 3, 4))
                toggles = int(match.group(5) or 0)
                scope = "/".join(item for item in stack if item)
                scopes.setdefault(scope, []).append((name, t0, t1, tx, toggles))
    if stack:
        raise PowerError(f"{path}: ends inside {'/'.join(item for item in stack if item) or 'its header'}")
    if scale is None or not duration:
        raise PowerError(f"{path}: no time scale or duration")
    return duration * scale, scale, scopes


def window(later, earlier):
    """Activity between the starts of two dumps of one run, the later one taken from the earlier."""
    duration_ns, _, scopes = earlier
    later_ns, _, later_scopes = later
    if later_ns >= duration_ns:
        raise PowerError("the second dump must start later than the first")
    joined = {}
    for scope, nets in scopes.items():
        rest = {name: counts for name, *counts in later_scopes.get(scope, [])}
        if len(rest) != len(nets):
            raise PowerError(f"the two dumps hold different nets under {scope}")
        joined[scope] = []
        for name, *counts in nets:
            if name not in rest:
                raise PowerError(f"{name} under {scope} is missing from the second dump")
            joined[scope].append((name, *(a - b for a, b in zip(counts, rest[name]))))
    return duration_ns - later_ns, joined


def write_activity(args):
    """Split one run's dump into an activity file for each level, and note its length."""
    duration_ns, scale, scopes = read_saif(args.saif)
    if args.minus:
        duration_ns, scopes = window(read_saif(args.minus), (duration_ns, scale, scopes))
    info = {"duration_ns": duration_ns}
    for pair in args.level:
        level, scope = pair.split("=", 1)
        nets = scopes.get(scope)
        if not nets:
            raise PowerError(f"{args.saif}: no nets under {scope}")
        unknown = 0.0
        with open(f"{args.out}.{level}.tsv", "w") as table:
            for name, t0, t1, tx, toggles in nets:
                known = t0 + t1
                duty = t1 / known if known else 0.5
                unknown += tx / (known + tx) if known + tx else 0.0
                density = toggles / duration_ns
                table.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
        info[level] = {"nets": len(nets), "unknown_share": unknown / len(nets)}

    # Cycles of the clock, counted on its port net at the top
    top = scopes.get(args.clock_scope, [])
    clock = [toggles for name, _, _, _, toggles in top if name == args.clock]
    if not clock:
        raise PowerError(f"{args.saif}: no net {args.clock} under {args.clock_scope}")
    info["cycles"] = clock[0] // 2
    pathlib.Path(f"{args.out}.info").write_text(json.dumps(info, indent=1) + "\n")


def read_result(path):
    """Figures of one power session, or a PowerError naming what is missing."""
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2:
            raise PowerError(f"{path}: unread line {line}")
        figures[parts[0]] = parts[1]
    for key in ("level", "rail", "nets", "unmatched", "pins", "unannotated", "total_mw"):
        if key not in figures:
            raise PowerError(f"{path}: no {key}")
    return figures


def report(args):
    """Table of every run; fails when one of them was not measured in full."""
    folder = pathlib.Path(args.dir)
    rows = []
    faults = []
    for stem, _ in bench_runs(args.design):
        row = {"run": stem}
        try:
            log = folder / "runs" / f"{stem}.log"
            if not log.is_file():
                raise PowerError(f"{log} is missing")
            lines = log.read_text().splitlines()
            if not any(line.startswith("BENCH PASS") for line in lines) or \
                    any(line.startswith("BENCH FAIL") for line in lines):
                raise PowerError(f"{log}: the bench did not pass on the netlists")
            info_path = folder / "runs" / f"{stem}.info"
            if not info_path.is_file():
                raise PowerError(f"{info_path} is missing")
            info = json.loads(info_path.read_text())
            row["cycles"] = info["cycles"]
            row["duration_ns"] = info["duration_ns"]
            for level, rail in RAILS.items():
                figures = read_result(folder / "runs" / f"{stem}.{level}.power")
                pins = int(figures["pins"])
                left = int(figures["unannotated"])
                if int(figures["unmatched"]):
                    raise PowerError(f"{stem}: {figures['unmatched']} dumped nets of {level} not found")
                if pins == 0 or left > args.unannotated * pins:
                    raise PowerError(f"{stem}: {left} of {pins} pins of {level} without activity")
                row[rail] = float(figures["total_mw"])
                row[f"{rail}_left"] = left
                row[f"{rail}_pins"] = pins
        except (PowerError, OSError, ValueError, KeyError) as fault:
            row["fault"] = str(fault)
            faults.append(str(fault))
        rows.append(row)

    measured = [row for row in rows if "fault" not in row]
    lines = [f"{'run':14s} {'cycles':>8s} {'VDD_DET mW':>11s} {'VDD_AO mW':>10s} {'total mW':>9s}"]
    for row in rows:
        if "fault" in row:
            lines.append(f"{row['run']:14s} not measured: {row['fault']}")
            continue
        total = row["VDD_DET"] + row["VDD_AO"]
        lines.append(f"{row['run']:14s} {row['cycles']:8d} {row['VDD_DET']:11.2f} {row['VDD_AO']:10.3f} {total:9.2f}")
    if measured:
        for rail in ("VDD_DET", "VDD_AO"):
            top = max(measured, key=lambda row: row[rail])
            lines.append(f"highest {rail}: {top['run']} {top[rail]:.3f} mW")
        workload = next((row for row in measured if row["run"] == args.workload), None)
        if workload:
            for rail in ("VDD_DET", "VDD_AO"):
                top = max(measured, key=lambda row: row[rail])
                lines.append(f"{args.workload} against the highest on {rail}: {workload[rail] / top[rail]:.3f}")
        else:
            faults.append(f"the run {args.workload} was not measured")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    pathlib.Path(args.out).write_text(text)
    pathlib.Path(args.out).with_suffix(".json").write_text(json.dumps(rows, indent=1) + "\n")
    if faults:
        print(f"power: {len(faults)} of the runs could not be measured", file=sys.stderr)
        sys.exit(1)
    print(f"power: all {len(rows)} runs measured")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    runs = commands.add_parser("runs", help="file stems of the bench's runs")
    runs.add_argument("--design", default="design.json")

    plusargs = commands.add_parser("plusargs", help="plusargs of one run, with the clock period")
    plusargs.add_argument("run")
    plusargs.add_argument("--design", default="design.json")

    activity = commands.add_parser("activity", help="activity files of each level from a run's dump")
    activity.add_argument("saif")
    activity.add_argument("--level", action="append", required=True, help="LEVEL=INSTANCE/PATH")
    activity.add_argument("--minus", help="a dump of the same run that starts later: the window between them")
    activity.add_argument("--clock", default="aclk")
    activity.add_argument("--clock-scope", required=True)
    activity.add_argument("--out", required=True, help="prefix of the files written")

    table = commands.add_parser("report", help="table of every run by rail")
    table.add_argument("--design", default="design.json")
    table.add_argument("--dir", required=True)
    table.add_argument("--workload", default="workload")
    table.add_argument("--unannotated", type=float, default=0.0,
                       help="share of a level's pins that may lack activity")
    table.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "runs":
            print(" ".join(stem for stem, _ in bench_runs(args.design)))
        elif args.command == "plusargs":
            found = dict(bench_runs(args.design))
            if args.run not in found:
                raise PowerError(f"{args.design}: no run {args.run}")
            print(" ".join(found[args.run]))
        elif args.command == "activity":
            write_activity(args)
        else:
            report(args)
    except PowerError as fault:
        sys.exit(f"power: {fault}")


if __name__ == "__main__":
    main()
