#!/usr/bin/env python3
"""Where the power of a top and a port sign-off run goes, as reStructuredText tables."""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

TOLERANCE_MW = 0.01
QUIET_SHARE = 0.10

INSTANCE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw")

GATE_CELL = re.compile(r"^ICG")
LATCH_CELL = re.compile(r"^(DHL|DLL)")
FLOP_CELL = re.compile(r"^(ASYNC_DFF|DFF|SDF)")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB)")
REPAIR_NAME = re.compile(r"^(hold|rebuffer|load_slew|max_length|max_cap|split|wire|input|output"
                         r"|scan_buffer_|scan_enable_|scan_enable_gate_)\d+$")
REPAIR_PREFIXES = "hold, rebuffer, load_slew, max_length, input, output, scan_buffer, scan_enable"
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
# Synthesis names a register with an enable in logic $_DFFE_, $_SDFFE_, $_SDFFCE_ and the like
LOGIC_ENABLE = re.compile(r"\$_(AL|S)?DFF(SR|C)?E_")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")


class Failure(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None


def need_file(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    if path.stat().st_size == 0:
        raise Failure(f"{path}: empty")
    return path


# Sign-off figures

def read_report(folder):
    path = need_file(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path}: no figure {name}")
    for name in ("name", "top"):
        if not report.get(name):
            raise Failure(f"{path}: no {name}")
    return report


# Power of each leaf instance

def read_instances(folder):
    path = need_file(folder / "power" / "instances.tsv")
    rows = {}
    with open(path, newline="") as text:
        table = csv.reader(text, delimiter="\t")
        header = next(table, None)
        if header is None or tuple(header) != INSTANCE_COLUMNS:
            raise Failure(f"{path}: header {header}, expected {' '.join(INSTANCE_COLUMNS)}")
        for line, fields in enumerate(table, start=2):
            if len(fields) != len(INSTANCE_COLUMNS):
                raise Failure(f"{path}:{line}: {len(fields)} columns, expected {len(INSTANCE_COLUMNS)}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (number(value, f"{path}:{line}") for value in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise Failure(f"{path}:{line}: {name} parts do not add up to its total")
            if name in rows:
                raise Failure(f"{path}:{line}: {name} listed twice")
            rows[name] = Instance(name, cell, internal, switching, leakage)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


class Instance:
    def __init__(self, name, cell, internal, switching, leakage):
        self.name = name
        self.cell = cell
        self.internal = internal * 1e3
        self.switching = switching * 1e3
        self.leakage = leakage * 1e3

    @property
    def dynamic(self):
        return self.internal + self.switching

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


# Toggle rates and duties of every pin

class Activity:
    def __init__(self, folder):
        self.path = need_file(folder / "activity" / "activity.tcl")
        self.rates = {}
        with open(self.path) as text:
            for line_number, line in enumerate(text, start=1):
                if not line.startswith('set "::so::activity('):
                    continue
                match = ACTIVITY_LINE.match(line.rstrip("\n"))
                if not match:
                    raise Failure(f"{self.path}:{line_number}: cannot read '{line.strip()[:80]}'")
                name = match.group(1)
                if re.search(r"\\[^][$\\{}\"]", name):
                    raise Failure(f"{self.path}:{line_number}: unexpected escape in {name}")
                where = f"{self.path}:{line_number}"
                self.rates[TCL_ESCAPE.sub(r"\1", name)] = (number(match.group(2), where),
                                                           number(match.group(3), where))
        if not self.rates:
            raise Failure(f"{self.path}: no activity lines")

    def pin(self, instance, pin):
        # The file names pins with '.' where the instance names have '/'
        key = f"{instance.replace('/', '.')}.{pin}"
        if key not in self.rates:
            raise Failure(f"{self.path}: no activity for {instance}/{pin}")
        return self.rates[key]

    def port(self, name):
        if name not in self.rates:
            raise Failure(f"{self.path}: no activity for port {name}")
        return self.rates[name]


# Clock network and registers as the run's own timing saw them

def read_clock_groups(folder):
    path = need_file(folder / "power" / "clocks.log")
    groups = collections.defaultdict(set)
    sources = {}
    finished = False
    with open(path) as text:
        for line in text:
            fields = line.split()
            if line.startswith("GROUP "):
                if len(fields) != 3:
                    raise Failure(f"{path}: cannot read '{line.strip()}'")
                groups[fields[1]].add(fields[2])
            elif line.startswith("CLOCK "):
                if len(fields) != 4:
                    raise Failure(f"{path}: cannot read '{line.strip()}'")
                sources[fields[1]] = number(fields[2], path)
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished:
        raise Failure(f"{path}: cut off before its end")
    for group in ("clock", "sequential"):
        if not groups[group]:
            raise Failure(f"{path}: no {group} group")
    if not sources:
        raise Failure(f"{path}: no clock sources")
    return groups["clock"], groups["sequential"], sources


# Flat netlist of the layout the power run read

class Netlist:
    STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

    def __init__(self, folder):
        self.path = need_file(folder / "layout" / "final.v")
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.aliases = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", self.path.read_text(), flags=re.S)
        if "endmodule" not in text:
            raise Failure(f"{self.path}: no endmodule, the netlist is cut off")
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] == "assign":
                left, _, right = words[1].partition("=")
                self.aliases[self.plain(left)] = self.plain(right)
                continue
            if words[0] in self.KEYWORDS:
                continue
            match = self.STATEMENT.match(statement)
            if not match:
                raise Failure(f"{self.path}: cannot read the statement '{statement.strip()[:80]}'")
            cell, name, body = match.group(1), self.plain(match.group(2)), match.group(3)
            pins = {pin: self.plain(net) for pin, net in self.CONNECTION.findall(body)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.drivers[net] = (name, pin)
        if not self.cells:
            raise Failure(f"{self.path}: no instances")

    @staticmethod
    def plain(name):
        name = name.strip()
        return name[1:] if name.startswith("\\") else name

    def instance_pins(self, name):
        if name not in self.pins:
            raise Failure(f"{self.path}: no instance {name}")
        return self.pins[name]


class ClockTracer:
    """Roots of each register's clock: a clock source or the clock gate it passes."""

    def __init__(self, netlist, clock_cells, sources):
        self.netlist = netlist
        self.clock_cells = clock_cells
        self.sources = set()
        for source in sources:
            if "/" in source:
                instance, _, pin = source.rpartition("/")
                self.sources.add(netlist.instance_pins(instance).get(pin, source))
            else:
                self.sources.add(source)
        self.known = {}

    def carries_clock(self, net):
        net = self.netlist.aliases.get(net, net)
        if net in self.sources:
            return True
        driver = self.netlist.drivers.get(net)
        return driver is not None and (driver[0] in self.clock_cells or GATE_CELL.match(self.netlist.cells[driver[0]]))

    def roots(self, net, depth=0):
        net = self.netlist.aliases.get(net, net)
        if net in self.known:
            return self.known[net]
        if depth > 200:
            raise Failure(f"{self.netlist.path}: the clock of net {net} loops")
        if net in self.sources:
            found = frozenset({("clock", net)})
        else:
            driver = self.netlist.drivers.get(net)
            if driver is None:
                raise Failure(f"{self.netlist.path}: clock net {net} has no driver")
            instance = driver[0]
            if GATE_CELL.match(self.netlist.cells[instance]):
                found = frozenset({("gate", instance)})
            elif instance in self.clock_cells:
                found = frozenset()
                for pin, other in self.netlist.pins[instance].items():
                    if pin not in OUTPUT_PINS and other and self.carries_clock(other):
                        found |= self.roots(other, depth + 1)
                if not found:
                    raise Failure(f"{self.netlist.path}: clock cell {instance} has no clock input")
            else:
                found = frozenset({("logic", instance)})
        self.known[net] = found
        return found


# Liberty of the macros, enough for pin energies

class Liberty:
    TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!]+|[(){}:;,]')

    def __init__(self, path):
        self.path = need_file(path)
        text = re.sub(r"/\*.*?\*/", " ", self.path.read_text(), flags=re.S).replace("\\\n", " ")
        self.tokens = []
        position = 0
        for match in self.TOKEN.finditer(text):
            if text[position:match.start()].strip():
                raise Failure(f"{self.path}: cannot read '{text[position:match.start()].strip()[:40]}'")
            self.tokens.append(match.group(0))
            position = match.end()
        if text[position:].strip():
            raise Failure(f"{self.path}: cannot read its end")
        self.at = 0
        groups = self.statements()
        if len(groups) != 1 or groups[0]["type"] != "library":
            raise Failure(f"{self.path}: no single library group")
        self.library = groups[0]

    def take(self):
        if self.at >= len(self.tokens):
            raise Failure(f"{self.path}: ends inside a group")
        self.at += 1
        return self.tokens[self.at - 1]

    def statements(self):
        found = []
        while self.at < len(self.tokens) and self.tokens[self.at] != "}":
            name = self.take()
            mark = self.take()
            if mark == ":":
                value = self.take().strip('"')
                if self.at < len(self.tokens) and self.tokens[self.at] == ";":
                    self.at += 1
                found.append({"type": name, "value": value})
            elif mark == "(":
                arguments = []
                token = self.take()
                while token != ")":
                    if token != ",":
                        arguments.append(token.strip('"'))
                    token = self.take()
                if self.at < len(self.tokens) and self.tokens[self.at] == "{":
                    self.take()
                    body = self.statements()
                    if self.take() != "}":
                        raise Failure(f"{self.path}: group {name} is not closed")
                    found.append({"type": name, "args": arguments, "body": body})
                else:
                    if self.at < len(self.tokens) and self.tokens[self.at] == ";":
                        self.at += 1
                    found.append({"type": name, "args": arguments})
            else:
                raise Failure(f"{self.path}: cannot read '{name} {mark}'")
        return found

    @staticmethod
    def children(group, kind):
        return [child for child in group.get("body", []) if child["type"] == kind]

    @staticmethod
    def attribute(group, name):
        for child in group.get("body", []):
            if child["type"] == name:
                return child.get("value", child.get("args"))
        return None

    def energy_unit(self):
        """Joules in one unit of internal energy: the voltage unit times the capacitance unit."""
        voltage = self.attribute(self.library, "voltage_unit")
        capacitance = self.attribute(self.library, "capacitive_load_unit")
        match = re.fullmatch(r"(\d*\.?\d*)\s*(mV|V)", voltage or "")
        if not match or not capacitance or len(capacitance) != 2:
            raise Failure(f"{self.path}: no voltage_unit or capacitive_load_unit")
        volts = float(match.group(1) or 1) * (1e-3 if match.group(2) == "mV" else 1.0)
        farads = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}.get(capacitance[1].lower())
        if farads is None:
            raise Failure(f"{self.path}: capacitance unit {capacitance[1]}")
        return volts * float(capacitance[0]) * farads

    def memories(self):
        return {cell["args"][0]: cell for cell in self.children(self.library, "cell")
                if self.children(cell, "memory")}

    def bus_bits(self, bus):
        type_name = self.attribute(bus, "bus_type")
        for kind in self.children(self.library, "type"):
            if kind["args"][0] == type_name:
                bounds = (self.attribute(kind, "bit_from"), self.attribute(kind, "bit_to"))
                if not all(bound and bound.isdigit() for bound in bounds):
                    raise Failure(f"{self.path}: type {type_name} has no bit range")
                first, last = int(bounds[0]), int(bounds[1])
                step = 1 if last >= first else -1
                return [f"{bus['args'][0]}[{bit}]" for bit in range(first, last + step, step)]
        raise Failure(f"{self.path}: bus {bus['args'][0]} has no type {type_name}")

    def pin_energies(self, cell):
        """Energy of one edge, rise and fall averaged, in joules, whether the pin is a clock and a bus bit."""
        unit = self.energy_unit()
        pins = {}
        for kind in ("pin", "bus"):
            for group in self.children(cell, kind):
                values = []
                for power in self.children(group, "internal_power"):
                    for edge in ("rise_power", "fall_power"):
                        for table in self.children(power, edge):
                            for row in self.children(table, "values"):
                                values.append([float(value) for argument in row["args"]
                                               for value in argument.split(",")])
                clock = self.attribute(group, "clock") == "true"
                names = [group["args"][0]] if kind == "pin" else self.bus_bits(group)
                if not values:
                    continue
                flat = [value for row in values for value in row]
                if clock and max(flat) != min(flat):
                    raise Failure(f"{self.path}: the energy of clock pin {names[0]} varies with slew, "
                                  "which the activity file does not give")
                # A pin with several when conditions gets the mean of their energies
                energy = sum(flat) / len(flat) * unit
                for name in names:
                    pins[name] = (energy, clock, kind == "bus")
        return pins


# One sign-off run

class Run:
    def __init__(self, folder):
        self.folder = Path(folder)
        if not self.folder.is_dir():
            raise Failure(f"{folder}: no such run folder")
        self.report = read_report(self.folder)
        self.name = self.report["name"]
        self.top = self.report["top"]
        self.figures = self.report["figures"]
        self.power = self.figures["power_mw"]
        self.instances = read_instances(self.folder)
        self.activity = Activity(self.folder)
        self.clock_cells, self.sequential, self.sources = read_clock_groups(self.folder)
        for name in self.clock_cells | self.sequential:
            if name not in self.instances:
                raise Failure(f"{self.folder}/power/clocks.log: {name} is not in instances.tsv")
        self.netlist = Netlist(self.folder)
        self.tracer = ClockTracer(self.netlist, self.clock_cells, self.sources)
        self.memories = {}
        for path in sorted((self.folder / "power").glob("macro*.lib")):
            liberty = Liberty(path)
            for cell_name, cell in liberty.memories().items():
                self.memories[cell_name] = (liberty, cell)


# Grouping

def classify(run, port_cell=None):
    """Every leaf instance of a run in exactly one group."""
    groups = collections.OrderedDict((key, []) for key in (
        "sram", "port", "flop free", "flop gated", "latch", "gate", "clock tree", "repair", "logic"))
    for instance in run.instances.values():
        cell = instance.cell
        if cell in run.memories:
            groups["sram"].append(instance)
        elif cell == port_cell:
            groups["port"].append(instance)
        elif GATE_CELL.match(cell):
            groups["gate"].append(instance)
        elif instance.name in run.sequential:
            if LATCH_CELL.match(cell):
                groups["latch"].append(instance)
            elif FLOP_CELL.match(cell):
                roots = clock_roots(run, instance.name)
                groups["flop gated" if any(kind == "gate" for kind, _ in roots) else "flop free"].append(instance)
            else:
                raise Failure(f"{run.folder}: register {instance.name} of cell {cell} is neither flop nor latch")
        elif instance.name in run.clock_cells:
            groups["clock tree"].append(instance)
        elif BUFFER_CELL.match(cell) and REPAIR_NAME.match(instance.name):
            groups["repair"].append(instance)
        else:
            groups["logic"].append(instance)
    for name in run.sequential:
        cell = run.instances[name].cell
        if not (LATCH_CELL.match(cell) or FLOP_CELL.match(cell) or cell in run.memories or cell == port_cell):
            raise Failure(f"{run.folder}: register {name} has cell {cell}, which the breakdown does not know")
    return groups


def clock_roots(run, instance):
    pins = run.netlist.instance_pins(instance)
    if "CLK" not in pins:
        raise Failure(f"{run.netlist.path}: register {instance} has no CLK pin")
    return run.tracer.roots(pins["CLK"])


def sram_pins(run, instance):
    liberty, cell = run.memories[instance.cell]
    energies = liberty.pin_energies(cell)
    clocks = {name: energy for name, (energy, clock, _) in energies.items() if clock}
    if not clocks:
        raise Failure(f"{liberty.path}: no clock pin of {instance.cell} carries internal energy")
    clock_mw = {name: run.activity.pin(instance.name, name)[0] * energy * 1e3 for name, energy in clocks.items()}
    others_mw = {False: 0.0, True: 0.0}
    for name, (energy, clock, bus) in energies.items():
        if not clock:
            others_mw[bus] += run.activity.pin(instance.name, name)[0] * energy * 1e3
    return clock_mw, others_mw, clocks


def level_groups(run, port_run=None, port_count=0, added=None):
    groups = classify(run, port_run.top if port_run else None)
    rows = []
    for cell, milliwatts in (added or {}).items():
        count = sum(1 for instance in run.instances.values() if instance.cell == cell)
        if count == 0:
            raise Failure(f"{run.folder}: no instance of {cell}, to which the configuration adds {milliwatts} mW")
        rows.append((f"Added to each {cell} (power.macro_mw)", count * milliwatts,
                     f"{count} x {milliwatts} mW from the sign-off configuration"))
    sram_clock = sram_other = 0.0
    for instance in groups["sram"]:
        clock_mw, _, _ = sram_pins(run, instance)
        sram_clock += sum(clock_mw.values())
        sram_other += instance.total - sum(clock_mw.values())
    if groups["sram"]:
        rows.append(("SRAM clock pins (wclk, rclk)", sram_clock, f"{len(groups['sram'])} SRAMs, Liberty energy "
                     "an edge times the pin's toggle rate"))
        rows.append(("SRAM other pins and leakage", sram_other, "the SRAMs' rows in instances.tsv less their clock pins"))
    labels = (("clock tree", "Clock tree", "the run's clock cells less the clock gates"),
              ("flop free", "Registers, flip-flops on free-running clocks", ""),
              ("flop gated", "Registers, flip-flops behind clock gates", ""),
              ("latch", "Registers, latches", ""),
              ("gate", "Registers, clock gates (ICG)", ""),
              ("repair", "Hold, repair and scan buffers", f"names {REPAIR_PREFIXES}"),
              ("logic", "Combinational logic", "all other cells"))
    leakage = 0.0
    for key, label, note in labels:
        members = groups[key]
        leakage += sum(instance.leakage for instance in members)
        rows.append((label, sum(instance.dynamic for instance in members), f"{len(members)} cells, dynamic only"
                     + (f", {note}" if note else "")))
    rows.append((f"Leakage of the {run.top} cells", leakage, "all cells above but the SRAMs"))
    if port_run:
        for instance in groups["port"]:
            if instance.total != 0.0:
                raise Failure(f"{run.folder}: port instance {instance.name} has its own power row, "
                              "which the port's figure would count twice")
        rows.append((f"{port_count} ports ({port_run.name})", port_count * port_run.power,
                     f"{port_count} x {port_run.power:.3f} mW, the port run's power_mw"))
    elif groups["port"]:
        raise Failure(f"{run.folder}: instances of another level and no port run given")
    return rows, groups


# Tables

def literal(text):
    return f"``{text}``"


def mw(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f}%"


def rate(value):
    return f"{value:.4g}"


def table(title, header, rows, notes=()):
    cells = [list(map(str, header))] + [list(map(str, row)) for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    lines = [title, "-" * len(title), ""]
    lines += list(notes)
    if notes:
        lines.append("")
    lines += [border, line(cells[0]), border] + [line(row) for row in cells[1:]] + [border, ""]
    return "\n".join(lines)


def group_table(run, rows, title):
    total = sum(value for _, value, _ in rows)
    body = [(label, mw(value), share(value, run.power), note) for label, value, note in rows]
    body.append(("Sum of the groups", mw(total), share(total, run.power), ""))
    body.append((f"power_mw of run {literal(run.name)}", mw(run.power), "100.0%", "report.json"))
    difference = total - run.power
    if abs(difference) > TOLERANCE_MW:
        print(table(title, ("Group", "mW", "Share", "Basis"), body))
        raise Failure(f"{run.name}: the groups add up to {total:.3f} mW and the run's power_mw is "
                      f"{run.power:.3f} mW, {difference:+.3f} mW apart")
    notes = (f"The groups and the run's power differ by {abs(difference):.4f} mW. The clock tree is the set of "
             "cells that the run's own clock analysis found driving a clock (``GROUP clock`` in its "
             "``power/clocks.log``), less the clock gates, which count as registers. Flip-flops behind a "
             "clock gate are found by tracing their clock net back through the netlist the run read.",)
    return table(title, ("Group", "mW", "Share", "Basis"), body, notes)


def clock_rule_note(run, groups):
    named = [instance for instance in run.instances.values() if instance.name.startswith("clkbuf")]
    tree = {instance.name for instance in groups["clock tree"]}
    outside = [instance for instance in named if instance.name not in tree]
    extra = [instance for instance in groups["clock tree"] if not instance.name.startswith("clkbuf")]
    return (f"Of the {len(tree)} clock tree cells of run {literal(run.name)}, {len(tree) - len(extra)} carry "
            f"the tree builder's ``clkbuf`` names and {len(extra)} do not "
            f"({mw(sum(i.dynamic for i in extra))} mW dynamic). {len(outside)} ``clkbuf`` cells lie outside "
            f"the clock group ({mw(sum(i.dynamic for i in outside))} mW dynamic).")


def port_split(port_run, count, top_run):
    figures = port_run.figures
    body = []
    for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", None, "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", None, "power_mw"):
        if name is None:
            continue
        if name not in figures:
            raise Failure(f"{port_run.folder}/report.json: no figure {name}")
        value = figures[name]
        body.append((literal(name), mw(value), mw(count * value), share(count * value, top_run.power)))
    first = sum(figures[name] for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    second = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                            "macro_power_mw"))
    for label, value in (("internal, switching and leakage", first), ("clock, sequential, combinational and macro",
                                                                      second)):
        if abs(value - port_run.power) > TOLERANCE_MW:
            raise Failure(f"{port_run.name}: {label} add up to {value:.3f} mW, power_mw is {port_run.power:.3f}")
    return table(f"Port split, run {port_run.name}", ("Figure", "One port, mW", f"{count} ports, mW",
                                                       f"Share of {top_run.name}"), body,
                 ("Both splits of the port's figures add up to its power_mw.",))


# SRAMs

def sram_rows(run, groups):
    rows = []
    for instance in sorted(groups["sram"], key=lambda i: i.name):
        clock_mw, others_mw, _ = sram_pins(run, instance)
        write_enable = run.activity.pin(instance.name, "wen_in")
        read_enable = run.activity.pin(instance.name, "ren_in")
        wclk = run.activity.pin(instance.name, "wclk")
        rclk = run.activity.pin(instance.name, "rclk")
        for pin in ("wclk", "rclk"):
            if pin not in clock_mw:
                raise Failure(f"{instance.cell}: {pin} carries no clock energy in the Liberty")
        if sum(clock_mw.values()) > instance.internal + TOLERANCE_MW / 8:
            raise Failure(f"{instance.name}: its clock pins alone give {sum(clock_mw.values()):.3f} mW, more than "
                          f"its internal power of {instance.internal:.3f} mW in instances.tsv")
        rows.append(dict(instance=instance, clock_mw=clock_mw, others_mw=others_mw, wclk=wclk, rclk=rclk,
                         write_enable=write_enable, read_enable=read_enable))
    return rows


def sram_table(run, rows):
    body = []
    for row in rows:
        instance = row["instance"]
        body.append((literal(instance.name), mw(instance.total), mw(instance.internal), mw(sum(row["clock_mw"].values())),
                     rate(row["wclk"][0]), rate(row["rclk"][0]), rate(row["write_enable"][0]),
                     f"{100 * row['write_enable'][1]:.2f}%", rate(row["read_enable"][0]),
                     f"{100 * row['read_enable'][1]:.2f}%"))
    total = sum(row["instance"].total for row in rows)
    internal = sum(row["instance"].internal for row in rows)
    clocks = sum(sum(row["clock_mw"].values()) for row in rows)
    scalars = sum(row["others_mw"][False] for row in rows)
    buses = sum(row["others_mw"][True] for row in rows)
    body.append(("all", mw(total), mw(internal), mw(clocks), "", "", "", "", "", ""))
    liberty, cell = run.memories[rows[0]["instance"].cell]
    energies = liberty.pin_energies(cell)
    edges = ", ".join(f"{pin} {energies[pin][0] * 1e12:.3f} pJ" for pin in sorted(rows[0]["clock_mw"]))
    notes = (f"Toggle rates are per second, duties the share of time the pin is high. The SRAM Liberty of the run "
             f"({literal(liberty.path.name)}) puts {edges} on each edge. The clock pins give {mw(clocks)} mW against "
             f"{mw(internal)} mW of internal power in instances.tsv. The single input pins add {scalars:.4f} mW by "
             f"the same Liberty and activity, which leaves {internal - clocks - scalars:+.4f} mW. The bus pins "
             f"(addresses, data and masks) would add {buses:.4f} mW by the Liberty, and the run's internal power "
             "holds none of it.",)
    return table(f"SRAMs, run {run.name}", ("SRAM", "Total mW", "Internal mW", "Clock pins mW", "wclk toggles",
                                             "rclk toggles", "wen_in toggles", "wen_in duty", "ren_in toggles",
                                             "ren_in duty"), body, notes)


def saving_table(run, rows):
    body = []
    sums = collections.Counter()
    clock_rate = run.activity.port("cclk")[0]
    if clock_rate <= 0.0:
        raise Failure(f"{run.activity.path}: cclk does not toggle")
    for row in rows:
        write_now, read_now = row["clock_mw"]["wclk"], row["clock_mw"]["rclk"]
        # One edge pair in each cycle whose enable is high. A pin that is gated already toggles in only a
        # share of the cycles, so its power is first brought back to every cycle.
        write_share = row["wclk"][0] / clock_rate
        read_share = row["rclk"][0] / clock_rate
        write_gated = write_now * row["write_enable"][1] / write_share if write_share > 0.0 else 0.0
        read_gated = read_now * row["read_enable"][1] / read_share if read_share > 0.0 else 0.0
        saving = write_now + read_now - write_gated - read_gated
        sums.update(write_now=write_now, write_gated=write_gated, read_now=read_now, read_gated=read_gated,
                    saving=saving)
        body.append((literal(row["instance"].name), mw(write_now), f"{100 * row['write_enable'][1]:.2f}%",
                     mw(write_gated), mw(read_now), f"{100 * row['read_enable'][1]:.2f}%", mw(read_gated),
                     mw(saving), share(saving, run.power)))
    body.append(("all", mw(sums["write_now"]), "", mw(sums["write_gated"]), mw(sums["read_now"]), "",
                 mw(sums["read_gated"]), mw(sums["saving"]), share(sums["saving"], run.power)))
    return table(f"SRAM clocks only in the cycles that use them, run {run.name}",
                 ("SRAM", "wclk mW", "wen_in high", "wclk gated mW", "rclk mW", "ren_in high", "rclk gated mW",
                  "Saving mW", f"Share of {run.name}"), body,
                 ("A gated clock pin is given one edge pair in each cycle in which its enable is high, so its power "
                  "scales with the enable's duty. A pin that toggles in fewer cycles than cclk is taken at cclk's "
                  "rate first, so a pin that is gated already shows no saving. The gates' own power is not "
                  "counted.",)), sums["saving"]


# Modules

def kind_of(name):
    match = re.match(r"^([A-Za-z_]*?[A-Za-z])_?\d", name)
    if match:
        return match.group(1) + "*"
    return name if re.search(r"[A-Za-z]", name) else "_N_ (synthesis)"


def module_table(run, port_run=None):
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance in run.instances.values():
        if port_run and instance.cell == port_run.top:
            figures = port_run.figures
            rows[instance.name] = [1, figures["internal_power_mw"], figures["switching_power_mw"],
                                   figures["leakage_power_mw"]]
            continue
        key = instance.name.split("/", 1)[0] if "/" in instance.name else f"(top) {kind_of(instance.name)}"
        entry = rows[key]
        entry[0] += 1
        entry[1] += instance.internal
        entry[2] += instance.switching
        entry[3] += instance.leakage
    ordered = sorted(rows.items(), key=lambda item: -sum(item[1][1:]))
    body = [(literal(name), count, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage),
             share(internal + switching + leakage, run.power))
            for name, (count, internal, switching, leakage) in ordered]
    total = sum(sum(entry[1:]) for entry in rows.values())
    body.append(("all", sum(entry[0] for entry in rows.values()), "", "", "", mw(total), share(total, run.power)))
    notes = ["A module is the first level of an instance's name. Cells at the top level are grouped by the "
             "name they were given, up to its first digit; ``_N_`` cells are synthesis's own."]
    if port_run:
        notes.append(f"Each port carries the figures of run {literal(port_run.name)}.")
    return table(f"{run.top} by module, run {run.name}", ("Module or kind", "Cells", "Internal mW",
                                                           "Switching mW", "Leakage mW", "Total mW", "Share"),
                 body, (" ".join(notes),))


