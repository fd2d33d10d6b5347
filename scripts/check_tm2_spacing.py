#!/usr/bin/env python3
import argparse
import os
import sys
import tempfile

import klayout.db as db

GDS_LAYER = (134, 0)
LAYER_NAME = "TopMetal2"
WIDE = 5.0
SPACE = 5.0
RUN = 50.0


def default_tech_lef():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef")


def load(path, lefs):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if not path.lower().endswith(".def"):
        layout.read(path, options)
        return layout
    options.lefdef_config.lef_files = lefs or [default_tech_lef()]
    options.lefdef_config.read_lef_with_def = False
    # The cells of a DEF are not needed here, and KLayout warns of each one that
    # has no LEF, so its messages are held back unless the read fails.
    sys.stdout.flush()
    saved = [os.dup(1), os.dup(2)]
    with tempfile.TemporaryFile() as messages:
        os.dup2(messages.fileno(), 1)
        os.dup2(messages.fileno(), 2)
        try:
            layout.read(path, options)
        except RuntimeError:
            os.dup2(saved[1], 2)
            messages.seek(0)
            sys.stderr.write(messages.read().decode(errors="replace"))
            raise
        finally:
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for descriptor in saved:
                os.close(descriptor)
    return layout


def top_metal2(layout):
    # DEF layers carry the LEF name, GDS layers the kit's number.
    region = db.Region()
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        by_number = (info.layer, info.datatype) == GDS_LAYER and not info.name
        by_name = info.name == LAYER_NAME or info.name == LAYER_NAME + ".PIN"
        if by_number or by_name:
            region.insert(db.Region(top.begin_shapes_rec(index)))
    return region.merged()


def main():
    parser = argparse.ArgumentParser(
        description="TopMetal2 lines wider than 5 um that run side by side for over 50 um must be 5 um apart.")
    parser.add_argument("layout", help="DEF or GDS")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF for a DEF (default the kit's)")
    parser.add_argument("--show", type=int, default=10, help="violations to list")
    args = parser.parse_args()

    layout = load(args.layout, args.lef)
    dbu = layout.dbu
    metal = top_metal2(layout)
    if metal.is_empty():
        print(f"{args.layout}: no {LAYER_NAME} shapes", file=sys.stderr)
        return 2

    # Opening by half the width keeps only the parts wider than 5 um. The wide
    # parts share edges with the metal they come from, so shielding is turned off,
    # or those edges would hide every neighbour. Each gap is then found from both
    # sides and counted once.
    half = int(round(WIDE / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(
        wide, int(round(SPACE / dbu)), False, db.Metrics.Projection, None,
        int(round(RUN / dbu)) + 1, None, False)
    gaps = {}
    for pair in pairs.each():
        gaps.setdefault(pair.bbox(), pair.distance() * dbu)

    print(f"{args.layout}: {metal.count()} {LAYER_NAME} shapes, {wide.count()} wider than {WIDE:g} um, "
          f"{len(gaps)} closer than {SPACE:g} um over more than {RUN:g} um")
    for box, gap in sorted(gaps.items(), key=lambda item: (item[0].bottom, item[0].left))[:args.show]:
        print(f"  {gap:.3f} um at ({box.left * dbu:.2f} {box.bottom * dbu:.2f}) ({box.right * dbu:.2f} {box.top * dbu:.2f})")
    return 1 if gaps else 0


if __name__ == "__main__":
    sys.exit(main())
