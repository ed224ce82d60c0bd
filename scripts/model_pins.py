"""Pin arcs of a block's timing model against the same arcs timed flat."""
import re
import sys
from bisect import bisect_left
from pathlib import Path

USAGE = "usage: model_pins.py arcs MODEL.lib LOAD_FF | compare OUT.rst DERATE LABEL:ARCS:FLAT ..."

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
KINDS = ("setup", "hold", "late", "early")
# Larger is worse for setup, hold and late; smaller for early
WORSE = {"setup": max, "hold": max, "late": max, "early": min}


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
                values = [lookup(tables[name], templates, point) for name in ("cell_rise", "cell_fall")
                          if name in tables]
                value = WORSE[kind](values)
            else:
                continue
            key = (pin.args[0], clock, kind)
            found[key] = WORSE[kind](found[key], value) if key in found else value
    if not found:
        sys.exit(f"{path}: no setup, hold or clock-to-output arc")
    return found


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


def gap_range(model, timed, kind, scale=1.0):
    keys = [key for key in model if key[2] == kind and key in timed]
    if not keys:
        return "no arc"
    # Positive differences are the model's pessimism: more setup or hold, or a later or earlier output
    # than flat.
    sign = -1 if kind == "early" else 1
    gaps = {key: sign * (scale * model[key] - timed[key]) for key in keys}
    low = min(gaps, key=gaps.get)
    high = max(gaps, key=gaps.get)
    return f"{gaps[low]:+.1f} to {gaps[high]:+.1f}"


def compare(out, derate, runs):
    rows = []
    for run in runs:
        label, arcs, flat = run.split(":")
        label = label.replace("+", " ")
        model = read_figures(arcs)
        timed = read_figures(flat)
        missing = sorted(set(model) - set(timed))
        row = [label, str(len(set(model) & set(timed)))]
        row += [gap_range(model, timed, kind) for kind in KINDS]
        row += [gap_range(model, timed, "late", 1 + derate), gap_range(model, timed, "early", 1 - derate)]
        row.append(str(len(missing)))
        rows.append(row)
        for key in missing:
            print(f"{label}: no flat figure for {' '.join(key)}")
    head = ["Mode, corner", "Arcs", "Input setup", "Input hold", "Output, late", "Output, early",
            f"Late, {derate:.0%} derate", f"Early, {derate:.0%} derate", "Not timed flat"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [head] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    Path(out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "arcs":
        for (pin, clock, kind), value in sorted(model_arcs(sys.argv[2], float(sys.argv[3])).items()):
            print(pin, clock, kind, f"{value:.2f}")
    elif len(sys.argv) >= 5 and sys.argv[1] == "compare":
        compare(sys.argv[2], float(sys.argv[3]), sys.argv[4:])
    else:
        sys.exit(USAGE)
