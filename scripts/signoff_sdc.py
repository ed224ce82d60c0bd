"""Budget references and standalone constraints from a sign-off run's timing sessions."""
import re
import sys
from collections import Counter
from pathlib import Path

USAGE = ("usage: signoff_sdc.py references EFFECTIVE_SDC"
         " | standalone SDC EFFECTIVE_SDC TITLE OUT [NAME=VALUE ...] | same WRITTEN EFFECTIVE_SDC")

DELAY = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{([^}]*)\}\].*"
                   r"-reference_pin \[get_pins \{([^}]*)\}\]")
SOURCE_BESIDE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
SOURCE = re.compile(r"^\s*source\s+(.*)$")
HELPER = "sdc.tcl"
MEAN = re.compile(r"\[at_mean_arrival (\w+)\]")
# Sign-off gives its variables both in the environment and as Tcl globals.
ENVIRONMENT_TEST = re.compile(r"\[info exists (?:::)?(?:env\(([^()]+)\)|(SIGNOFF_\w+))\]")
ENVIRONMENT_READ = re.compile(r"\$(?:::)?(?:env\(([^()]+)\)|(SIGNOFF_\w+))")
ENVIRONMENT_LEFT = re.compile(r"\benv\b|\$\{(?:::)?SIGNOFF_|\b(?:global|upvar)\b.*\bSIGNOFF_")
VARIABLE = re.compile(r"^([A-Z][A-Z0-9_]*)=([\w.-]+)$")
TIMES = ("create_clock", "set_clock_uncertainty", "set_clock_latency", "set_input_delay", "set_output_delay",
         "set_max_delay", "set_min_delay")
KEPT = TIMES + ("set_false_path", "set_multicycle_path", "set_case_analysis", "set_load", "set_timing_derate",
                "set_driving_cell", "set_clock_groups", "set_disable_timing", "set_propagated_clock")
SET_ASIDE = ("current_design",)
NUMBER = re.compile(r"(?<![\w\[.])(-?\d+\.\d+|-?\d+)(?![\w\]])")


def references(effective):
    found = {}
    if not Path(effective).is_file():
        sys.exit(f"{effective}: no such file; sign-off has not timed this mode and corner")
    for line in Path(effective).read_text().splitlines():
        match = DELAY.match(line)
        if match:
            found.setdefault(match.group(2), set()).add(match.group(3))
    if not found:
        sys.exit(f"{effective}: no port delay with a reference pin")
    for clock, pins in found.items():
        if len(pins) != 1:
            sys.exit(f"{effective}: {clock} has {len(pins)} reference pins: {' '.join(sorted(pins))}")
    return {clock: pins.pop() for clock, pins in found.items()}


def inline(path, pins, used, environment, read, lines):
    lines.append(f"# from {path.name}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        beside = SOURCE_BESIDE.match(line)
        other = SOURCE.match(line)
        if beside:
            inline(path.parent / beside.group(1), pins, used, environment, read, lines)
            lines.append(f"# back in {path.name}")
        elif other and Path(other.group(1).strip()).name == HELPER:
            lines.append("# The budget references below are the pins that sign-off chose.")
        elif other:
            sys.exit(f"{path}:{number}: unparsed source line: {line.strip()}")
        else:
            if "mean_clock_arrival" in line:
                sys.exit(f"{path}:{number}: mean_clock_arrival has no fixed form: {line.strip()}")

            def resolve(match):
                clock = match.group(1)
                if clock not in pins:
                    sys.exit(f"{path}:{number}: sign-off gave {clock} no reference pin")
                used.add(clock)
                return f"[list -clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]]"

            # The chip reads these files without sign-off's variables, so each environment read becomes a
            # read of the values that sign-off set at this corner, written into the file.
            def test(match):
                name = match.group(1) or match.group(2)
                read.add(name)
                return f"[dict exists $signoff_environment {name}]"

            def value(match):
                name = match.group(1) or match.group(2)
                if not name.startswith("$") and name not in environment:
                    sys.exit(f"{path}:{number}: reads {name}, which sign-off does not set: {line.strip()}")
                read.add(name)
                return f"[dict get $signoff_environment {name}]"

            line = ENVIRONMENT_READ.sub(value, ENVIRONMENT_TEST.sub(test, line))
            if not line.lstrip().startswith("#") and ENVIRONMENT_LEFT.search(line):
                sys.exit(f"{path}:{number}: unparsed environment read: {line.strip()}")
            lines.append(MEAN.sub(resolve, line))


def standalone(sdc, effective, title, out, *variables):
    environment = {}
    for variable in variables:
        match = VARIABLE.match(variable)
        if not match:
            sys.exit(f"not a NAME=VALUE variable of sign-off: {variable}")
        environment[match.group(1)] = match.group(2)
    pins = references(effective)
    used = set()
    read = set()
    body = []
    inline(Path(sdc), pins, used, environment, read, body)
    unused = sorted(set(pins) - used)
    if unused:
        sys.exit(f"{sdc}: sign-off counted {' '.join(unused)} from a reference pin, but the text never does")
    lines = [f"# {title}",
             "# Generated by scripts/signoff_sdc.py from the committed constraints and the sign-off run's",
             f"# {effective}", ""]
    if read:
        if not environment:
            sys.exit(f"{sdc}: reads {' '.join(sorted(read))} from the environment, and no variables of sign-off"
                     " were given")
        pairs = " ".join(f"{name} {environment[name]}" for name in sorted(environment))
        lines += ["# The variables that sign-off set at this corner, which the constraints below read in place of",
                  "# the environment",
                  f"set signoff_environment {{{pairs}}}", ""]
    Path(out).write_text("\n".join(lines + body) + "\n")


def constraints(path, scale):
    if not Path(path).is_file():
        sys.exit(f"{path}: no such file")
    found = []
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    for line in text.splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        command = line.split(" ", 1)[0]
        if command in SET_ASIDE:
            continue
        if command not in KEPT:
            sys.exit(f"{path}: no comparison for {command}: {line.strip()[:120]}")
        line = line.replace(" -add_delay", "").replace("\\/", "/").strip()
        factor = scale if command in TIMES else 1.0
        found.append(NUMBER.sub(lambda match: f"{float(match.group(1)) * factor:.4f}", line))
    return Counter(found)


def same(written, effective):
    ours = constraints(written, 0.001)
    theirs = constraints(effective, 1.0)
    if not theirs:
        sys.exit(f"{effective}: no constraints")
    if ours != theirs:
        extra = sorted((ours - theirs).elements())
        missing = sorted((theirs - ours).elements())
        commands = sorted({line.split(" ", 1)[0] for line in extra + missing})
        report = [f"{written} differs from {effective} in {', '.join(commands)}"]
        for command in commands:
            only_ours = [line for line in extra if line.split(" ", 1)[0] == command]
            only_theirs = [line for line in missing if line.split(" ", 1)[0] == command]
            report.append(f"  {command}: {len(only_ours)} lines only in ours, such as {only_ours[:1]}, and "
                          f"{len(only_theirs)} only in sign-off's, such as {only_theirs[:1]}")
        sys.exit("\n".join(report))
    counts = Counter(line.split(" ", 1)[0] for line in ours.elements())
    print(f"{written}: the {sum(ours.values())} constraints that sign-off read, "
          f"{counts['set_clock_latency']} of them set_clock_latency")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "references":
        for clock, pin in sorted(references(sys.argv[2]).items()):
            print(clock, pin)
    elif len(sys.argv) >= 6 and sys.argv[1] == "standalone":
        standalone(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "same":
        same(*sys.argv[2:])
    else:
        sys.exit(USAGE)
