#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

LANES = 4
FLOPS_PER_LANE = 8
CORNERS = ("slow", "fast")

TITLE = re.compile(r"^Lane capture at the (\w+) corner, (\S+)$")
PARASITICS = re.compile(r"^parasitics: (.+)$")
COLUMNS = re.compile(r"^lane\s+flop\s+edge\s+setup\s+hold\s+clock\s+data\s+from\s+to\s+clk-data$")
NUMBER = r"(-?\d+\.\d+)"
WINDOW = re.compile(rf"^lane (\d+): data valid at the pins from {NUMBER} to {NUMBER} ns of each edge$")
ROW = re.compile(rf"^(\d+)\s+(\S+)\s+(rise|fall)" + rf"\s+{NUMBER}" * 7 + r"$")
SPREAD = re.compile(rf"^lane (\d+): clock minus data spread {NUMBER} ns \(limit {NUMBER}\)$")


class ReportError(Exception):
    pass


def read_report(path, corner):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: cannot read the report ({error.strerror})")

    def fail(number, text):
        raise ReportError(f"{path}:{number}: {text}")

    if len(lines) < 4:
        fail(len(lines), "the report ends before its column header")
    title = TITLE.match(lines[0])
    if not title:
        fail(1, f"unexpected title line: {lines[0]!r}")
    if title.group(1) != corner:
        fail(1, f"the report is of the {title.group(1)} corner, not {corner}")
    parasitics = PARASITICS.match(lines[1])
    if not parasitics:
        fail(2, f"no parasitics line: {lines[1]!r}")
    if lines[2] != "" or not COLUMNS.match(lines[3]):
        fail(4, "the column header is missing or has other columns")

    report = {"design": title.group(2), "parasitics": parasitics.group(1), "lanes": {}}
    lane = None
    for number, line in enumerate(lines[4:], start=5):
        window = WINDOW.match(line)
        row = ROW.match(line)
        spread = SPREAD.match(line)
        if window:
            if lane is not None:
                fail(number, f"lane {lane['index']} has no spread line")
            index = int(window.group(1))
            if index in report["lanes"]:
                fail(number, f"lane {index} appears twice")
            lane = {"index": index, "window": (float(window.group(2)), float(window.group(3))), "flops": []}
        elif row:
            if lane is None or int(row.group(1)) != lane["index"]:
                fail(number, "a flop row outside its lane")
            values = [float(value) for value in row.groups()[3:]]
            lane["flops"].append(dict(zip(("name", "edge"), row.groups()[1:3]),
                                      **dict(zip(("setup", "hold", "clock", "data", "from", "to", "difference"), values))))
        elif spread:
            if lane is None or int(spread.group(1)) != lane["index"]:
                fail(number, "a spread line outside its lane")
            lane["spread"] = float(spread.group(2))
            lane["limit"] = float(spread.group(3))
            report["lanes"][lane["index"]] = lane
            lane = None
        elif line.strip():
            fail(number, f"unparsable line: {line!r}")
    if lane is not None:
        fail(len(lines), f"the report ends inside lane {lane['index']}, before its spread line")

    if sorted(report["lanes"]) != list(range(LANES)):
        raise ReportError(f"{path}: lanes {sorted(report['lanes'])} reported, expected 0 to {LANES - 1}")
    for index, lane in report["lanes"].items():
        if len(lane["flops"]) != FLOPS_PER_LANE:
            raise ReportError(f"{path}: lane {index} lists {len(lane['flops'])} capture flops, expected {FLOPS_PER_LANE}")
    return report


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines + [""]


def paragraph(text):
    # Inline literals are kept whole on one line.
    text = re.sub(r"``[^`]+``", lambda match: match.group(0).replace(" ", "\0"), text)
    return [line.replace("\0", " ") for line in textwrap.wrap(text, width=79, break_on_hyphens=False)] + [""]


def met(lane):
    worst = min(min(flop["setup"], flop["hold"]) for flop in lane["flops"])
    return "met" if worst >= 0 and lane["spread"] <= lane["limit"] else "missed"