# Registers whose clock runs while their state stays

def register_name(name):
    module, _, rest = name.partition("/") if "/" in name else ("(top)", "", name)
    rest = rest.split("$", 1)[0]
    rest = re.sub(r"(\[\d+\])+$", "", rest)
    return re.sub(r"\[\d+\]", "[*]", module), re.sub(r"\[\d+\]", "[*]", rest)


def register_groups(run, groups):
    found = collections.OrderedDict()
    for key in ("flop free", "flop gated", "latch"):
        for instance in groups[key]:
            pins = run.netlist.instance_pins(instance.name)
            outputs = [pin for pin in ("Q", "QN") if pin in pins]
            if len(outputs) != 1:
                raise Failure(f"{run.netlist.path}: register {instance.name} has outputs {outputs}")
            clock = run.activity.pin(instance.name, "CLK")
            output = run.activity.pin(instance.name, outputs[0])
            roots = clock_roots(run, instance.name)
            gates = sorted(name for kind, name in roots if kind == "gate")
            sources = [name for kind, name in roots if kind == "clock"]
            logic = sorted(name for kind, name in roots if kind == "logic")
            if logic:
                raise Failure(f"{run.netlist.path}: the clock of {instance.name} comes from logic {logic[0]}")
            if gates:
                for gate in gates:
                    sources += sorted(name for kind, name in run.tracer.roots(run.netlist.pins[gate]["CLK"])
                                      if kind == "clock")
            root_rate = max(run.activity.port(source)[0] for source in set(sources))
            sources = [source for source in sources if run.activity.port(source)[0] > 0]
            module, register = register_name(instance.name)
            state = "gated" if gates else ("idle" if clock[0] == 0 else "free")
            entry = found.setdefault((module, register, state), dict(
                module=module, register=register, state=state, bits=0, clock=0.0, output=0.0, root=0.0,
                internal=0.0, gates=set(), enable=[], sources=set(), logic_enable=False))
            entry["bits"] += 1
            entry["clock"] += clock[0]
            entry["output"] += output[0]
            entry["root"] += root_rate
            entry["internal"] += instance.internal
            entry["gates"].update(gates)
            entry["sources"].update(sources)
            entry["logic_enable"] |= bool(LOGIC_ENABLE.search(instance.name))
            for gate in gates:
                entry["enable"].append(run.activity.pin(gate, "ENA")[1])
    return list(found.values())


