#!/usr/bin/env python3
"""Runs the kit's DRC deck on windows of a GDS, for quick looks at the supply grid between sign-off runs.

Each window is clipped out flat, with the upper metal and via layers alone, and checked alone, so markers
at a window's edge can be artefacts of the cut.
Prints the markers of each rule and exits non-zero if any window has one.
"""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("deck")
    parser.add_argument("out")
    parser.add_argument("--window", action="append", nargs=4, type=float, required=True,
                        metavar=("X1", "Y1", "X2", "Y2"), help="window in um")
    parser.add_argument("--layers", nargs=2, type=int, default=(40, 95), metavar=("FIRST", "LAST"),
                        help="GDS layer numbers to keep, by default M4 to V9")
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    totals = {}
    for index, (x1, y1, x2, y2) in enumerate(arguments.window):
        box = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
        clip_index = layout.clip(top.cell_index(), box)
        clip_layout = db.Layout()
        clip_layout.dbu = layout.dbu
        clip_top = clip_layout.create_cell("WINDOW")
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if not arguments.layers[0] <= info.layer <= arguments.layers[1]:
                continue
            target = clip_layout.layer(info)
            region = db.Region(layout.cell(clip_index).begin_shapes_rec(layer_index))
            clip_top.shapes(target).insert(region)
        gds = os.path.join(arguments.out, "window_%d.gds" % index)
        report = os.path.join(arguments.out, "window_%d.lyrdb" % index)
        clip_layout.write(gds)
        subprocess.run([arguments.klayout, "-b", "-r", arguments.deck, "-rd", "in_gds=" + gds,
                        "-rd", "report_file=" + report], check=True, stdout=subprocess.DEVNULL)
        counts = {}
        for item in ElementTree.parse(report).getroot().iter("item"):
            category = item.findtext("category").strip("'")
            counts[category] = counts.get(category, 0) + 1
        print("window %d (%g %g %g %g): %s" % (index, x1, y1, x2, y2,
              ", ".join("%s %d" % entry for entry in sorted(counts.items())) or "clean"))
        for category, count in counts.items():
            totals[category] = totals.get(category, 0) + count
    return 1 if totals else 0


if __name__ == "__main__":
    sys.exit(main())
