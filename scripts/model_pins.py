"""Pin arcs of a block's timing model against the same arcs timed flat."""
import re
import sys
from bisect import bisect_left
from pathlib import Path

USAGE = ("usage: model_pins.py arcs MODEL.lib LOAD_FF | derate RAW.lib EARLY LATE MODEL.lib"
         " | compare OUT.rst TOLERANCE_PS UNCOMPARED_PINS LABEL:ARCS:FLAT ...")

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
KINDS = ("setup", "hold", "late", "early")
# Larger is worse for setup, hold and late; smaller for early
WORSE = {"setup": max, "hold": max, "late": max, "early": min}
KIND_NAMES = {"setup": "input setup", "hold": "input hold", "late": "output late", "early": "output early"}

# The model writer derates its checks but writes its clock-to-output and clock tree arcs without the
# derate. Those get the early or late factor here; an arc of any other type stops the step.
DELAY_SIDES = {"rising_edge": None, "falling_edge": None,
               "max_clock_tree_path": "late", "min_clock_tree_path": "early"}
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "min_pulse_width",
               "minimum_period"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')


def tokens(text):
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match or match.end() == at:
            if text[at:].strip():
                sys.exit(f"unparsed Liberty text at {text[at:at + 40]!r}")
            return
        at = match.end()
        comment, string, mark, joined, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif mark is not None:
            yield mark
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []


