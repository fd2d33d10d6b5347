#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

LEVELS = {"stream": "partition", "top": "top", "flat": "flat"}
SIDES = {"max": "setup", "min": "hold"}
SUMMARY = re.compile(r"^paths (\S+) (\S+) (max|min): worst (\S+) ns over (\d+) endpoints")
FLAT = re.compile(r"^flat (\S+) (\S+): worst setup (\S+) ns, worst hold (\S+) ns")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def signed(value):
    return f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json of a sign-off run")
    parser.add_argument("--flat", type=Path, help="folder of the flat timing logs")
    arguments = parser.parse_args()

    sessions = {}
    missing = []
    for level in LEVELS:
        for mode in ("func", "shift"):
            for side in SIDES:
                stem = arguments.folder / f"{level}_{mode}_{side}"
                log, tsv = stem.with_suffix(".log"), stem.with_suffix(".tsv")
                if not log.exists() or not tsv.exists():
                    missing.append(stem.name)
                    continue
                summary = next((SUMMARY.match(line) for line in log.read_text().splitlines() if SUMMARY.match(line)), None)
                if summary is None:
                    missing.append(stem.name)
                    continue
                with tsv.open() as handle:
                    rows = list(csv.DictReader(handle, delimiter="\t"))
                sessions[level, mode, side] = {"corner": summary.group(2), "worst": float(summary.group(4)),
                                               "classes": {row["class"]: row for row in rows}}
    if missing:
        sys.exit("no results for " + ", ".join(missing))

    # CROSS-CHECK
    references = {}
    for item in arguments.report:
        name, path = item.split("=", 1)
        level = "stream" if name == "pbl_stream" else "top"
        figures = json.loads(Path(path).read_text())["figures"] if Path(path).exists() else {}
        references[level] = figures
    flat = {}
    if arguments.flat:
        for log in sorted(arguments.flat.glob("*.log")):
            for line in log.read_text().splitlines():
                match = FLAT.match(line)
                if match:
                    flat[match.group(1), match.group(2)] = {"max": float(match.group(3)), "min": float(match.group(4))}

    rows = []
    for (level, mode, side), session in sessions.items():
        corner = session["corner"]
        if level == "flat":
            reference = flat.get((mode, corner), {}).get(side)
            source = "flat timing check"
        else:
            reference = references.get(level, {}).get(f"{SIDES[side]}_slack_{mode}_{corner}_ns")
            source = "sign-off report"
        difference = "n/a" if reference is None else f"{round((session['worst'] - reference) * 1000) + 0:+d} ps"
        rows.append([LEVELS[level], mode, f"{SIDES[side]}, {corner}", signed(session["worst"]),
                     "n/a" if reference is None else signed(reference), source, difference])
    print("Worst slack against the reference runs (ns)\n")
    print(table(["Level", "Mode", "Check", "Classes", "Reference", "From", "Difference"], rows))

    # CLASS TABLES
    for mode in ("func", "shift"):
        names = {name for (level, each, side), session in sessions.items() if each == mode
                 for name in session["classes"] if name != "all"}

        def order(name):
            slacks = [float(sessions[level, mode, "max"]["classes"][name]["slack_ns"])
                      for level in LEVELS if name in sessions[level, mode, "max"]["classes"]]
            return min(slacks) if slacks else float("inf")

        rows = []
        for name in sorted(names, key=order):
            row = [name]
            for level in LEVELS:
                for side in SIDES:
                    found = sessions[level, mode, side]["classes"].get(name)
                    row.append(signed(float(found["slack_ns"])) if found else "-")
            rows.append(row)
        header = ["Class"] + [f"{LEVELS[level]} {SIDES[side]}" for level in LEVELS for side in SIDES]
        print(f"\nWorst slack by class, {mode} mode (ns)\n")
        print(table(header, rows))


if __name__ == "__main__":
    main()
