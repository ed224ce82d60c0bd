#!/usr/bin/env python3
"""Power window of the workload run: the window of a sign-off configuration, the RTL run's activity in bins
over it, and the clock counts of a sign-off activity run against it.

Usage: power_window.py plusargs CONFIG
       power_window.py bins CONFIG RUN_LOG [--exit-status N]
       power_window.py activity CONFIG RUN_FOLDER
"""
import argparse
import re
import sys
import tomllib
from pathlib import Path

CCLK_NS = 0.891
FULL_NS = 0.891
HALF_NS = 1.782
HCLK_NS = 4.0
CROSSING_NS = 28 * CCLK_NS
PORTS = 8
LANES = 9

# A bin may hold no fewer stub cycles than this share of the window's mean, and the mean no fewer than this
# share of the cclk cycles
SUSTAINED = 0.9
LOADED = 0.9


class CheckError(Exception):
    pass


def window(config):
    """from_ns and to_ns of the [power] table, in the file or the files it includes"""
    found = {}

    def read(path):
        try:
            data = tomllib.loads(Path(path).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CheckError(f"can't read {path}: {error}")
        for key in ("from_ns", "to_ns"):
            if key in data.get("power", {}):
                if key in found:
                    raise CheckError(f"{path} sets [power] {key} again")
                found[key] = (data["power"][key], path)
        includes = data.get("include", [])
        for name in [includes] if isinstance(includes, str) else includes:
            read(name)

    read(config)
    times = []
    for key in ("from_ns", "to_ns"):
        if key not in found:
            raise CheckError(f"{config} sets no [power] {key}")
        value, path = found[key]
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise CheckError(f"[power] {key} in {path} is {value!r}, not a time in ns")
        times.append(float(value))
    if times[1] - times[0] < 50.0:
        raise CheckError(f"the window of {config} runs from {times[0]} to {times[1]} ns, less than a bin")
    return times


def read_lines(path):
    try:
        return Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")


def verdict(findings, passed):
    """Findings, the first 40 of them listed, and the one-line verdict"""
    for finding in findings[:40]:
        print(f"  {finding}")
    if len(findings) > 40:
        print(f"  ... {len(findings) - 40} more")
    if findings:
        more = f" (and {len(findings) - 1} more)" if len(findings) > 1 else ""
        print(f"POWER WINDOW FAIL: {findings[0]}{more}")
        return 1
    print(passed)
    return 0


# RTL run
BIN_LINE = re.compile(
    r"WINDOW BIN (\d+) ([\d.]+) ([\d.]+) cclk=([\d,]+) full=([\d,]+) half=([\d,]+) valid=([\d,]+) "
    r"lanes=([\d,]+) hclk=(\d+) sector_packets=(\d+),(\d+) sector_stubs=(\d+),(\d+)$")
HEAD_LINE = re.compile(r"WINDOW from ([\d.]+) to ([\d.]+) ns, (\d+) bins of 50\.0 ns$")
END_LINE = re.compile(r"WINDOW END ([\d.]+)$")


def numbers(text, count):
    values = [int(word) for word in text.split(",")]
    if len(values) != count:
        raise CheckError(f"{len(values)} counts where {count} were expected")
    return values


def read_bins(path):
    head, end, bench, bins = None, None, None, []
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("WINDOW RUN ENDED"):
            raise CheckError(f"{path}: the run ended at {line.split(' at ', 1)[1]}")
        if line.startswith("WINDOW"):
            match = HEAD_LINE.match(line) or BIN_LINE.match(line) or END_LINE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: can't read '{line[:100]}'")
            if match.re is HEAD_LINE:
                head = (float(match[1]), float(match[2]), int(match[3]))
            elif match.re is END_LINE:
                end = float(match[1])
            else:
                try:
                    bins.append({
                        "index": int(match[1]), "start": float(match[2]), "end": float(match[3]),
                        "cclk": numbers(match[4], PORTS), "full": numbers(match[5], PORTS),
                        "half": numbers(match[6], PORTS), "valid": numbers(match[7], PORTS),
                        "lanes": numbers(match[8], PORTS * LANES), "hclk": int(match[9]),
                        "packets": [int(match[10]), int(match[11])], "stubs": [int(match[12]), int(match[13])]})
                except CheckError as error:
                    raise CheckError(f"{path}:{number}: {error}")
        elif line.startswith("BENCH "):
            bench = line.strip()
    if head is None:
        raise CheckError(f"{path} has no WINDOW line: the monitor did not start")
    if end is None:
        raise CheckError(f"{path} has no WINDOW END line: the run ended before the window did")
    if len(bins) != head[2] or [b["index"] for b in bins] != list(range(head[2])):
        raise CheckError(f"{path} has {len(bins)} bins where the monitor announced {head[2]}")
    return head, bench, bins


def spread(values):
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low}-{high}"


