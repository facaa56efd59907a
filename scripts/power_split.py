#!/usr/bin/env python3
# ============================================================================
# power_split.py : standard-cell power of sign-off by cell role
# ============================================================================

import argparse
import hashlib
import json
import math
import os
import re
import sys


class Fault(Exception):
    pass


COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SPLIT_COLUMNS = ("internal_w", "switching_w", "leakage_w")
CLOCK_PORTS = ("core_clk", "emu_clk", "cfg_clk", "scan_clk")

# Standard cells against sign-off's total less its macros, in mW. The
# table prints two decimals, so the two must agree to half of the last one.
TOLERANCE_MW = 0.005
# A row's total against its three parts, relative.
ROW_TOLERANCE = 1e-6

STANDARD_CELL = re.compile(r"^(?P<family>[A-Z][A-Z0-9_]*?)(?:xp?\d+[a-z]*)?_ASAP7_75t_(?P<vt>R|L|SL)$")
MACRO_CELL = re.compile(r"^fakeram\w*$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

FAMILIES = [
    (r"BUF|HB\d", "buffer"),
    (r"INV|CKINVDC", "inverter"),
    (r"ICG", "clock gate"),
    (r"DFF\w*|SDF\w*|ASYNC_DFF\w*|DHL|DLL", "register"),
    (r"FILLER|DECAP|TAPCELL", "physical"),
    (r"TIEHI|TIELO", "tie"),
    (r"A2O1A1I|A2O1A1O1I|O2A1O1I|AO\d+|AOI\d+|OA\d+|OAI\d+|N?AND\d|N?OR\d|XN?OR\d|MAJI?|FA|HA", "logic"),
]

# Output pins of the kit's cells. A clock net reaching a cell at any
# other pin reaches one of its inputs.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}

# sb_clock_mux puts the clock roots through an AND-OR cell whose A1 and B1
# inputs take the functional and the test clock.
CLOCK_MUX_NAME = re.compile(r"(^|\.)u_\w+_clk_mux\.u_mux$")
CLOCK_MUX_INPUTS = {"A1", "B1"}

LINES = ("clock tree", "clock gates", "registers", "other")
SPARE_FLOP = re.compile(r"^spare_.*_dff")


# ---------------------------------------------------------------- cells
def cell_kind(cell, instance=None):
    if MACRO_CELL.match(cell):
        return "macro", None
    found = STANDARD_CELL.match(cell)
    if found:
        for pattern, kind in FAMILIES:
            if re.fullmatch(pattern, found.group("family")):
                return kind, VT_NAMES[found.group("vt")]
    raise Fault(f"cell {cell}{f' of {instance}' if instance else ''}: unknown to the classification")


# ---------------------------------------------------------------- sign-off report
def finite(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def read_report(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except OSError as error:
        raise Fault(f"sign-off report: cannot read {path} ({error.strerror or error})")
    except ValueError as error:
        raise Fault(f"sign-off report: {path} is not JSON ({error})")
    if not isinstance(data, dict) or not isinstance(data.get("figures"), dict):
        raise Fault(f"sign-off report: {path} has no figures")

    report = {"path": path}
    for name in ("power_mw", "macro_power_mw"):
        if not finite(data["figures"].get(name)):
            raise Fault(f"sign-off report: {path} has no figure {name}, so the macros cannot be split off")
        report[name] = float(data["figures"][name])
    for name in ("clock_power_mw", "leakage_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if finite(data["figures"].get(name)):
            report[name] = float(data["figures"][name])

    # power check
    check = data.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise Fault(f"sign-off report: {path} has no power check")
    if check.get("status") != "pass":
        raise Fault(f"sign-off report: the power check of {path} is {check.get('status')}, not pass")
    texts = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    found = re.match(r"^[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)$", texts[0]) if len(texts) == 1 else None
    if not found:
        raise Fault(f"sign-off report: the power check of {path} names no run, mode and corner")
    report["activity"], report["mode"], report["corner"] = found.groups()

    report["layouts"] = {name: digest for name, digest in data.get("inputs", {}).items() if name.endswith(".def")}
    return report


# ---------------------------------------------------------------- instance power
def read_instances(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Fault(f"instance power: cannot read {path} ({error.strerror or error})")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if set(missing) & set(SPLIT_COLUMNS):
            raise Fault(f"instance power: {path} lacks the per-instance split (no column {', '.join(missing)})")
        if missing:
            raise Fault(f"instance power: {path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]

        rows = {}
        for number, line in enumerate(handle, start=2):
            if line == "\n":
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                name, cell = fields[index[0]], fields[index[1]]
                values = [float(fields[position]) for position in index[2:]]
                if not name or not cell or not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Fault(f"instance power: cannot read line {number} of {path}: {line.rstrip()!r}")
            if abs(values[3] - sum(values[:3])) > ROW_TOLERANCE * abs(values[3]) + 1e-18:
                raise Fault(f"instance power: line {number} of {path} gives a total that is not the sum of "
                            f"internal, switching and leakage power")
            if name in rows:
                raise Fault(f"instance power: {name} is listed twice in {path}")
            rows[name] = (cell, *values)
    if not rows:
        raise Fault(f"instance power: {path} lists no instance")
    return rows


# ---------------------------------------------------------------- layout
class Layout:
    def __init__(self, path, with_physical):
        self.path = path
        self.with_physical = with_physical
        self.cells = {}
        self.nets = {}
        self.ports = {}
        self.connections = {}

    def connect(self, instance, pin, net):
        self.nets.setdefault(net, []).append((instance, pin))
        self.connections.setdefault(instance, {})[pin] = net


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, report):
    try:
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        raise Fault(f"layout: cannot read {path} ({error.strerror or error})")
    if digest not in report["layouts"].values():
        raise Fault(f"layout: {path} is not the DEF that the power check of {report['path']} read "
                    f"({', '.join(report['layouts']) or 'it names none'})")

    layout = Layout(path, True)
    declared = {}
    section = None
    net = None
    connecting = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                section = None
                continue

            # components
            if section == "COMPONENTS":
                if words[0] == "-":
                    if len(words) < 3:
                        raise Fault(f"layout: cannot read line {number} of {path}")
                    layout.cells[unescape(words[1])] = words[2]
                continue

            # nets, whose connections stand ahead of the first property
            if words[0] == "-":
                if len(words) < 2:
                    raise Fault(f"layout: cannot read line {number} of {path}")
                net = unescape(words[1])
                layout.nets.setdefault(net, [])
                connecting = True
                words = words[2:]
            if not connecting:
                continue
            for position, word in enumerate(words):
                if word in ("+", ";"):
                    words = words[:position]
                    connecting = False
                    break
            if len(words) % 4 or any(words[index] != "(" or words[index + 3] != ")"
                                     for index in range(0, len(words), 4)):
                raise Fault(f"layout: cannot read the connections on line {number} of {path}")
            for index in range(0, len(words), 4):
                instance, pin = unescape(words[index + 1]), unescape(words[index + 2])
                if instance == "PIN":
                    layout.ports[pin] = net
                else:
                    layout.connect(instance, pin, net)

    for section, count in (("COMPONENTS", len(layout.cells)), ("NETS", len(layout.nets))):
        if declared.get(section) != count:
            raise Fault(f"layout: {path} declares {declared.get(section, 'no')} {section} and holds {count}")
    return layout


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                           re.S)


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Fault(f"layout: cannot read {path} ({error.strerror or error})")

    statements = [[]]
    for token in VERILOG_TOKEN.findall(text):
        if token.startswith(("//", "/*")):
            continue
        statements[-1].append(token[1:] if token.startswith("\\") else token)
        if token == ";":
            statements.append([])

    # Fill, decap and tap cells have no pins and are left out of the
    # netlist, so the instance list is checked without them.
    layout = Layout(path, False)
    modules = 0
    ports = []
    for words in statements:
        if not words or words[0] in ("wire", "endmodule"):
            continue
        if words[0] == "module":
            modules += 1
            continue
        if words[0] in ("input", "output", "inout"):
            ports += [word for word in words[1:] if re.fullmatch(r"[A-Za-z_]\w*", word)]
            continue
        if words[0] == "assign":
            raise Fault(f"layout: {path} holds assign statements, which are not read (give the DEF)")

        failed = Fault(f"layout: cannot read the statement {' '.join(words)[:120]!r} of {path}")
        if len(words) < 5 or words[2] != "(" or words[-2:] != [")", ";"]:
            raise failed
        cell, instance = words[0], words[1]
        layout.cells[instance] = cell
        body = words[3:-2]
        while body:
            if len(body) < 4 or body[0] != "." or body[2] != "(" or ")" not in body:
                raise failed
            close = body.index(")")
            pin, net = body[1], "".join(body[3:close])
            if net.startswith("{") and net.endswith("}"):
                # A concatenation on a bus pin lists its bits from the top down.
                bits = net[1:-1].split(",")
                for position, bit in enumerate(bits):
                    if not re.fullmatch(r"[^(){},']+|\d+'[bB][01xzXZ]", bit):
                        raise failed
                    if "'" not in bit:
                        layout.connect(instance, f"{pin}[{len(bits) - 1 - position}]", bit)
            elif net:
                if not re.fullmatch(r"[^(){},]+", net):
                    raise failed
                layout.connect(instance, pin, net)
            body = body[close + 1:]
            if body and body[0] == ",":
                body = body[1:]
    if modules != 1:
        raise Fault(f"layout: {path} holds {modules} modules, and a flat netlist is expected")
    layout.ports = {port: port for port in ports}
    return layout


# ---------------------------------------------------------------- clock network
def trace_clocks(layout, clocks):
    roles = {}
    pending = []
    for clock in clocks:
        if clock not in layout.ports:
            raise Fault(f"clock network: {layout.path} has no port {clock}")
        pending.append(layout.ports[clock])

    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.nets.get(net, []):
            if pin in OUTPUT_PINS:
                continue
            cell = layout.cells.get(instance)
            if cell is None:
                raise Fault(f"clock network: net {net} reaches {instance}, which is not a component of {layout.path}")
            kind, _ = cell_kind(cell)
            if kind in ("buffer", "inverter"):
                role, output = "tree", "Y"
            elif kind == "logic" and CLOCK_MUX_NAME.search(instance) and pin in CLOCK_MUX_INPUTS:
                role, output = "mux", "Y"
            elif kind == "clock gate" and pin == "CLK":
                role, output = "gate", "GCLK"
            elif kind == "register" and pin == "CLK":
                role, output = "register", None
            elif kind == "macro" and pin.lower() == "clk":
                role, output = "macro", None
            else:
                raise Fault(f"clock network: net {net} reaches pin {pin} of {instance} ({cell}), which is neither "
                            f"a clock pin nor an input of a buffer, inverter, clock mux or clock gate")
            roles[instance] = role
            if output and output in layout.connections.get(instance, {}):
                pending.append(layout.connections[instance][output])
    return roles


# ---------------------------------------------------------------- split
def split_grade(name, settings):
    report = read_report(settings["report"])
    rows = read_instances(settings["instances"])
    kinds = {instance: cell_kind(row[0], instance) for instance, row in rows.items()}
    if "def" in settings:
        layout = read_def(settings["def"], report)
    else:
        layout = read_netlist(settings["netlist"])

    # instances of the report against the layout
    for instance, (cell, *_) in rows.items():
        placed = layout.cells.get(instance)
        if placed is None:
            if layout.with_physical or kinds[instance][0] != "physical":
                raise Fault(f"instance {instance} of {settings['instances']} is not in {layout.path}")
        elif placed != cell:
            raise Fault(f"instance {instance} is a {cell} in {settings['instances']} and a {placed} "
                        f"in {layout.path}")
    extra = [instance for instance in layout.cells if instance not in rows]
    if extra:
        raise Fault(f"{len(extra)} instances of {layout.path} are not in {settings['instances']}, "
                    f"such as {extra[0]}")

    roles = trace_clocks(layout, CLOCK_PORTS)

    # The tree builder names its buffers clkbuf_* and its dummy loads
    # clkload*. Such a cell, or a clock mux, off the traced network means
    # a broken trace.
    for instance in rows:
        if (re.match(r"clk(buf|load)", instance) or CLOCK_MUX_NAME.search(instance)) and instance not in roles:
            raise Fault(f"clock network: {instance} is named as a clock cell, but no clock reaches it")

    lines = {line: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "vt": {}} for line in LINES}
    facts = {"copies": 0, "spare flops": 0, "unclocked": [], "gates off the tree": 0}
    macro_sum = 0.0
    macros = 0
    for instance, (cell, internal, switching, leakage, total) in rows.items():
        kind, vt = kinds[instance]
        if kind == "macro":
            macro_sum += total * 1000
            macros += 1
            continue
        role = roles.get(instance)
        if role in ("tree", "mux"):
            line = "clock tree"
        elif kind == "clock gate":
            line = "clock gates"
            facts["copies"] += bool(re.search(r"_copy_\d+$", instance))
            facts["gates off the tree"] += role != "gate"
        elif kind == "register":
            line = "registers"
            facts["spare flops"] += bool(SPARE_FLOP.match(instance))
            if role != "register":
                facts["unclocked"].append(instance)
        else:
            line = "other"
        entry = lines[line]
        entry["cells"] += 1
        entry["internal"] += internal * 1000
        entry["switching"] += switching * 1000
        entry["leakage"] += leakage * 1000
        entry["vt"][vt] = entry["vt"].get(vt, 0) + 1

    if facts["unclocked"]:
        raise Fault(f"clock network: no clock reaches {len(facts['unclocked'])} registers, such as "
                    f"{facts['unclocked'][0]}, so the trace is incomplete")

    # the sums
    standard = report["power_mw"] - report["macro_power_mw"]
    counted = sum(entry["internal"] + entry["switching"] + entry["leakage"] for entry in lines.values())
    if abs(counted - standard) > TOLERANCE_MW:
        raise Fault(f"standard cells: the instances give {counted:.4f} mW, sign-off's power less its macro power "
                    f"{report['power_mw']:.4f} - {report['macro_power_mw']:.4f} = {standard:.4f} mW")
    leakage = sum(entry["leakage"] for entry in lines.values())
    split = sum(entry["internal"] + entry["switching"] for entry in lines.values()) + leakage
    if abs(split - counted) > 1e-9:
        raise Fault(f"standard cells: the lines add up to {split:.6f} mW, not {counted:.6f} mW")

    return {"grade": name, "report": report, "lines": lines, "leakage": leakage, "standard": standard,
            "counted": counted, "macro_sum": macro_sum, "macros": macros, "facts": facts}


# ---------------------------------------------------------------- text
def grade_title(name):
    if name == "wide":
        return "wide derivative"
    return f"{int(name) / 1000:.1f} GHz"


def share(value, whole):
    return f"{100 * value / whole:.1f}%"


def counts(grades, take):
    values = [f"{take(grade):,}" for grade in grades]
    return values[0] if len(values) == 1 else ", ".join(values[:-1]) + " and " + values[-1]


LINE_TITLES = {
    "clock tree": "Clock tree, internal and switching",
    "clock gates": "Clock gates, internal and switching",
    "registers": "Registers, internal and switching",
    "other": "Other standard cells, internal and switching",
}


def holds(line, grades):
    if line == "clock tree":
        return (f"Buffers and inverters on the clock nets from {', '.join(CLOCK_PORTS[:-1])} and "
                f"{CLOCK_PORTS[-1]} to the clock gates and registers, and the clock muxes at the roots "
                f"({counts(grades, lambda grade: grade['lines'][line]['cells'])} cells)")
    if line == "clock gates":
        return (f"ICG cells of the RTL's clock gates and their copies (``*_copy_N``) for each register cluster "
                f"({counts(grades, lambda grade: grade['lines'][line]['cells'])} cells, "
                f"{counts(grades, lambda grade: grade['facts']['copies'])} of them copies)")
    if line == "registers":
        return (f"Flip-flops, with the spare flops (``spare_*_dff*``) on their leaf clocks "
                f"({counts(grades, lambda grade: grade['lines'][line]['cells'])} cells, "
                f"{counts(grades, lambda grade: grade['facts']['spare flops'])} of them spare)")
    return (f"Logic, data, hold and port buffers, tie cells, spare logic, and the fill, decap and tap cells "
            f"({counts(grades, lambda grade: grade['lines'][line]['cells'])} cells)")


def list_table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + cell)
    return "\n".join(lines)


def write_rst(grades, run, commit):
    first = grades[0]["report"]
    rows = []
    for line in LINES:
        row = [LINE_TITLES[line], holds(line, grades)]
        for grade in grades:
            entry = grade["lines"][line]
            dynamic = entry["internal"] + entry["switching"]
            row += [f"{dynamic:.2f} mW, {share(dynamic, grade['counted'])}", f"{entry['leakage']:.2f} mW"]
        rows.append(row)
    row = ["Standard-cell leakage", "Leakage of every standard cell above, counted on this line alone"]
    for grade in grades:
        row += [f"{grade['leakage']:.2f} mW, {share(grade['leakage'], grade['counted'])}", ""]
    rows.append(row)
    row = ["Standard cells", "Sum of the lines above, equal to sign-off's total power less its macro power"]
    for grade in grades:
        report = grade["report"]
        row += [f"{grade['counted']:.2f} mW, {share(grade['counted'], report['power_mw'])} of "
                f"{report['power_mw']:.2f} mW", f"{grade['leakage']:.2f} mW"]
    rows.append(row)
    row = ["SRAM macros (estimate)", "Sign-off's macro power, with the macro instances' own figure in parentheses "
                                     "for information"]
    for grade in grades:
        report = grade["report"]
        row += [f"{report['macro_power_mw']:.2f} mW, {share(report['macro_power_mw'], report['power_mw'])} of "
                f"{report['power_mw']:.2f} mW (instances {grade['macro_sum']:.2f} mW)", ""]
    rows.append(row)

    header = ["Line", "Cells"]
    for grade in grades:
        title = grade_title(grade["grade"])
        header += [f"{title}, mW and share", f"{title}, leakage of its cells"]
    text = [
        f".. Generated by scripts/power_split.py from run {run} (commit {commit}). Do not edit: run make power-split.",
        "",
        f"The standard-cell power of run {run} (commit {commit}) is split below by the role of the cells, from the "
        f"power check of sign-off at {first['corner']} in the {first['mode']} mode with the activity of "
        f"``{first['activity']}``. The first four lines hold the internal and switching power of their cells, and "
        f"the leakage of every standard cell is counted once, on its own line. The leakage columns show which "
        f"cells it comes from.",
        "",
        list_table(header, [18, 34] + [12, 12] * len(grades), rows),
        "",
    ]
    return "\n".join(text)


TSV_COLUMNS = ("grade", "run", "commit", "line", "cells", "internal_mw", "switching_mw", "leakage_mw", "counted_mw",
               "share_pct")


def write_tsv(grades, run, commit):
    out = ["\t".join(TSV_COLUMNS)]

    def add(grade, line, cells, internal, switching, leakage, counted, whole):
        figures = ["" if value is None else f"{value:.6f}" for value in (internal, switching, leakage, counted)]
        out.append("\t".join([grade["grade"], run, commit, line, str(cells), *figures, f"{100 * counted / whole:.3f}"]))

    for grade in grades:
        whole = grade["counted"]
        for line in LINES:
            entry = grade["lines"][line]
            add(grade, line.replace(" ", "_"), entry["cells"], entry["internal"], entry["switching"],
                entry["leakage"], entry["internal"] + entry["switching"], whole)
        cells = sum(entry["cells"] for entry in grade["lines"].values())
        add(grade, "leakage", cells, None, None, grade["leakage"], grade["leakage"], whole)
        add(grade, "standard_cells", cells, sum(entry["internal"] for entry in grade["lines"].values()),
            sum(entry["switching"] for entry in grade["lines"].values()), grade["leakage"], whole, whole)
        report = grade["report"]
        add(grade, "macros_signoff", grade["macros"], None, None, None, report["macro_power_mw"], report["power_mw"])
        add(grade, "macros_instances", grade["macros"], None, None, None, grade["macro_sum"], report["power_mw"])
    return "\n".join(out) + "\n"


def summary(grade):
    report = grade["report"]
    out = [f"grade {grade['grade']}: {report['path']}, {report['mode']} at {report['corner']}, {report['activity']}"]
    for line in LINES:
        entry = grade["lines"][line]
        vt = ", ".join(f"{count} {name}" for name, count in sorted(entry["vt"].items()))
        out.append(f"  {line:<22} {entry['internal'] + entry['switching']:8.3f} mW  "
                   f"leakage {entry['leakage']:6.3f} mW  {entry['cells']:7,} cells ({vt})")
    out.append(f"  {'leakage':<22} {grade['leakage']:8.3f} mW")
    out.append(f"  {'standard cells':<22} {grade['counted']:8.3f} mW  sign-off "
               f"{report['power_mw']:.3f} - {report['macro_power_mw']:.3f} = {grade['standard']:.3f} mW")
    out.append(f"  {'macros, sign-off':<22} {report['macro_power_mw']:8.3f} mW  instances {grade['macro_sum']:.3f} mW")
    def with_leakage(*names):
        entries = [grade["lines"][name] for name in names]
        return (sum(entry["internal"] + entry["switching"] + entry["leakage"] for entry in entries),
                sum(entry["leakage"] for entry in entries))

    for figure, names, title in (("clock_power_mw", ("clock tree", "clock gates"), "the tree and gates"),
                                 ("sequential_power_mw", ("registers",), "the registers"),
                                 ("combinational_power_mw", ("other",), "the other cells")):
        if figure in report:
            total, leakage = with_leakage(*names)
            out.append(f"  note: sign-off's {figure} {report[figure]:.3f} mW, {title} with their leakage "
                       f"{total:.3f} mW, of it leakage {leakage:.3f} mW")
    if "leakage_power_mw" in report:
        out.append(f"  note: sign-off's leakage_power_mw {report['leakage_power_mw']:.3f} mW, standard cells "
                   f"{grade['leakage']:.3f} mW, the rest in the macros")
    if grade["facts"]["gates off the tree"]:
        out.append(f"  note: {grade['facts']['gates off the tree']} clock gates that no clock reaches")
    return "\n".join(out)


# ---------------------------------------------------------------- main
GRADE_KEYS = ("report", "instances", "def", "netlist")


def parse_grade(words):
    if not words or not re.fullmatch(r"\d{3,4}|wide", words[0]):
        raise Fault(f"--grade {' '.join(words)}: give the grade in MHz first, such as 1000, or wide")
    settings = {}
    for word in words[1:]:
        key, separator, value = word.partition("=")
        if not separator or key not in GRADE_KEYS or not value or key in settings:
            raise Fault(f"--grade {words[0]}: cannot read {word!r}")
        settings[key] = value
    for key in ("report", "instances"):
        if key not in settings:
            raise Fault(f"--grade {words[0]}: no {key}=")
    if ("def" in settings) == ("netlist" in settings):
        raise Fault(f"--grade {words[0]}: give the layout as def= or netlist=, once")
    return words[0], settings


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's standard-cell power by cell role.")
    parser.add_argument("--run", required=True, help="name of the sign-off run")
    parser.add_argument("--commit", required=True, help="commit that the run built")
    parser.add_argument("--grade", nargs="+", action="append", required=True, metavar="GRADE KEY=VALUE",
                        help="grade in MHz with report= (report.json), instances= (power/instances.tsv) and "
                             "def= or netlist= (the final layout that the power check read)")
    parser.add_argument("--output", help="reStructuredText table")
    parser.add_argument("--tsv", help="the split for machine reading")
    options = parser.parse_args()

    grades = []
    for words in options.grade:
        name, settings = parse_grade(words)
        if name in [grade["grade"] for grade in grades]:
            raise Fault(f"grade {name} is given twice")
        try:
            grades.append(split_grade(name, settings))
        except Fault as error:
            raise Fault(f"grade {name}: {error}")

    conditions = {(grade["report"]["mode"], grade["report"]["corner"], grade["report"]["activity"])
                  for grade in grades}
    if len(conditions) != 1:
        raise Fault(f"the grades were measured in different modes, corners or runs: {sorted(conditions)}")

    for grade in grades:
        print(summary(grade))

    # Nothing is written unless every grade was split.
    texts = {}
    if options.output:
        texts[options.output] = write_rst(grades, options.run, options.commit)
    if options.tsv:
        texts[options.tsv] = write_tsv(grades, options.run, options.commit)
    for output, text in texts.items():
        temporary = output + ".part"
        with open(temporary, "w") as handle:
            handle.write(text)
        os.replace(temporary, output)
        print(f"power_split: wrote {output} from run {options.run}")


if __name__ == "__main__":
    try:
        main()
    except Fault as error:
        print(f"power_split: FAIL {error}", file=sys.stderr)
        sys.exit(1)
