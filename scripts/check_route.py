#!/usr/bin/env python3
"""Routed level against the open items: router and antenna violations and negative slack.

Reads the route or ECO stage's summary and its timing reports (one corner a session, on extracted
wires) and fails on a router or antenna violation, or on a path with negative slack, unless a
row of signoff/pending names it as NAME:CHECK or NAME:CHECK:ITEM (with * in NAME and ITEM).
A path's item is KIND/func/CORNER, as sign-off names its slack items; the flow's own mode
stands for func. A missing report, or one without a single slack line, fails.
"""

import argparse
import fnmatch
import pathlib
import re
import sys

CORNERS = {"setup": ["slow", "fast"], "hold": ["fast", "slow"]}


def pending_rows(path):
    """Keys of the pending list as (name, check, item or None)."""
    rows = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        parts = key.split(":", 2)
        if len(parts) < 2:
            continue
        rows.append((parts[0], parts[1], parts[2] if len(parts) == 3 else None))
    return rows


def listed(rows, level, check, item=None):
    """The pending row that names this check (and item) at this level, or None."""
    for name, row_check, row_item in rows:
        if not fnmatch.fnmatchcase(level, name) or row_check != check:
            continue
        if row_item is None or (item is not None and fnmatch.fnmatchcase(item, row_item)):
            return f"{name}:{row_check}" + (f":{row_item}" if row_item else "")
    return None


def paths(report):
    """(endpoint, kind, slack) of each path in an OpenSTA report_checks file."""
    text = report.read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        endpoint = re.search(r"^Endpoint: (\S+)\s*(?:\n\s*)?\(([^)]*)\)", block, re.M)
        slack = re.search(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not endpoint or not slack:
            raise ValueError(f"{report}: a path without endpoint or slack line")
        found.append((endpoint.group(1), endpoint.group(2), float(slack.group(1))))
    return found


def kind_of(side, detail):
    """Sign-off's item kind for a path of a setup or hold report."""
    if "output port" in detail:
        return f"output_{side}"
    if "recovery check" in detail:
        return "recovery"
    if "removal check" in detail:
        return "removal"
    return side


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--stage", default="route", help="stage whose reports are read: route or eco")
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    args = parser.parse_args()

    failures = []
    notes = []
    rows = pending_rows(args.pending)

    summary = args.reports / f"{args.stage}_summary.txt"
    if not summary.is_file():
        print(f"check_route: {summary} is missing")
        return 1
    counts = {}
    for line in summary.read_text().splitlines():
        # the ECO's summary gives the figures after it last
        match = re.fullmatch(r"(router|antenna) violations\s+(\d+)", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    for what, check in (("router", "routing"), ("antenna", "antenna")):
        if what not in counts:
            failures.append(f"{summary} has no line '{what} violations'")
        elif counts[what] > 0:
            row = listed(rows, args.level, check)
            (notes if row else failures).append(f"{counts[what]} {what} violations" + (f", listed as {row}" if row else ""))

    checked = 0
    for side, corners in CORNERS.items():
        for corner in corners:
            report = args.reports / f"{args.stage}_{corner}.{side}.rpt"
            if not report.is_file():
                failures.append(f"{report} is missing")
                continue
            try:
                found = paths(report)
            except ValueError as error:
                failures.append(str(error))
                continue
            if not found:
                failures.append(f"{report} holds no path")
                continue
            for endpoint, detail, slack in found:
                checked += 1
                if slack >= 0:
                    continue
                item = f"{kind_of(side, detail)}/func/{corner}"
                row = listed(rows, args.level, "slack", item)
                line = f"{item} {slack:+.3f} ns at {endpoint}"
                (notes if row else failures).append(line + (f", listed as {row}" if row else ", not listed"))

    for line in notes:
        print(f"check_route: {args.level} open: {line}")
    for line in failures:
        print(f"check_route: {args.level} FAIL {line}")
    print(f"check_route: {args.level} {checked} paths read, {len(failures)} unlisted failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
