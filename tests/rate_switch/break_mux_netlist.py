#!/usr/bin/env python3
"""Copy a routed port netlist with a rate mux that no longer waits for the other side's enable to fall.

Each side's enable flip-flop sees the other side's enable through a two-stage synchronizer. At the cell that
drives each enable's D pin, the input that carries the synchronizer's output (its QN, or QN through one
inverter) is tied to the value of the other enable seen low, which is what the RTL's broken case (enable as
soon as the select arrives) does. The synchronizer's other loads, such as the port registers' view of the
mux, keep their nets.
"""
import argparse
import re
import sys

# Enable flip-flop and the synchronizer of the other side's enable
ENABLES = (("u_rate_mux/on_full", "u_rate_mux/u_sync_half_on/"),
           ("u_rate_mux/on_half", "u_rate_mux/u_sync_full_on/"))


def instances(lines):
    """(first line, last line, cell type, name, {pin: net}) of every instance, one pin a line after the first"""
    found = []
    number = 0
    while number < len(lines):
        start = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", lines[number])
        if not start:
            number += 1
            continue
        last = number
        while not lines[last].rstrip().endswith(");"):
            last += 1
        text = "".join(lines[number:last + 1])
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", text))
        found.append((number, last, start.group(1), start.group(2).lstrip("\\"), pins))
        number = last + 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as text:
        lines = text.readlines()
    cells = instances(lines)
    drivers = {}
    for cell in cells:
        for pin in ("Y", "QN", "Q"):
            if pin in cell[4]:
                drivers[cell[4][pin]] = cell

    for enable, synchronizer in ENABLES:
        flops = [cell for cell in cells if cell[3].startswith(enable + "$") or cell[3] == enable]
        stages = [cell for cell in cells if cell[3].startswith(synchronizer + "sync_stage2")]
        if len(flops) != 1 or len(stages) != 1 or "QN" not in stages[0][4]:
            sys.exit(f"break_mux_netlist: no single {enable} flip-flop and {synchronizer}sync_stage2 with QN")
        inverted = stages[0][4]["QN"]
        seen = {cell[4]["Y"] for cell in cells if cell[2].startswith("INVx") and cell[4].get("A") == inverted}
        gate = drivers.get(flops[0][4].get("D"))
        if gate is None:
            sys.exit(f"break_mux_netlist: no cell drives the D pin of {enable}")
        first, last = gate[0], gate[1]
        tied = 0
        for pin, net in gate[4].items():
            if pin in ("Y", "QN", "Q"):
                continue
            value = "1'b1" if net == inverted else "1'b0" if net in seen else None
            if value is None:
                continue
            for number in range(first, last + 1):
                lines[number] = re.sub(rf"\.{pin}\(\s*{re.escape(net)}\s*\)", f".{pin}({value})", lines[number])
            tied += 1
            print(f"break_mux_netlist: pin {pin} of {gate[3]}, the D driver of {enable}, tied to {value}")
        if tied != 1:
            sys.exit(f"break_mux_netlist: {tied} inputs of {gate[3]} carry {synchronizer}sync_stage2, not one")

    with open(arguments.output, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
