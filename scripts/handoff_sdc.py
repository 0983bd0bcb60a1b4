#!/usr/bin/env python3
"""The top's SDC for chip integration, one mode a file, or without input drivers for its timing models."""

import argparse
import pathlib
import re
import sys

MODES = ("func", "detoff", "shift")
BUDGET_PROCEDURES = ("at_mean_arrival", "mean_clock_arrival")


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def commands(lines):
    """Top-level items: (kind, lines), kind being blank, comment or command."""
    items = []
    pending = []
    depth = 0
    for line in lines:
        if not pending and depth == 0:
            if not line.strip():
                items.append(("blank", [line]))
                continue
            if line.lstrip().startswith("#"):
                items.append(("comment", [line]))
                continue
        pending.append(line)
        depth += line.count("{") - line.count("}")
        if depth < 0:
            fail(f"unbalanced braces at: {line.strip()}")
        if depth == 0 and not line.rstrip().endswith("\\"):
            items.append(("command", pending))
            pending = []
    if pending:
        fail("the file ends inside a command")
    return items


def words(text):
    """Tcl words of a command, braced ones without their braces."""
    result = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            result.append(text[index + 1:end])
            index = end + 1
        else:
            match = re.compile(r"\S+").match(text, index)
            result.append(match.group(0))
            index = match.end()
    return result


def holds(condition, mode):
    """Value of a mode condition of the SDC; anything else is refused."""
    condition = condition.strip()
    match = re.fullmatch(r'\$mode (eq|ne) "?(\w+)"?', condition)
    if match:
        return (mode == match.group(2)) == (match.group(1) == "eq")
    match = re.fullmatch(r"\$mode (in|ni) \{([\w ]+)\}", condition)
    if match:
        return (mode in match.group(2).split()) == (match.group(1) == "in")
    fail(f"can't settle the condition {{{condition}}} for mode {mode}")


def dedent(body):
    lines = body.strip("\n").splitlines()
    indent = min((len(line) - len(line.lstrip()) for line in lines if line.strip()), default=0)
    return [line[indent:] for line in lines]


def is_label(comment):
    text = comment.strip().lstrip("#").strip()
    return not text.endswith(".") and len(text.split()) <= 5


def settle(lines, mode, arrivals):
    """The lines with every mode condition decided, the mode selection and budget procedures replaced."""
    out = []
    for kind, block in commands(lines):
        text = "\n".join(block)
        first = block[0].strip()
        if kind != "command" or not first.startswith("if "):
            if kind == "command" and first.startswith("source "):
                if "/opt/signoff/sdc.tcl" not in first:
                    fail(f"an unexpected source: {first}")
                continue
            match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", first)
            if kind == "command" and match:
                variable, clock = match.groups()
                if clock not in arrivals:
                    fail(f"no measured arrival for clock {clock}")
                if not any(line.startswith("set ") and "-clock " in line for line in out):
                    out += ["# Clock trees and budget references",
                            "# The layout's clock trees are built, so the clocks are propagated. Port budgets count",
                            "# from the register nearest each clock's mean arrival, or from the clock's port where",
                            "# it reaches no register of the top.",
                            "set_propagated_clock [all_clocks]"]
                out.extend(arrival_lines(variable, clock, arrivals[clock]))
                continue
            out.extend(block)
            continue

        parts = words(text)
        if parts[1].strip() == "[info exists ::env(SIGNOFF_MODE)]":
            drop_comments(out)
            continue
        taken = None
        index = 1
        while index < len(parts):
            if parts[index - 1] in ("if", "elseif"):
                if taken is None and holds(parts[index], mode):
                    taken = parts[index + 1]
                index += 2
                if index < len(parts) and parts[index] == "elseif":
                    index += 1
            elif parts[index] == "else":
                if taken is None:
                    taken = parts[index + 1]
                break
            else:
                fail(f"can't read the if command: {first}")
        if taken is None:
            drop_comments(out)
        else:
            out.extend(settle(dedent(taken), mode, arrivals))
    return out


def drop_comments(out):
    """Takes off the comment lines right above a dropped block, but not its leading labels."""
    start = len(out)
    while start > 0 and out[start - 1].lstrip().startswith("#"):
        start -= 1
    keep = start
    while keep < len(out) and is_label(out[keep]):
        keep += 1
    del out[keep:]


def arrival_lines(variable, clock, words_of_clock):
    if "-reference_pin" in words_of_clock:
        pin = words_of_clock[words_of_clock.index("-reference_pin") + 1]
        return [f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]"]
    return [f"set {variable} [list -clock {clock}]"]


def tidy(lines):
    """No blank line twice in a row, none at the ends."""
    out = []
    for line in lines:
        if not line.strip() and (not out or not out[-1].strip()):
            continue
        out.append(line.rstrip())
    while out and not out[-1]:
        out.pop()
    return out


def read_arrivals(path):
    arrivals = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields:
            arrivals[fields[0]] = fields[1:]
    if not arrivals:
        fail(f"{path} names no clock")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, type=pathlib.Path, help="the project's SDC of the top")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--mode", choices=MODES, help="the mode to write for integration")
    parser.add_argument("--arrivals", help="each clock's words for its port budgets, from the final database")
    parser.add_argument("--no-drivers", action="store_true", help="the SDC as it is, less set_driving_cell")
    args = parser.parse_args()

    lines = args.sdc.read_text().splitlines()
    if args.no_drivers:
        kept = [line for line in lines if not re.match(r"\s*set_driving_cell\b", line)]
        if len(kept) == len(lines):
            fail(f"{args.sdc} has no set_driving_cell to leave out")
        text = [f"# {args.sdc} without input drivers, for the timing models (scripts/handoff_sdc.py)"] + kept
    else:
        if not args.mode or not args.arrivals:
            fail("--mode and --arrivals are needed for an integration SDC")
        body = settle(lines, args.mode, read_arrivals(args.arrivals))
        if body and body[0].startswith("#"):
            body = body[1:]
        text = [f"# Haworthia-CFAR top-level constraints in mode {args.mode}, for chip integration",
                f"# Written by scripts/handoff_sdc.py from {args.sdc} and the final layout",
                ""] + body
        left = [line for line in text if not line.lstrip().startswith("#") and
                (re.search(r"\$mode\b|::env\(|/opt/signoff|\bsource\b", line) or any(name in line for name in BUDGET_PROCEDURES))]
        if left:
            fail(f"mode {args.mode} still depends on the project: {left[0].strip()}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(tidy(text)) + "\n")
    print(f"handoff_sdc: {args.out}")


if __name__ == "__main__":
    main()
