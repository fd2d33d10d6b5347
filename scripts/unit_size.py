#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

# UNITS
# Instance path prefixes of each level's units, first match wins. The last
# unit takes the cells of the level's own module.
UNITS = {
    "pbl_stream": [
        ("engine, delay-line stages", ["u_fft/u_stage_"]),
        ("engine, twiddle rotators", ["u_fft/u_rotator_"]),
        ("engine, frame control", ["u_fft/"]),
        ("reconstruction, equalizer", ["u_recon/u_equalize/"]),
        ("reconstruction, refill", ["u_recon/u_refill/"]),
        ("reconstruction, drain", ["u_recon/u_drain/"]),
        ("reconstruction, scheduler and glue", ["u_recon/u_sched/", "u_recon/"]),
        ("detector", ["u_detect/"]),
        ("control", ["u_ctl/"]),
        ("blanker", ["u_blank/"]),
        ("SRAM wrappers", ["u_sample_mem/", "u_spectrum_mem/", "u_channel_mem/"]),
        ("port logic", [""]),
    ],
    "pbl_top": [
        ("lane receivers", ["u_lane0_rx/", "u_lane1_rx/", "u_lane2_rx/", "u_lane3_rx/"]),
        ("register port", ["u_regs/"]),
        ("control split", ["u_ctl_split/"]),
        ("output merges", ["u_spec_merge/", "u_blank_merge/"]),
        ("stream slices", ["u_stream0_slice/", "u_stream1_slice/", "u_stream2_slice/", "u_stream3_slice/"]),
        ("reset synchronizers", ["u_core_rst_sync/", "u_north_rst_sync/", "u_south_rst_sync/",
                                 "u_stream0_rst_sync/", "u_stream1_rst_sync/", "u_stream2_rst_sync/",
                                 "u_stream3_rst_sync/", "u_lane0_rst_sync/", "u_lane1_rst_sync/",
                                 "u_lane2_rst_sync/", "u_lane3_rst_sync/"]),
        ("clock muxes and glue", [""]),
    ],
}

# LAYOUT ORIGINS
# Names that the layout gives the cells it adds, by the step that adds them.
# Tie cells and antenna diodes are told by their master instead.
ADDED = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts|lane\d_capture_clock|lane\d_clock_root)|_clock_tap$")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("port buffers", re.compile(r"^(input|output)\d|^scan_\w+_buffer")),
    ("band crossing and fence buffers", re.compile(r"^(cross|tap)_")),
    ("repair buffers and remapped gates", re.compile(r"^(rebuffer|fanout|load|split|wire|max_length|max_cap|remap)")),
]
PLACED_ROWS = ["kept from synthesis", "clock tree", "hold buffers", "port buffers", "band crossing and fence buffers",
               "repair buffers and remapped gates", "tie cells", "antenna diodes"]

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")


def fail(message):
    print(f"UNIT SIZE FAIL: {message}")
    sys.exit(1)


def lines_of(path):
    try:
        with open(path) as handle:
            yield from handle
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# READERS
def read_liberty(path):
    cells = {}
    name = None
    for line in lines_of(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            name = match.group(1)
            cells[name] = {"area": None, "kind": "logic"}
        elif name is None:
            continue
        elif (match := re.match(r"\s*area\s*:\s*([\d.]+)", line)) and cells[name]["area"] is None:
            cells[name]["area"] = float(match.group(1))
        elif re.match(r"\s*ff\s*\(", line):
            cells[name]["kind"] = "flop"
        elif re.match(r"\s*clock_gating_integrated_cell", line):
            cells[name]["kind"] = "clock gate"
        elif re.match(r"\s*latch\s*\(", line) and cells[name]["kind"] == "logic":
            cells[name]["kind"] = "latch"
        elif match := re.match(r"\s*cell_footprint\s*:\s*\"?(buf|inv|tiehi|tielo)\b", line):
            cells[name]["kind"] = {"buf": "buffer", "inv": "inverter"}.get(match.group(1), "tie")
    if not cells:
        fail(f"no cells in {path}")
    return cells


def read_netlist(path, top):
    modules = {}
    current = None
    for line in lines_of(path):
        if line.startswith("module "):
            current = line.split()[1].split("(")[0]
            modules[current] = []
        elif line.startswith("endmodule"):
            current = None
        elif current is not None and (match := INSTANCE.match(line)) and match.group(1) not in KEYWORDS:
            modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    if top not in modules:
        fail(f"module {top} not in {path}")
    return modules


def flatten(modules, top, prefix=""):
    for master, name in modules[top]:
        if master in modules:
            yield from flatten(modules, master, f"{prefix}{name}/")
        else:
            yield master, prefix + name


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in lines_of(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "area": 0.0}
            elif name and len(words) >= 2 and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:])
            elif name and len(words) >= 4 and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
    return masters


