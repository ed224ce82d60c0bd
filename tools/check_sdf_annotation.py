#!/usr/bin/env python3
"""Read poppy's SDF summaries in a bench log and fail unless every cell, path delay and wire delay was applied.

Timing checks are only counted, and their violations reported: the rate-switch cell models carry none, so
only the memories' checks apply.
"""
import argparse
import re
import sys

SUMMARY = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<value>\w+), scope (?P<scope>\S+)\): "
    r"cells (?P<matched>\d+)/(?P<cells>\d+) matched \((?P<missing>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<paths>\d+) \((?P<paths_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\);"
    r".* parse errors (?P<errors>\d+);")
VIOLATIONS = re.compile(r"^\[tchk\] timing checks \([^)]*\): (\d+) violation\(s\) on (\d+) instance\(s\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--files", type=int, required=True, help="SDF annotations the run must show")
    arguments = parser.parse_args()

    failures = []
    seen = 0
    with open(arguments.log, errors="replace") as text:
        for line in text:
            violations = VIOLATIONS.match(line)
            if violations:
                print(f"  timing check violations: {violations.group(1)} on {violations.group(2)} instances")
            if not line.startswith("[sdf]"):
                continue
            match = SUMMARY.match(line)
            if not match:
                failures.append(f"unparsed summary: {line.strip()[:200]}")
                continue
            seen += 1
            n = {key: int(value) for key, value in match.groupdict().items() if value.isdigit()}
            print(f"  {match['scope']} ({match['value']}): cells {n['matched']} of {n['cells']}, "
                  f"IOPATH {n['paths_applied']} of {n['paths']}, INTERCONNECT {n['wires_applied']} of {n['wires']}, "
                  f"timing checks {n['checks_applied']} of {n['checks']}")
            if (n["matched"] != n["cells"] or n["missing"] or n["mismatch"] or n["paths_applied"] != n["paths"]
                    or n["wires_applied"] != n["wires"] or n["unresolved"] or n["errors"]):
                failures.append(f"{match['scope']}: not every cell, path or wire annotated")
    if seen != arguments.files:
        failures.append(f"{seen} SDF summaries, {arguments.files} expected")

    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"SDF annotation {'FAIL' if failures else 'PASS'}: {seen} files")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
