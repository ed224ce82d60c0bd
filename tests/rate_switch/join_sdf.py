#!/usr/bin/env python3
"""Join the SDF of the top and of its hardened block for a simulation of the whole hierarchy.

The top's SDF times each block instance at its pins from the block's timing view, and ends the wires that
feed a block at the block's input pins, where the simulator has no cell to put the delay on. We leave out the
view's entries, since the block's own SDF is annotated inside every instance, and we carry each top wire on
to the cells inside the block that the pin feeds, adding the block's own wire from that pin. Those pin-to-cell
wires leave the block's SDF.
"""
import argparse
import re
import sys

INTERCONNECT = re.compile(r"^(\s*)\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
TRIPLE = re.compile(r"\(([^()]*)\)")
HIERARCHY = re.compile(r"(?<!\\)/")


def delays(text):
    """Rise and fall triples of an entry, each as three floats or None."""
    triples = []
    for value in TRIPLE.findall(text):
        parts = value.split(":") if value.strip() else ["", "", ""]
        if len(parts) == 1:
            parts = parts * 3
        triples.append([float(part) if part.strip() else None for part in parts])
    if len(triples) == 1:
        triples.append(triples[0])
    if len(triples) != 2:
        raise ValueError(f"delay list '{text}'")
    return triples


def add(first, second):
    def one(a, b):
        if a is None or b is None:
            return a if b is None else b
        return a + b
    return [[one(a, b) for a, b in zip(x, y)] for x, y in zip(first, second)]


def written(triples):
    return " ".join("(" + ":".join("" if value is None else f"{value:.4f}" for value in triple) + ")"
                    for triple in triples)


def cell_entries(lines):
    """Yields (lines, cell type) of each CELL entry and (line, None) of everything else."""
    depth = 0
    entry = None
    for line in lines:
        opening = depth
        depth += line.count("(") - line.count(")")
        if entry is None and opening == 1 and line.strip() == "(CELL":
            entry = [line]
        elif entry is not None:
            entry.append(line)
        else:
            yield [line], None
            continue
        if depth <= 1:
            cell_type = re.search(r'\(CELLTYPE\s+"([^"]*)"\)', "".join(entry[:3]))
            yield entry, cell_type.group(1) if cell_type else ""
            entry = None
    if entry is not None or depth != 0:
        raise ValueError("the file ends inside an entry")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="the block's own SDF")
    parser.add_argument("--block-type", required=True)
    parser.add_argument("--top-output", required=True)
    parser.add_argument("--block-output", required=True)
    arguments = parser.parse_args()

    # Block: wires from its input pins to the cells they feed
    loads = {}
    with open(arguments.block) as text, open(arguments.block_output, "w") as out:
        for line in text:
            wire = INTERCONNECT.match(line)
            if wire and not HIERARCHY.search(wire.group(2)):
                loads.setdefault(wire.group(2), []).append((wire.group(3), delays(wire.group(4))))
            else:
                out.write(line)
    if not loads:
        sys.exit(f"join_sdf: no wire from an input pin in {arguments.block}")

    # Top: wires into a block pin continue to the cells behind it. A pin with no cell behind it takes none.
    with open(arguments.top) as text:
        top = text.readlines()
    instances = set(re.findall(rf'\(CELLTYPE\s+"{re.escape(arguments.block_type)}"\)\s*\(INSTANCE\s+([^()\s]+)\)',
                               "".join(top)))
    views = joined = unused = 0
    with open(arguments.top_output, "w") as out:
        for entry, cell_type in cell_entries(top):
            if cell_type == arguments.block_type:
                views += 1
                continue
            for line in entry:
                wire = INTERCONNECT.match(line)
                target = HIERARCHY.split(wire.group(3)) if wire else []
                if len(target) != 2 or target[0] not in instances:
                    out.write(line)
                    continue
                instance, pin = target
                for load, block_delays in loads.get(pin, []):
                    out.write(f"{wire.group(1)}(INTERCONNECT {wire.group(2)} {instance}/{load} "
                              f"{written(add(delays(wire.group(4)), block_delays))})\n")
                    joined += 1
                unused += pin not in loads

    print(f"join_sdf: {views} {arguments.block_type} view entries left out, {joined} wires joined through "
          f"{len(loads)} block pins, {unused} wires into a pin with no cell behind it left out")
    if views != len(instances) or views == 0 or joined == 0:
        sys.exit(f"join_sdf: {len(instances)} instances of {arguments.block_type}, {views} view entries")


if __name__ == "__main__":
    main()