def document(reports, run, commit, slow_path, fast_path):
    design = reports["slow"]["design"]
    title = "Palawan-PBL lane capture"
    out = ["=" * len(title), title, "=" * len(title), ""]
    out += paragraph(
        f"This document is generated. ``scripts/lane_capture_doc.py`` wrote it through "
        f"``make lane-capture-doc`` from the lane capture reports ``{slow_path}`` and "
        f"``{fast_path}``, which ``make top-lane-capture`` (``scripts/lane_capture_report.tcl``) "
        f"wrote from ``{design}``, the layout of the {run} of commit {commit}. "
        "Edit the scripts, not this file.")
    out += paragraph(
        "Each lane's eight capture flops are timed in the functional mode at the slow and "
        "the fast corner, with the extracted parasitics of each corner "
        f"(``{reports['slow']['parasitics']}`` and ``{reports['fast']['parasitics']}``). "
        "Every time is in ns from the lane clock edge at its pin that the flop captures on. "
        "*Clock* is the clock arrival at the flop and *data* the delay from the pin to its D input. "
        "*From* and *to* bound the data valid window at the D input, which is the window at the "
        "pins moved by the data delay. The slacks include the clock uncertainty and the derates "
        "of the constraints. The spread is that of clock minus data over the lane's eight flops.")
    out += ["Summary", "=======", ""]
    rows = []
    for index in range(LANES):
        for corner in CORNERS:
            lane = reports[corner]["lanes"][index]
            rows.append([
                str(index), corner,
                f"{min(flop['setup'] for flop in lane['flops']):.3f}",
                f"{min(flop['hold'] for flop in lane['flops']):.3f}",
                f"{lane['spread']:.3f}", f"{lane['limit']:.1f}", met(lane),
            ])
    out += list_table(["Lane", "Corner", "Worst setup (ns)", "Worst hold (ns)", "Spread (ns)", "Limit (ns)", "Result"],
                      rows, [8, 10, 16, 16, 14, 12, 10])
    for index in range(LANES):
        heading = f"Lane {index}"
        out += [heading, "=" * len(heading), ""]
        for corner in CORNERS:
            lane = reports[corner]["lanes"][index]
            heading = f"{corner.capitalize()} corner"
            out += [heading, "-" * len(heading), ""]
            out += paragraph(f"The data is valid at the pins from {lane['window'][0]:.3f} to "
                             f"{lane['window'][1]:.3f} ns of each edge. The clock minus data spread is "
                             f"{lane['spread']:.3f} ns against {lane['limit']:.1f} ns.")
            rows = [[f"``{flop['name']}``", flop["edge"]] +
                    [f"{flop[key]:.3f}" for key in ("clock", "data", "from", "to", "setup", "hold", "difference")]
                    for flop in lane["flops"]]
            out += list_table(["Flop", "Edge", "Clock", "Data", "From", "To", "Setup slack", "Hold slack",
                               "Clock minus data"], rows, [30, 6, 8, 8, 8, 8, 9, 9, 9])
    return "\n".join(out).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the lane capture reports of both corners as reStructuredText.")
    parser.add_argument("--slow", required=True, help="lane capture report of the slow corner")
    parser.add_argument("--fast", required=True, help="lane capture report of the fast corner")
    parser.add_argument("--run", required=True, help="the run that made the layout, such as 'sign-off run'")
    parser.add_argument("--commit", required=True, help="the commit that the run built")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if not arguments.run.strip() or not arguments.commit.strip():
        sys.exit("lane capture document: name the run and the commit that made the layout")
    try:
        reports = {"slow": read_report(arguments.slow, "slow"), "fast": read_report(arguments.fast, "fast")}
    except ReportError as error:
        sys.exit(f"lane capture document: {error}")
    if reports["slow"]["design"] != reports["fast"]["design"]:
        sys.exit(f"lane capture document: the reports are of different layouts, "
                 f"{reports['slow']['design']} and {reports['fast']['design']}")

    text = document(reports, arguments.run.strip(), arguments.commit.strip(), arguments.slow, arguments.fast)
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"lane capture document: {arguments.output} written from {arguments.slow} and {arguments.fast}")


if __name__ == "__main__":
    main()