def parse(text):
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    at = 0
    while at < len(stream):
        word = stream[at]
        if word == "}":
            stack.pop()
            at += 1
        elif at + 1 < len(stream) and stream[at + 1] == ":":
            end = stream.index(";", at)
            stack[-1].attrs[word] = " ".join(stream[at + 2:end])
            at = end + 1
        elif at + 1 < len(stream) and stream[at + 1] == "(":
            end = stream.index(")", at)
            args = [one for one in stream[at + 2:end] if one != ","]
            if end + 1 < len(stream) and stream[end + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                at = end + 2
            else:
                stack[-1].attrs.setdefault(word, []).append(args)
                at = end + 1 + (end + 1 < len(stream) and stream[end + 1] == ";")
        else:
            sys.exit(f"unparsed Liberty word {word!r}")
    return root


def numbers(text):
    return [float(one) for one in text.replace("\\", " ").replace(",", " ").split()]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    at = min(max(bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[at - 1], axis[at]
    return at - 1, at, (point - low) / (high - low)


def lookup(table, templates, point):
    template = templates.get(table.args[0]) if table.args else None
    variables, axes = [], []
    for n in (1, 2):
        index = table.attrs.get(f"index_{n}") or (template.attrs.get(f"index_{n}") if template else None)
        if index is None:
            break
        variables.append(template.attrs[f"variable_{n}"] if template else "")
        axes.append(numbers(index[0][0]))
    rows = [numbers(row) for row in table.attrs["values"][0]]
    if not axes:
        return rows[0][0]
    where = [point[variable] for variable in variables]
    low1, high1, part1 = interpolate(axes[0], where[0])
    if len(axes) == 1:
        line = rows[0]
        return line[low1] + part1 * (line[high1] - line[low1])
    low2, high2, part2 = interpolate(axes[1], where[1])

    def row(n):
        return rows[n][low2] + part2 * (rows[n][high2] - rows[n][low2])
    return row(low1) + part1 * (row(high1) - row(low1))


def walk(group):
    for child in group.groups:
        yield child
        yield from walk(child)


def pin_load(pin, path, edge):
    # The timer adds an output's own capacitance, the block's wire to the pin, to the load outside.
    text = pin.attrs.get(f"{edge}_capacitance") or pin.attrs.get("capacitance")
    if text is None:
        sys.exit(f"{path}: output {pin.args[0]} has no capacitance")
    return float(text)


def model_arcs(path, load):
    root = parse(Path(path).read_text())
    library = next(group for group in root.groups if group.kind == "library")
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
             "total_output_net_capacitance": load}
    found = {}
    for pin in (group for group in walk(library) if group.kind == "pin"):
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            clock = timing.attrs.get("related_pin", "")
            tables = {group.kind: group for group in timing.groups}
            if kind in CHECKS:
                kind = CHECKS[kind]
                value = max(lookup(tables[name], templates, point)
                            for name in ("rise_constraint", "fall_constraint") if name in tables)
            elif kind == "rising_edge":
                kind = "early" if "sdf_cond" in timing.attrs else "late"
                values = [lookup(tables[name], templates, dict(point, total_output_net_capacitance=load
                                                                    + pin_load(pin, path, edge)))
                          for name, edge in (("cell_rise", "rise"), ("cell_fall", "fall")) if name in tables]
                value = WORSE[kind](values)
            else:
                continue
            key = (pin.args[0], clock, kind)
            found[key] = WORSE[kind](found[key], value) if key in found else value
    if not found:
        sys.exit(f"{path}: no setup, hold or clock-to-output arc")
    return found


def derate(raw, early, late, out):
    lines = Path(raw).read_text().splitlines()
    factors = {"early": early, "late": late}
    stack = []
    timing = None
    counts = {"early": 0, "late": 0, "check": 0}
    table_lines = []

    def close_timing(group):
        kind = group["type"]
        if kind in CHECK_TYPES:
            counts["check"] += 1
            return
        if kind not in DELAY_SIDES:
            sys.exit(f"{raw}:{group['line']}: timing arc of type {kind} has no known early or late side")
        side = DELAY_SIDES[kind] or ("early" if group["sdf_cond"] else "late")
        if not group["tables"]:
            sys.exit(f"{raw}:{group['line']}: {kind} arc without cell_rise or cell_fall")
        for first, last in group["tables"]:
            table_lines.append((first, last, factors[side]))
        counts[side] += 1

    for number, line in enumerate(lines):
        opened = GROUP_OPEN.match(line)
        if opened:
            name = opened.group(1)
            stack.append(name)
            if name == "timing":
                timing = {"line": number + 1, "type": "combinational", "sdf_cond": False, "tables": [],
                          "depth": len(stack)}
            elif timing and name in DELAY_TABLES:
                timing["tables"].append([number + 1, None])
            continue
        if line.strip() == "}":
            if not stack:
                sys.exit(f"{raw}:{number + 1}: unmatched closing brace")
            name = stack.pop()
            if timing and name in DELAY_TABLES and len(stack) == timing["depth"]:
                timing["tables"][-1][1] = number
            elif timing and name == "timing" and len(stack) == timing["depth"] - 1:
                close_timing(timing)
                timing = None
            continue
        if "{" in line or "}" in line:
            sys.exit(f"{raw}:{number + 1}: unparsed Liberty line: {line.strip()}")
        attribute = ATTRIBUTE.match(line)
        if timing and attribute and len(stack) == timing["depth"]:
            if attribute.group(1) == "timing_type":
                timing["type"] = attribute.group(2)
            elif attribute.group(1) == "sdf_cond":
                timing["sdf_cond"] = True
    if stack:
        sys.exit(f"{raw}: {len(stack)} groups left open at the end")

    def scaled(match, factor):
        return f"{float(match.group(0)) * factor:.3f}".rstrip("0").rstrip(".")

    number_pattern = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')
    for first, last, factor in table_lines:
        for at in range(first, last):
            if lines[at].lstrip().startswith(("values", '"')):
                head, quote, rest = lines[at].partition('"')
                lines[at] = head + quote + number_pattern.sub(lambda match: scaled(match, factor), rest)

    comments = [at for at, line in enumerate(lines) if re.match(r'^\s*comment\s*:', line)]
    if len(comments) != 1:
        sys.exit(f"{raw}: expected one library comment, found {len(comments)}")
    lines[comments[0]] = (f'  comment : "delay arcs derated by {early:g} early and {late:g} late by '
                          f'scripts/model_pins.py; checks derated by the model writer";')
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"{out}: {counts['late']} late and {counts['early']} early delay arcs derated by {late:g} and "
          f"{early:g}, {counts['check']} checks as written")


def read_figures(path):
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or words[2] not in KINDS:
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        found[tuple(words[:3])] = float(words[3])
    return found


def gaps(model, timed, kind):
    # Positive differences are the model's pessimism: more setup or hold, or a later or earlier output
    # than flat.
    sign = -1 if kind == "early" else 1
    return {key: sign * (model[key] - timed[key]) for key in model if key[2] == kind and key in timed}


def span(found):
    if not found:
        return "no arc"
    return f"{min(found.values()):+.1f} to {max(found.values()):+.1f}"


def compare(out, tolerance, uncompared, runs):
    rows = []
    failures = []
    worst_lines = []
    for run in runs:
        label, arcs, flat = run.split(":")
        label = label.replace("+", " ")
        model = read_figures(arcs)
        timed = read_figures(flat)
        missing = sorted(set(model) - set(timed))
        extra = sorted(set(timed) - set(model))
        skipped = [key for key in missing if key[0] in uncompared]
        for key in missing:
            if key[0] not in uncompared:
                failures.append(f"{label}: no flat figure for {' '.join(key)}")
        for key in extra:
            failures.append(f"{label}: flat figure for {' '.join(key)}, which the model lacks")
        row = [label, str(len(set(model) & set(timed)))]
        worst = None
        for kind in KINDS:
            found = gaps(model, timed, kind)
            row.append(span(found))
            if not found:
                failures.append(f"{label}: no {KIND_NAMES[kind]} arc compared")
                continue
            key = min(found, key=found.get)
            if worst is None or found[key] < worst[0]:
                worst = (found[key], kind, key)
            if found[key] < -tolerance:
                failures.append(f"{label}: {KIND_NAMES[kind]} {found[key]:+.1f} ps at {key[0]} ({key[1]}), "
                                f"beyond the {tolerance:g} ps tolerance")
        row.append(str(len(skipped)))
        rows.append(row)
        if worst:
            margin, kind, key = worst
            worst_lines.append(f"{label}: worst {KIND_NAMES[kind]} {margin:+.2f} ps at {key[0]} ({key[1]})")
    head = ["Mode, corner", "Arcs", "Input setup", "Input hold", "Output, late", "Output, early",
            "Not compared"]
    lines = [
        "The top's block models against the same arcs timed flat, in ps. A positive difference is",
        "pessimism in the model. Each cell gives the range over the pins.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for row in [head] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines += [
        "",
        f"Every arc must be within {tolerance:g} ps of flat timing on the optimistic side. Setup and hold",
        "are read at the tables' first point, and the model writer timed them on the same netlists,",
        "parasitics and derate as flat timing. A clock-to-output time is read between the table's load",
        "points by straight-line interpolation, at the constraints' load plus the output's own",
        "capacitance as the timer adds it, and can differ from flat by a fraction of a ps for that reason.",
        "A model without the derate is about 20 ps short at FF, and more at SS, and fails.",
        "",
        f"Not compared: the arcs of {', '.join(sorted(uncompared))}, which flat timing bounds only by a",
        "maximum delay from the pin.",
        "",
        "Worst arc of each mode and corner:",
        "",
    ]
    lines += [f"* {line}" for line in worst_lines]
    Path(out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        for failure in failures:
            print(f"Model against flat FAIL {failure}")
        sys.exit(1)
    print(f"Model against flat pass: {len(runs)} models within {tolerance:g} ps")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "arcs":
        for (pin, clock, kind), value in sorted(model_arcs(sys.argv[2], float(sys.argv[3])).items()):
            print(pin, clock, kind, f"{value:.2f}")
    elif len(sys.argv) == 6 and sys.argv[1] == "derate":
        derate(sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5])
    elif len(sys.argv) >= 6 and sys.argv[1] == "compare":
        compare(sys.argv[2], float(sys.argv[3]), set(sys.argv[4].split(",")), sys.argv[5:])
    else:
        sys.exit(USAGE)