def shares(value, run, chip, scale):
    if chip is run:
        return [share(value, run.power)]
    return [share(value, run.power), share(value * scale, chip.power)]


def share_headers(run, chip, scale):
    if chip is run:
        return [f"Share of {run.name}"]
    return [f"Share of {run.name}", f"Share of {chip.name}, {scale} ports"]


def quiet_table(run, entries, chip_scale, chip, title, threshold):
    listed = []
    for entry in entries:
        if entry["state"] != "free":
            continue
        changes = entry["output"] / (entry["clock"] / 2)
        if changes < threshold:
            listed.append((entry, changes))
    listed.sort(key=lambda item: -item[0]["internal"])
    body = []
    for entry, changes in listed:
        enable = "D mux" if entry["logic_enable"] else "none"
        body.append((literal(entry["module"]), literal(entry["register"]), entry["bits"],
                     ", ".join(sorted(entry["sources"])), rate(entry["clock"] / entry["bits"]),
                     f"{100 * changes:.2f}%", enable, mw(entry["internal"]),
                     *shares(entry["internal"], run, chip, chip_scale)))
    internal = sum(entry["internal"] for entry, _ in listed)
    body.append(("all", f"{len(listed)} groups", sum(entry["bits"] for entry, _ in listed), "", "", "", "",
                 mw(internal), *shares(internal, run, chip, chip_scale)))
    notes = (f"Registers on a free-running clock whose output changes in under {100 * threshold:.0f}% of their "
             "clock cycles, grouped by module and register with bit indices stripped, largest internal power first. "
             "Clock toggles are per second and per bit. \"D mux\" marks a register that synthesis built with an "
             "enable in logic, which a clock gate could take over. The internal power is the registers' whole, "
             "of which the clock pin is the larger part when the output seldom changes.",)
    return table(title, ("Module", "Register", "Bits", "Clock", "Clock toggles", "Q changes", "Enable",
                         "Internal mW", *share_headers(run, chip, chip_scale)), body, notes), listed


