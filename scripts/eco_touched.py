#!/usr/bin/env python3
"""List the cells and nets that an ECO changed, from the netlists before and after it."""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = open(path).read()
    start = text.index(");", text.index("module")) + 2
    cells = {}
    for match in INSTANCE.finditer(text, start):
        master, instance, body = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        pins = {pin: name(net) for pin, net in PIN.findall(body)}
        cells[name(instance)] = (master, pins)
    return cells


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_touched.py BEFORE.v AFTER.v CELLS_OUT NETS_OUT")
    before = read_netlist(sys.argv[1])
    after = read_netlist(sys.argv[2])
    if not before or not after:
        sys.exit("eco_touched: a netlist holds no cells")

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(c for c in set(before) & set(after) if before[c][0] != after[c][0])

    # A net is touched where any of its connections differ.
    def connections(cells):
        nets = {}
        for cell, (master, pins) in cells.items():
            for pin, net in pins.items():
                nets.setdefault(net, set()).add((cell, pin))
        return nets

    nets_before = connections(before)
    nets_after = connections(after)
    touched = sorted(n for n in nets_after if nets_after[n] != nets_before.get(n))

    with open(sys.argv[3], "w") as out:
        for cell in added:
            out.write(f"added {cell} {after[cell][0]}\n")
        for cell in removed:
            out.write(f"removed {cell} {before[cell][0]}\n")
        for cell in resized:
            out.write(f"resized {cell} {before[cell][0]} {after[cell][0]}\n")
    with open(sys.argv[4], "w") as out:
        for net in touched:
            out.write(net + "\n")
    print(f"eco: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, {len(touched)} nets touched")


if __name__ == "__main__":
    main()
