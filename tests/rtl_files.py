#!/usr/bin/env python3
"""RTL files of a design description, read from an RTL folder: one "NAME PATH" a line.

NAME is the file as the description lists it (rtl/FILE), PATH the same file in the folder. Files of the folder
that the description does not list follow, so that a copy of rtl/ with modules added runs as it stands.
Usage: rtl_files.py DESIGN.json FOLDER
"""
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    design, folder = sys.argv[1], Path(sys.argv[2]).resolve()
    if not folder.is_dir():
        sys.exit(f"rtl_files: no RTL folder {folder}")
    listed = json.loads(Path(design).read_text())["files"]
    names = set()
    for name in listed:
        if not name.startswith("rtl/"):
            sys.exit(f"rtl_files: {design} lists {name}, outside rtl/")
        path = folder / name[len("rtl/"):]
        if not path.is_file():
            sys.exit(f"rtl_files: {path} is missing")
        names.add(path.name)
        print(name, path)
    for path in sorted(folder.glob("*.sv")):
        if path.name not in names:
            print(f"rtl/{path.name}", path)


if __name__ == "__main__":
    main()