def gated_table(run, entries, chip_scale, chip, title):
    listed = [entry for entry in entries if entry["state"] == "gated"]
    listed.sort(key=lambda entry: -entry["internal"])
    body = []
    for entry in listed:
        clocked = entry["clock"] / entry["root"]
        changes = entry["output"] / (entry["clock"] / 2) if entry["clock"] else 0.0
        gates = sorted(entry["gates"])
        gate = literal(gates[0]) if len(gates) == 1 else f"{len(gates)} gates"
        enable = sum(entry["enable"]) / len(entry["enable"])
        body.append((literal(entry["module"]), literal(entry["register"]), entry["bits"], gate,
                     f"{100 * enable:.2f}%", f"{100 * clocked:.2f}%",
                     f"{100 * changes:.2f}%" if entry["clock"] else "no clock", mw(entry["internal"]),
                     *shares(entry["internal"], run, chip, chip_scale)))
    internal = sum(entry["internal"] for entry in listed)
    body.append(("all", f"{len(listed)} groups", sum(entry["bits"] for entry in listed), "", "", "", "",
                 mw(internal), *shares(internal, run, chip, chip_scale)))
    notes = ("Registers behind a clock gate, reported apart. The enable is the share of time the gate's ENA is "
             "high, \"clocked\" the share of the source clock's cycles that reach the registers, and \"Q changes\" "
             "the share of those clocked cycles in which the output changes.",)
    return table(title, ("Module", "Register", "Bits", "Clock gate", "Enable", "Clocked", "Q changes",
                         "Internal mW", *share_headers(run, chip, chip_scale)), body, notes)