def read_def_components(path):
    components = []
    inside = False
    for line in lines_of(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            components.append((words[1].replace("\\", ""), words[2]))
    if not components:
        fail(f"no components in {path}")
    return components


def read_figures(path):
    try:
        with open(path) as handle:
            return json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no figures in {path}: {error}")


def compare(figures, name, value, tolerance=0):
    if name not in figures:
        fail(f"figure {name} missing from the sign-off report")
    if abs(figures[name] - value) > tolerance:
        fail(f"{name} is {figures[name]:,} in the sign-off report, {value:,} here")
    print(f"{name} {value:,} agrees with the sign-off report")


# SYNTHESIZED NETLIST
def scan_twin(library, master):
    prefix, _, name = master.partition("_")
    twin = library.get(f"{prefix}_s{name}")
    if twin is None or twin["kind"] != "flop":
        fail(f"{master} has no scan twin")
    return twin


def unit_of(design, path):
    for unit, prefixes in UNITS[design]:
        if any(path.startswith(prefix) for prefix in prefixes):
            return unit


def synthesized(args):
    library = read_liberty(args.liberty)
    modules = read_netlist(args.netlist, args.design)

    rows = {unit: Counter() for unit, _ in UNITS[args.design]}
    macros = Counter()
    for master, path in flatten(modules, args.design):
        if master not in library:
            macros[master] += 1
            continue
        cell = library[master]
        row = rows[unit_of(args.design, path)]
        row["cells"] += 1
        row[cell["kind"]] += 1
        row["area"] += cell["area"]
        row["scan area"] += scan_twin(library, master)["area"] if cell["kind"] == "flop" else cell["area"]
    total = Counter()
    for row in rows.values():
        total.update(row)
    if total["cells"] == 0:
        fail(f"no standard cells under {args.design}")

    print(f"{args.design}, synthesized netlist {args.netlist}")
    table = []
    for unit, row in list(rows.items()) + [("Total", total)]:
        table.append((unit, row["cells"], row["cells"] - row["buffer"] - row["tie"], row["flop"],
                      round(row["area"]), round(row["scan area"])))
    print_table(("Unit", "Cells", "Logic cells", "Flops", "Area (um²)", "At scan area (um²)"), table)
    print(f"buffers {total['buffer']:,}, inverters {total['inverter']:,}, ties {total['tie']:,}, "
          f"clock gates {total['clock gate']:,}, latches {total['latch']:,}")
    print("macros: " + (", ".join(f"{count} {name}" for name, count in sorted(macros.items())) or "none"))

    if args.figures:
        figures = read_figures(args.figures)
        compare(figures, "synth_cells", total["cells"])
        compare(figures, "logic_cells", total["cells"] - total["buffer"] - total["tie"])


# FINAL LAYOUT
def placed(args):
    masters = read_lef(args.lef)
    modules = read_netlist(args.netlist, args.design)
    synthesized_names = {path for master, path in flatten(modules, args.design)
                         if master not in modules and masters.get(master, {}).get("class", "").startswith("CORE")}

    counts = Counter()
    area = Counter()
    unknown = []
    for name, master in read_def_components(args.def_file):
        if master not in masters:
            fail(f"{master} is in no LEF given")
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            origin = "macros"
        elif any(word in kind for word in ("SPACER", "WELLTAP", "DECAP")):
            origin = "fill, tap and decap"
        elif "ANTENNA" in kind:
            origin = "antenna diodes"
        elif name in synthesized_names:
            origin = "kept from synthesis"
        elif re.search(r"_tie(hi|lo)$", master):
            origin = "tie cells"
        else:
            base = name.rsplit("/", 1)[-1]
            origin = next((row for row, pattern in ADDED if pattern.search(base)), None)
            if origin is None:
                unknown.append(f"{name} ({master})")
                continue
        counts[origin] += 1
        area[origin] += masters[master]["area"]
    if unknown:
        fail(f"{len(unknown)} added cells of unknown origin, first {unknown[0]}")

    placed_cells = sum(counts[row] for row in PLACED_ROWS)
    placed_area = sum(area[row] for row in PLACED_ROWS)
    print(f"{args.design}, final layout {args.def_file}")
    table = [("synthesized", len(synthesized_names), ""),
             ("removed or restructured", counts["kept from synthesis"] - len(synthesized_names), "")]
    table += [(row, counts[row], round(area[row])) for row in PLACED_ROWS]
    table += [("placed cells", placed_cells, round(placed_area)),
              ("fill, tap and decap", counts["fill, tap and decap"], round(area["fill, tap and decap"])),
              ("macros", counts["macros"], round(area["macros"]))]
    print_table(("Cells", "Count", "Area (um²)"), table)

    if args.figures:
        figures = read_figures(args.figures)
        compare(figures, "placed_cells", placed_cells)
        compare(figures, "cell_area_um2", round(placed_area, 2), tolerance=1)


def print_table(header, rows):
    text = [header] + [tuple(f"{c:,}" if isinstance(c, int) else c for c in row) for row in rows]
    widths = [max(len(row[i]) for row in text) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for number, row in enumerate(text):
        print("  ".join(cell.ljust(width) if i == 0 else cell.rjust(width)
                        for i, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if number == 0:
            print(rule)
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Cells, flops and area by unit and by layout origin.")
    commands = parser.add_subparsers(dest="command", required=True)

    synth = commands.add_parser("synth", help="cells, flops and area by unit of a synthesized netlist")
    synth.add_argument("--design", required=True, choices=sorted(UNITS))
    synth.add_argument("--netlist", required=True)
    synth.add_argument("--liberty", required=True)
    synth.add_argument("--figures", help="sign-off report.json whose synth_cells and logic_cells must agree")
    synth.set_defaults(run=synthesized)

    layout = commands.add_parser("placed", help="placed cells of a final DEF by the step that made them")
    layout.add_argument("--design", required=True, choices=sorted(UNITS))
    layout.add_argument("--netlist", required=True)
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--lef", required=True, nargs="+")
    layout.add_argument("--figures", help="sign-off report.json whose placed_cells and cell_area_um2 must agree")
    layout.set_defaults(run=placed)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
