#!/usr/bin/env python3
"""Copy a routed port netlist with a rate mux that no longer waits for the other side's enable to fall.

Each side's enable flip-flop sees the other side's enable through a two-stage synchronizer. Every load of the
second stage's inverted output is tied to 1, as if the other enable were always seen low, which is what the
RTL's broken case (enable as soon as the select arrives) does.
"""
import argparse
import re
import sys

SYNCHRONIZERS = ("u_rate_mux/u_sync_half_on/", "u_rate_mux/u_sync_full_on/")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as text:
        lines = text.readlines()

    # Instances span several lines, one pin a line after the first
    nets = {}
    for number, line in enumerate(lines):
        for synchronizer in SYNCHRONIZERS:
            if re.match(rf"\s*\w+\s+\\{re.escape(synchronizer)}sync_stage2\S*\s", line):
                for following in lines[number:number + 8]:
                    found = re.search(r"\.QN\(([^()]+?)\s*\)", following)
                    if found:
                        nets[synchronizer] = found.group(1)
                        break
    missing = [name for name in SYNCHRONIZERS if name not in nets]
    if missing:
        sys.exit(f"break_mux_netlist: no second stage with QN in {arguments.netlist} for {' '.join(missing)}")

    tied = {name: 0 for name in SYNCHRONIZERS}
    for number, line in enumerate(lines):
        for synchronizer, net in nets.items():
            pattern = rf"\.(\w+)\({re.escape(net)}\s*\)"
            for pin in re.findall(pattern, line):
                if pin != "QN":
                    tied[synchronizer] += 1
            lines[number] = re.sub(pattern, lambda match: match.group(0) if match.group(1) == "QN"
                                   else f".{match.group(1)}(1'b1)", lines[number])
            line = lines[number]

    with open(arguments.output, "w") as out:
        out.writelines(lines)
    for synchronizer, net in nets.items():
        print(f"break_mux_netlist: {tied[synchronizer]} loads of {synchronizer}sync_stage2 ({net}) tied to 1")
    if not all(tied.values()):
        sys.exit("break_mux_netlist: a synchronizer output has no load")


if __name__ == "__main__":
    main()