def judge_bins(config, log, exit_status):
    start, end = window(config)
    head, bench, bins = read_bins(log)
    findings = []
    if abs(head[0] - start) > 1e-3 or abs(head[1] - end) > 1e-3:
        findings.append(f"the run's window of {head[0]} to {head[1]} ns is not the configuration's "
                        f"{start} to {end} ns")
    if bench != "BENCH PASS":
        findings.append(f"the bench ends with '{bench or 'no verdict'}'")
    if exit_status != 0:
        findings.append(f"the simulator exits with {exit_status}")
    length = end - start

    # Clocks, pro rata in a partial bin
    for b in bins:
        span = b["end"] - b["start"]
        name = f"{b['start']:.1f}-{b['end']:.1f} ns"
        for clock, period in (("cclk", CCLK_NS), ("full", FULL_NS), ("half", HALF_NS)):
            for port, count in enumerate(b[clock]):
                if abs(count - span / period) > 1.0:
                    label = {"full": "lclk_full", "half": "lclk_half"}.get(clock, clock)
                    findings.append(f"port {port} {label} has {count} rising edges in {name}, "
                                    f"expected {span / period:.1f}")
        if abs(b["hclk"] - span / HCLK_NS) > 1.0:
            findings.append(f"hclk has {b['hclk']} rising edges in {name}, expected {span / HCLK_NS:.1f}")

    # Port stub rates against each port's own mean. A partial bin shorter than a crossing can hold a lane's
    # whole gap between frames, so it is judged on its clocks alone.
    judged = [b for b in bins if b["end"] - b["start"] >= CROSSING_NS]
    cycles = [sum(b["cclk"][port] for b in bins) for port in range(PORTS)]
    valid = [sum(b["valid"][port] for b in bins) for port in range(PORTS)]
    lowest = []
    for port in range(PORTS):
        share = valid[port] / cycles[port] if cycles[port] else 0.0
        if share < LOADED:
            findings.append(f"port {port} stub_valid is high in {share:.1%} of the window's cclk cycles, "
                            f"under {LOADED:.0%}")
        per_ns = valid[port] / length
        worst = None
        for b in judged:
            span = b["end"] - b["start"]
            ratio = b["valid"][port] / (per_ns * span) if per_ns > 0 else 0.0
            if worst is None or ratio < worst[0]:
                worst = (ratio, b)
            if ratio < SUSTAINED:
                findings.append(f"port {port} stub_valid: {b['valid'][port]} cycles in "
                                f"{b['start']:.1f}-{b['end']:.1f} ns, {ratio:.0%} of the port's mean")
        lowest.append(worst)

    # Lanes and sector streams
    stream_per_ns = [sum(b["stubs"][s] for b in bins) / length for s in range(2)]
    for b in judged:
        span = b["end"] - b["start"]
        name = f"{b['start']:.1f}-{b['end']:.1f} ns"
        for lane, count in enumerate(b["lanes"]):
            if count == 0:
                findings.append(f"port {lane // LANES} lane {lane % LANES} emits no stub in {name}")
        for stream in range(2):
            if b["packets"][stream] == 0:
                findings.append(f"sector {stream} closes no packet in {name}")
            if stream_per_ns[stream] == 0 or b["stubs"][stream] < SUSTAINED * stream_per_ns[stream] * span:
                findings.append(f"sector {stream} carries {b['stubs'][stream]} stubs in {name}, under "
                                f"{SUSTAINED:.0%} of its mean")

    # Table
    print(f"Power window {start:.1f} to {end:.1f} ns of the workload run ({config}), {len(bins)} bins of "
          f"50 ns, {len(judged)} of them a crossing or longer and judged on stubs as well")
    print()
    print(f"{'bin (ns)':<16}{'cclk':>6}{'full':>6}{'half':>6}{'hclk':>6}  {'stub_valid cycles, ports 0-7':<34}"
          f"{'lane min':>9}{'packets':>9}{'stubs':>9}")
    for b in bins:
        ports = " ".join(f"{count:>3}" for count in b["valid"])
        print(f"{b['start']:.0f}-{b['end']:<11.0f}{spread(b['cclk']):>6}{spread(b['full']):>6}"
              f"{spread(b['half']):>6}{b['hclk']:>6}  {ports:<34}{min(b['lanes']):>9}"
              f"{b['packets'][0]:>5},{b['packets'][1]:<3}{b['stubs'][0]:>5},{b['stubs'][1]:<3}")
    print()
    print(f"{'port':<6}{'cclk':>6}{'full':>6}{'half':>6}{'stub_valid':>12}{'share':>8}{'per bin':>9}"
          f"{'lowest bin':>22}{'fewest lane stubs':>19}")
    for port in range(PORTS):
        ratio, b = lowest[port]
        fewest = min(min(x["lanes"][port * LANES:(port + 1) * LANES]) for x in judged) if judged else 0
        print(f"{port:<6}{cycles[port]:>6}{sum(x['full'][port] for x in bins):>6}"
              f"{sum(x['half'][port] for x in bins):>6}{valid[port]:>12}"
              f"{valid[port] / cycles[port] if cycles[port] else 0.0:>8.1%}{valid[port] / length * 50.0:>9.2f}"
              f"{b['valid'][port]:>6} at {b['start']:.0f} ({ratio:.1%}){fewest:>19}")
    print()
    return verdict(findings, "POWER WINDOW PASS")