def sram_quiet_table(run, rows, threshold):
    body = []
    for row in rows:
        for pin, enable_pin, enable in (("wclk", "wen_in", row["write_enable"]), ("rclk", "ren_in", row["read_enable"])):
            if enable[1] < threshold:
                clock = row[pin]
                body.append((literal(f"{row['instance'].name}/{pin}"), rate(clock[0]), enable_pin,
                             f"{100 * enable[1]:.2f}%", rate(enable[0]), mw(row["clock_mw"][pin]),
                             share(row["clock_mw"][pin], run.power)))
    body.sort(key=lambda item: -float(item[5]))
    total = sum(float(item[5]) for item in body)
    body.append(("all", "", "", "", "", mw(total), share(total, run.power)))
    return table(f"SRAM clock pins against their enables, run {run.name}",
                 ("Clock pin", "Clock toggles", "Enable", "Enable high", "Enable toggles", "Pin mW",
                  f"Share of {run.name}"), body,
                 (f"SRAM clock pins whose enable is high in under {100 * threshold:.0f}% of the time, "
                  "largest first.",))


def chip_table(top, port, count, sram_rows_found, top_listed, port_listed, threshold, rows):
    loads = []
    for row in sram_rows_found:
        for pin, enable_pin, enable in (("wclk", "wen_in", row["write_enable"]), ("rclk", "ren_in", row["read_enable"])):
            if enable[1] < threshold:
                loads.append((row["clock_mw"][pin], top.name, f"{row['instance'].name}/{pin}",
                              f"{enable_pin} high {100 * enable[1]:.2f}%"))
    for run, listed, scale in ((top, top_listed, 1), (port, port_listed, count)):
        for entry, changes in listed:
            name = entry["register"] if entry["module"] == "(top)" else f"{entry['module']}/{entry['register']}"
            loads.append((entry["internal"] * scale, run.name, name, f"Q changes {100 * changes:.2f}%"))
    loads.sort(key=lambda load: -load[0])
    body = [(rank, load[1], literal(load[2]), load[3], mw(load[0]), share(load[0], top.power))
            for rank, load in enumerate(loads[:rows], start=1)]
    title = f"Largest clock loads clocked without need, runs {top.name} and {port.name}"
    notes = (f"The {min(rows, len(loads))} largest of the {len(loads)} loads in the lists above, with each port "
             f"group counted {count} times. An SRAM load is its clock pin's power, a register load the "
             "registers' internal power.",)
    return table(title, ("Rank", "Run", "Load", "Use", "mW", f"Share of {top.name}"), body, notes)


