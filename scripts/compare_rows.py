#!/usr/bin/env python3
"""Compare the rows of a routed DEF with those of a frame DEF.

The sign-off's [frozen] table keeps a level's pins, pin order and outline (die and core). This check keeps
its rows too: every ROW statement of the frame (name, site, origin, orientation, count and step) must
stand in the layout, and the layout may have no other row. The DEF units of both must agree.

Usage: compare_rows.py FRAME.def LAYOUT.def
Exits 0 when the rows are equal, 1 when they differ, 2 when a file has no UNITS or no ROW statement.
"""
import re
import sys

ROW = re.compile(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;")
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")


def read(path):
    units, rows, stray = None, {}, []
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    stray.append(line.strip())
                    continue
                name, *rest = match.groups()
                rows[name] = tuple(rest)
            elif units is None:
                match = UNITS.match(line)
                if match:
                    units = int(match.group(1))
    return units, rows, stray


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    frame_path, layout_path = sys.argv[1:]
    frame_units, frame, frame_stray = read(frame_path)
    units, layout, stray = read(layout_path)
    for path, file_units, rows, unread in ((frame_path, frame_units, frame, frame_stray),
                                           (layout_path, units, layout, stray)):
        if file_units is None or not rows or unread:
            print(f"FAIL {path}: units {file_units}, {len(rows)} rows read, {len(unread)} ROW lines not read")
            for line in unread[:3]:
                print(f"  not read: {line}")
            return 2
    if frame_units != units:
        print(f"FAIL the DEF units differ: {frame_units} in the frame, {units} in the layout")
        return 1
    missing = sorted(set(frame) - set(layout))
    extra = sorted(set(layout) - set(frame))
    changed = sorted(name for name in set(frame) & set(layout) if frame[name] != layout[name])
    for name in missing[:5]:
        print(f"FAIL row {name} of the frame is missing")
    for name in extra[:5]:
        print(f"FAIL row {name} is not in the frame")
    for name in changed[:5]:
        print(f"FAIL row {name}: {' '.join(v or '-' for v in layout[name])} "
              f"against the frame's {' '.join(v or '-' for v in frame[name])}")
    if missing or extra or changed:
        print(f"Rows: FAIL, {len(missing)} missing, {len(extra)} added, {len(changed)} changed "
              f"of the frame's {len(frame)}")
        return 1
    print(f"Rows: pass, the layout's {len(layout)} rows equal the frame's (site, origin, orientation, count, step)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