# Sign-off activity run
# The run's SIGNOFF clock lines give each clock's period, but count its edges over the whole run, so the
# edges in the window come from the clock's transitions per second in activity.tcl.
CLOCK_LINE = re.compile(r"SIGNOFF clock (\S+) ([\d.]+) (\d+)$")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
STUB_VALID = re.compile(r"(u_port\d+\.)?stub_valid$")


def judge_activity(config, folder):
    start, end = window(config)
    length = end - start
    level = Path(folder).name
    log = Path(folder) / "activity" / "run.log"
    clocks = {}
    for number, line in enumerate(read_lines(log), 1):
        if line.startswith("SIGNOFF clock"):
            match = CLOCK_LINE.match(line)
            if not match:
                raise CheckError(f"{log}:{number}: can't read '{line}'")
            clocks.setdefault(match[1], set()).add((float(match[2]), int(match[3])))
    if not clocks:
        raise CheckError(f"{log} has no SIGNOFF clock line")

    densities = Path(folder) / "activity" / "activity.tcl"
    activity = {}
    for number, line in enumerate(read_lines(densities), 1):
        if line.startswith('set "::so::activity('):
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise CheckError(f"{densities}:{number}: can't read '{line[:100]}'")
            try:
                activity[match[1]] = (float(match[2]), float(match[3]))
            except ValueError:
                raise CheckError(f"{densities}:{number}: can't read '{line[:100]}'")
    if not activity:
        raise CheckError(f"{densities} sets no activity")

    findings = []
    for wanted in ("cclk", "lclk_full", "lclk_half"):
        if not any(name.startswith(wanted) for name in clocks):
            findings.append(f"{level}: no SIGNOFF clock line of {wanted}")
    print(f"Clocks of {level} over the window {start:.1f} to {end:.1f} ns ({config})")
    print()
    print(f"{'clock':<14}{'period (ns)':>12}{'whole run':>11}{'per second':>13}{'in window':>11}{'window':>9}")
    for name, seen in sorted(clocks.items()):
        if name not in activity:
            findings.append(f"{level}: activity.tcl has no {name}")
            continue
        density, duty = activity[name]
        edges = density * length * 1e-9 / 2.0
        for period, count in sorted(seen):
            if period == 0.0:
                print(f"{name:<14}{'stopped':>12}{count:>11}{density:>13.5g}{edges:>11.1f}{0.0:>9.1f}")
                if name != "tclk" or count != 0 or density != 0.0:
                    findings.append(f"{level}: {name} has period 0 and {count} edges, {density:g} transitions a "
                                    f"second; only tclk may stand still")
                continue
            expected = length / period
            print(f"{name:<14}{period:>12.6f}{count:>11}{density:>13.5g}{edges:>11.1f}{expected:>9.1f}")
            if abs(edges - expected) > 1.0:
                findings.append(f"{level}: {name} toggles {density:g} times a second, {edges:.1f} rising edges "
                                f"in {length:.1f} ns where the window gives {expected:.1f} ({period} ns)")

    # The window must lie in the full-load phase
    valids = sorted(name for name in activity if STUB_VALID.match(name))
    if not valids:
        findings.append(f"{level}: activity.tcl has no stub_valid")
    print()
    for name in valids:
        duty = activity[name][1]
        print(f"{name:<20} high {duty:.1%} of the window")
        if duty < LOADED:
            findings.append(f"{level}: {name} is high {duty:.1%} of the window, under {LOADED:.0%}")
    print()
    lowest = min((activity[name][1] for name in valids), default=0.0)
    return verdict(findings, f"POWER WINDOW PASS: {level}, {len(clocks)} clocks within an edge of the window, "
                             f"stub_valid high {lowest:.1%} of it or more")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    plusargs = commands.add_parser("plusargs")
    plusargs.add_argument("config")
    bins = commands.add_parser("bins")
    bins.add_argument("config")
    bins.add_argument("log")
    bins.add_argument("--exit-status", type=int, default=0)
    activity = commands.add_parser("activity")
    activity.add_argument("config")
    activity.add_argument("folder")
    args = parser.parse_args()
    try:
        if args.command == "plusargs":
            start, end = window(args.config)
            print(f"+window_from_ns={start}\n+window_to_ns={end}")
            return 0
        if args.command == "bins":
            return judge_bins(args.config, args.log, args.exit_status)
        return judge_activity(args.config, args.folder)
    except CheckError as error:
        print(f"POWER WINDOW FAIL: {error}", file=sys.stderr if args.command == "plusargs" else sys.stdout)
        return 1


if __name__ == "__main__":
    sys.exit(main())