# Report

def sram_floor(top, groups, added, floor_mw):
    """Each SRAM, with what the configuration adds to it, counts at least the specification's figure."""
    for instance in groups["sram"]:
        counted = instance.total + added.get(instance.cell, 0.0)
        if counted < floor_mw - TOLERANCE_MW:
            raise Failure(f"{top.folder}: {instance.name} counts {counted:.3f} mW, under the specification's "
                          f"{floor_mw} mW an SRAM; the configuration must add the difference (power.macro_mw)")


def breakdown(top_folder, port_folder, threshold, largest, added, floor_mw=None):
    top = Run(top_folder)
    port = Run(port_folder)
    if not top.memories:
        raise Failure(f"{top.folder}/power: no SRAM Liberty (macro*.lib with a memory group)")
    port_count = sum(1 for instance in top.instances.values() if instance.cell == port.top)
    if port_count == 0:
        raise Failure(f"{top.folder}: no instance of {port.top}, the port run's top")
    out = []
    title = f"Power of {top.top} and {port.top}, runs {top.name} and {port.name}"
    out.append(f"{title}\n{'=' * len(title)}\n")
    top_rows, top_groups = level_groups(top, port, port_count, added)
    port_rows, port_groups = level_groups(port)
    if not top_groups["sram"]:
        raise Failure(f"{top.folder}: no SRAM instance")
    if floor_mw is not None:
        sram_floor(top, top_groups, added, floor_mw)
    out.append(group_table(top, top_rows, f"{top.top} by group, run {top.name}"))
    out.append(clock_rule_note(top, top_groups) + "\n")
    out.append(port_split(port, port_count, top))
    out.append(group_table(port, port_rows, f"{port.top} by group, run {port.name}"))
    out.append(clock_rule_note(port, port_groups) + "\n")
    rows = sram_rows(top, top_groups)
    out.append(sram_table(top, rows))
    saving_text, saving = saving_table(top, rows)
    out.append(saving_text)
    out.append(module_table(top, port))
    out.append(module_table(port))
    out.append(sram_quiet_table(top, rows, threshold))
    top_entries = register_groups(top, top_groups)
    text, top_listed = quiet_table(top, top_entries, 1, top, f"Registers clocked without need, run {top.name}",
                                   threshold)
    out.append(text)
    out.append(gated_table(top, top_entries, 1, top, f"Registers behind clock gates, run {top.name}"))
    port_entries = register_groups(port, port_groups)
    text, port_listed = quiet_table(port, port_entries, port_count, top,
                                    f"Registers clocked without need, run {port.name}", threshold)
    out.append(text)
    out.append(gated_table(port, port_entries, port_count, top, f"Registers behind clock gates, run {port.name}"))
    out.append(chip_table(top, port, port_count, rows, top_listed, port_listed, threshold, largest))
    idle = [entry for entry in top_entries + port_entries if entry["state"] == "idle"]
    if idle:
        out.append(f"{sum(entry['bits'] for entry in idle)} registers in {len(idle)} groups have no clock toggle in "
                   "the workload and are left out of the lists above.\n")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="sign-off run folder of the top")
    parser.add_argument("port", help="sign-off run folder of the port")
    parser.add_argument("--threshold", type=float, default=QUIET_SHARE,
                        help="share of cycles under which a register or SRAM clock counts as clocked without need")
    parser.add_argument("--largest", type=int, default=25, help="rows of the table of the largest such loads")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power the top's configuration adds to each instance of a macro (power.macro_mw)")
    parser.add_argument("--sram-floor-mw", type=float, help="fail if an SRAM counts less than this")
    arguments = parser.parse_args()
    added = {}
    for entry in arguments.macro_mw:
        cell, _, value = entry.partition("=")
        added[cell] = number(value, f"--macro-mw {entry}")
    try:
        print(breakdown(arguments.top, arguments.port, arguments.threshold, arguments.largest, added,
                        arguments.sram_floor_mw))
    except Failure as failure:
        print(f"Power breakdown FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
