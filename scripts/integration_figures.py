#!/usr/bin/env python3
# ============================================================================
# integration_figures.py : figures of the integration notes by grade
# ============================================================================

import argparse
import glob
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import port_timing  # noqa: E402


class Fault(Exception):
    pass


GRADES = {"1000": "build", "1100": "build/grade_1100"}
GRADE_NAMES = {"1000": "1.0 GHz", "1100": "1.1 GHz"}
FUNCTIONAL_CLOCKS = ("core_clk", "emu_clk", "cfg_clk")
SUPPLY_VOLTAGE = 0.63
# Transition at the clock pins for reading the views, that of the port tables.
VIEW_TRANSITION = 20.0

# Interfaces of the port budgets: port pattern, mode and title.
INTERFACES = [
    ("host interface", r"host_", "func"),
    ("emulator link", r"emu_(?!clk$)", "func"),
    ("register port", r"reg_", "func"),
    ("scan pins", r"scan_(in|out)\[", "shift"),
]


# ---------------------------------------------------------------- formatting
def number(value, digits):
    return f"{value:,.{digits}f}"


def signed(value, digits=1):
    return f"{value:+,.{digits}f}"


def strip_pin(name):
    name = re.sub(r"\$_[A-Za-z0-9_]+/[A-Za-z0-9_]+$", "", name)
    if "/" in name:
        name = name.rsplit("/", 1)[0]
    return name


def list_table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + str(cell))
    return "\n".join(lines)


# ---------------------------------------------------------------- readers
def read_text(path, item):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Fault(f"{item}: cannot read {path} ({error.strerror or error})")


def match_line(text, pattern, path, item):
    found = re.search(pattern, text, re.M)
    if not found:
        raise Fault(f"{item}: no line of {path} matches {pattern!r}")
    return found


class Report:
    def __init__(self, path, variant):
        self.path = path
        try:
            with open(path) as handle:
                self.data = json.load(handle)
        except OSError as error:
            raise Fault(f"sign-off report: cannot read {path} ({error.strerror or error})")
        except ValueError as error:
            raise Fault(f"sign-off report: {path} is not JSON ({error})")
        for key in ("name", "verdict", "figures", "checks", "inputs", "not_run"):
            if key not in self.data:
                raise Fault(f"sign-off report: {path} has no {key}")
        layouts = [name for name in self.data["inputs"] if name.endswith(".def")]
        if not any(f"/{variant}/" in name for name in layouts):
            raise Fault(f"sign-off report: {path} was run on {', '.join(layouts) or 'no layout'}, "
                        f"not on flow variant {variant}")

    def figure(self, name):
        value = self.data["figures"].get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or math.isnan(value):
            raise Fault(f"figure {name}: missing or not a number in {self.path}")
        return value

    def item(self, check, name):
        for entry in self.data["checks"].get(check, {}).get("items", []):
            if entry.get("name") == name:
                return entry
        raise Fault(f"check item {check} {name}: missing from {self.path}")

    def items(self, check):
        entries = self.data["checks"].get(check, {}).get("items")
        if not entries:
            raise Fault(f"check {check}: no items in {self.path}")
        return entries

    def parse(self, check, name, pattern):
        entry = self.item(check, name)
        found = re.match(pattern, entry.get("text", ""))
        if not found:
            raise Fault(f"check item {check} {name}: cannot read {entry.get('text')!r} in {self.path}")
        return entry["status"], found


def check_layout(text, path, variant, item):
    layouts = re.findall(r"Reading DEF file: (\S+)|^read (\S+\.odb)", text, re.M)
    layouts = [first or second for first, second in layouts]
    if not layouts:
        raise Fault(f"{item}: {path} names no layout that it read")
    for layout in layouts:
        if f"/{variant}/" not in layout:
            raise Fault(f"{item}: {path} read {layout}, not the layout of flow variant {variant}")


class ClockLog:
    def __init__(self, path, variant):
        self.path = path
        self.text = read_text(path, "clock check")
        check_layout(self.text, path, variant, "clock check")
        self.lines = {}
        for found in re.finditer(r"^func\s+(.+?)\s{2,}([+-]?[\d.]+) ps\s+.*?(PASS|FAIL)$", self.text, re.M):
            self.lines[found.group(1)] = (float(found.group(2)), found.group(3))

    def value(self, label):
        if label not in self.lines:
            raise Fault(f"clock check {label}: missing from {self.path}")
        return self.lines[label]

    def starting(self, prefix, suffix):
        labels = [label for label in self.lines if label.startswith(prefix) and label.endswith(suffix)]
        if len(labels) != 1:
            raise Fault(f"clock check {prefix} ... {suffix}: {len(labels)} lines in {self.path}, expected one")
        return self.lines[labels[0]]


def read_schedule(path, run):
    text = read_text(path, "skew schedule")
    found = match_line(text, r"^# Written by .* of run (\S+),", path, "skew schedule")
    if found.group(1) != run:
        raise Fault(f"skew schedule: {path} names run {found.group(1)}, not {run}")
    rows = [line.split("\t") for line in text.splitlines() if line and not line.startswith("#")]
    if not rows or rows[0][:5] != ["group", "clock", "target_ps", "achieved_ss_ps", "achieved_ff_ps"]:
        raise Fault(f"skew schedule: {path} lacks the column line")
    groups = {}
    for row in rows[1:]:
        try:
            groups[row[0]] = (float(row[2]), float(row[3]), float(row[4]))
        except (IndexError, ValueError):
            raise Fault(f"skew schedule: cannot read the line {chr(9).join(row)!r} of {path}")
    if not groups:
        raise Fault(f"skew schedule: {path} holds no group")
    return groups


def read_scan(path):
    text = read_text(path, "scan flush")
    chains = {}
    for found in re.finditer(r"^scan\s+chain (\d+) \((\d+) flops, (not inverting|inverting)\)\s+\d+ of\s+\d+\s+"
                             r"(\d+) mismatches\s+(PASS|FAIL)$", text, re.M):
        chains[int(found.group(1))] = {"flops": int(found.group(2)), "polarity": found.group(3),
                                       "mismatches": int(found.group(4)), "status": found.group(5)}
    if not chains:
        raise Fault(f"scan chains: no chain line in {path}")
    latches = [int(value) for value in re.findall(r"^note: chain\s+\d+\s+\d+ flops\s+(\d+) lockup latches", text, re.M)]
    if len(latches) != len(chains):
        raise Fault(f"scan lockup latches: {len(latches)} chain notes for {len(chains)} chains in {path}")
    total = match_line(text, r"^scan\s+scan flops on the chains\s+(\d+)\s+=\s*(\d+)\s+(PASS|FAIL)$",
                       path, "scan flops on the chains")
    flush = match_line(text, r"^scan_flush: (PASS|FAIL)$", path, "scan flush result")
    return {"chains": chains, "latches": sum(latches), "flops": int(total.group(1)), "flush": flush.group(1)}


def read_stitch(logs, variant):
    paths = sorted(glob.glob(os.path.join(logs, "*.log")))
    if not paths:
        raise Fault(f"scan stitch: no flow log in {logs}")
    for path in paths:
        text = read_text(path, "scan stitch")
        summary = re.search(r"^scan stitch: (\d+) chains, (\d+) lockup latches, (\d+) scan enable buffers "
                            r"in (\d+) levels$", text, re.M)
        if not summary:
            continue
        domains = {int(chain): clock for chain, clock in re.findall(r"^scan chain\s+(\d+): (\S+)\s+\d+ flops$",
                                                                    text, re.M)}
        if len(domains) != int(summary.group(1)):
            raise Fault(f"scan stitch: {path} lists {len(domains)} chains of {summary.group(1)}")
        return {"domains": domains, "buffers": int(summary.group(3)), "levels": int(summary.group(4))}
    raise Fault(f"scan stitch: no log of flow variant {variant} in {logs} reports the scan stitch")


def read_clock_wire(path, variant):
    text = read_text(path, "clock wire")
    check_layout(text, path, variant, "clock wire")
    total = float(match_line(text, r"^total\s+all\s+all\s+all\s+([\d.]+) um$", path, "clock wire total").group(1))
    below = 0.0
    for part in ("tree", "leaf"):
        found = match_line(text, rf"^total\s+all\s+{part}\s+all\s+[\d.]+ um, below M4 ([\d.]+) um$",
                           path, f"clock wire {part} below M4")
        below += float(found.group(1))
    return total, below


def read_cell_mix(path, variant):
    text = read_text(path, "cell mix")
    check_layout(text, path, variant, "cell mix")
    shares = {}
    for label, pattern in (("hold buffers", r"^final\s+hold buffers \((\d+) cells\)\s+[\d.]+ um2, ([\d.]+) %.*(PASS|FAIL)$"),
                           ("SLVT cells", r"^final\s+SLVT cells \((\d+) of \d+\)\s+([\d.]+) %.*(PASS|FAIL)$")):
        found = match_line(text, pattern, path, f"cell mix {label}")
        shares[label] = (float(found.group(2)), found.group(3))
    return shares


class Lef:
    def __init__(self, path):
        self.path = path
        text = read_text(path, "LEF abstract")
        size = match_line(text, r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", path, "LEF size")
        self.width, self.height = float(size.group(1)), float(size.group(2))
        self.pins = {}
        for found in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", text, re.M | re.S):
            body = found.group(2)
            use = re.search(r"USE (\w+) ;", body)
            shapes = []
            layer = None
            for line in body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, [float(value) for value in words[1:5]]))
            if not shapes:
                raise Fault(f"LEF pin {found.group(1)}: no shape in {path}")
            self.pins[found.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
        if not self.pins:
            raise Fault(f"LEF pins: none in {path}")

    def edges(self):
        counts = {"west": 0, "east": 0, "south": 0, "north": 0}
        for name, (use, shapes) in self.pins.items():
            if use != "SIGNAL":
                continue
            x1, y1, x2, y2 = shapes[0][1]
            if x1 <= 0.0:
                counts["west"] += 1
            elif x2 >= self.width:
                counts["east"] += 1
            elif y1 <= 0.0:
                counts["south"] += 1
            elif y2 >= self.height:
                counts["north"] += 1
            else:
                raise Fault(f"LEF pin {name}: lies on no edge of {self.path}")
        return counts

    def straps(self, name):
        if name not in self.pins:
            raise Fault(f"LEF supply pin {name}: missing from {self.path}")
        _, shapes = self.pins[name]
        layers = {layer for layer, _ in shapes}
        widths = {round(x2 - x1, 3) for _, (x1, _, x2, _) in shapes}
        if len(layers) != 1 or len(widths) != 1:
            raise Fault(f"LEF supply pin {name}: shapes on {sorted(layers)} with widths {sorted(widths)} in {self.path}")
        centres = sorted((x1 + x2) / 2 for _, (x1, _, x2, _) in shapes)
        bottom = min(y1 for _, (_, y1, _, _) in shapes)
        top = max(y2 for _, (_, _, _, y2) in shapes)
        return {"layer": layers.pop(), "width": widths.pop(), "centres": centres, "bottom": bottom, "top": top}


class ResolvedSdc:
    def __init__(self, path):
        self.path = path
        text = read_text(path, "resolved constraints")
        self.periods = {name: float(period) for name, period in
                        re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)}
        self.setup = {clock: float(value) for value, clock in
                      re.findall(r"^set_clock_uncertainty -setup ([\d.]+) (\S+)$", text, re.M)}
        self.delays = {}
        for kind, value, clock, port in re.findall(
                r"^set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(\S+)\}\]$",
                text, re.M):
            self.delays[port] = (clock, float(value))
        self.loads = {float(value) for value in re.findall(r"^set_load -pin_load ([\d.]+) ", text, re.M)}
        if not self.periods or not self.delays:
            raise Fault(f"resolved constraints: {path} creates no clock or sets no port delay")

    def budget(self, title, pattern):
        found = {(clock, delay) for port, (clock, delay) in self.delays.items() if re.match(pattern, port)}
        if len(found) != 1:
            raise Fault(f"port budget of the {title}: {len(found)} different clocks or delays in {self.path}")
        clock, delay = found.pop()
        if clock not in self.periods or clock not in self.setup:
            raise Fault(f"port budget of the {title}: clock {clock} has no period or setup uncertainty in {self.path}")
        return clock, delay, self.periods[clock] - delay - self.setup[clock]


# ---------------------------------------------------------------- one grade
def grade_figures(name, settings, run):
    variant = settings["variant"]
    folder = settings.get("dir", os.path.join(run["build"], os.path.relpath(GRADES[name], "build")))
    flow = settings.get("flow", os.path.join(folder, "flow"))
    checks = settings["checks"]
    handoff = settings.get("handoff", os.path.join(folder, "handoff"))
    logs = os.path.join(flow, "logs", "asap7", "guanaco_sb", variant)
    report = Report(settings["report"], variant)
    figures = {}

    # grade
    period = report.figure("period_core_clk_ns")
    if abs(1000.0 / period - float(name)) > 0.01 * float(name):
        raise Fault(f"grade {name}: {report.path} signs off core_clk at {period} ns")
    figures["grade"] = f"{1.0 / period:.1f} GHz"
    figures["period_ns"] = period

    # block
    for view in ("func_slow", "func_fast", "shift_slow"):
        path = os.path.join(handoff, f"{view}.log")
        check_layout(read_text(path, "hand-off views"), path, variant, "hand-off views")
    lef = Lef(os.path.join(handoff, "guanaco_sb.lef"))
    width, height = report.figure("die_width_um"), report.figure("die_height_um")
    if abs(width - lef.width) > 0.001 or abs(height - lef.height) > 0.001:
        raise Fault(f"die size: the LEF abstract {lef.path} is {lef.width} x {lef.height} um, "
                    f"sign-off {width} x {height} um")
    figures["die"] = f"{number(width, 3)} x {number(height, 3)} um, {number(report.figure('die_area_um2'), 1)} um2"
    figures["core"] = f"{number(report.figure('core_width_um'), 3)} x {number(report.figure('core_height_um'), 3)} um"
    flow_report = os.path.join(logs, "6_report.json")
    try:
        with open(flow_report) as handle:
            macros = json.load(handle).get("finish__design__instance__count__macros")
    except (OSError, ValueError) as error:
        raise Fault(f"macro count: cannot read {flow_report} ({error})")
    if not isinstance(macros, int) or macros <= 0:
        raise Fault(f"macro count: {flow_report} gives {macros!r}")
    figures["macros"] = f"{macros}, {number(report.figure('macro_area_um2'), 1)} um2"
    figures["cells"] = f"{report.figure('placed_cells'):,}, {number(report.figure('cell_area_um2'), 1)} um2"
    figures["cell_count"] = report.figure("placed_cells")
    figures["synth_cells"] = f"{report.figure('synth_cells'):,}"
    figures["registers"] = f"{report.figure('registers'):,}"
    edges = lef.edges()
    if edges["north"]:
        raise Fault(f"signal pins: {edges['north']} pins on the north edge of {lef.path}")
    figures["pins"] = f"{edges['west']}, {edges['east']} and {edges['south']}"
    figures["pin_total"] = f"{sum(edges.values())}"
    not_run = report.data["not_run"]
    figures["verdict"] = f"SIGNOFF {report.data['verdict']}" + \
                         (f", not run: {', '.join(not_run)}" if not_run else ", every check run")

    # clocks
    insertion = {}
    for clock in FUNCTIONAL_CLOCKS:
        for corner in ("SS", "FF"):
            insertion[(clock, corner)] = report.figure(f"clock_arrival_{clock}_func_{corner}_ns") * 1000
    for corner in ("SS", "FF"):
        insertion[("scan_clk", corner)] = report.figure(f"clock_arrival_scan_clk_shift_{corner}_ns") * 1000
    figures["insertion"] = insertion
    spreads = []
    for clock in FUNCTIONAL_CLOCKS:
        for corner in ("SS", "FF"):
            status, found = report.parse("clocks", f"port_skew/func/{corner}/{clock}",
                                         r"^([\d.e-]+) ns \(at most [\d.e-]+\), .*; (\d+) of (\d+) port registers over$")
            spreads.append((float(found.group(1)) * 1000, clock, corner, status))
            if (clock, corner) == ("core_clk", "SS"):
                figures["core_spread"] = spreads[-1][0]
    worst = max(spreads)
    figures["port_spread"] = f"{number(worst[0], 1)} ps ({worst[1]}, {worst[2]})"
    _, found = report.parse("clocks", "port_skew/shift/SS/scan_clk", r"^([\d.e-]+) ns \(at most [\d.e-]+\),")
    figures["scan_spread"] = f"{number(float(found.group(1)) * 1000, 1)} ps"
    clock_log = ClockLog(os.path.join(checks, "clocks_func.log"), variant)
    figures["tree_insertion"] = clock_log.value("core_clk insertion delay SS")
    figures["skew_ss"] = clock_log.value("skew outside the schedule SS")
    figures["skew_ff"] = clock_log.value("skew outside the schedule FF")
    figures["l1_slack"] = clock_log.value("L1 hit path slack SS")
    figures["stride_slack"] = clock_log.starting("stride", "loop slack SS")

    # port budgets
    sdc = {mode: ResolvedSdc(os.path.join(handoff, f"guanaco_sb_{mode}.sdc")) for mode in ("func", "shift")}
    figures["budgets"] = {title: sdc[mode].budget(title, pattern) for title, pattern, mode in INTERFACES}
    if "core_clk" not in sdc["func"].periods:
        raise Fault(f"core_clk period: missing from {sdc['func'].path}")
    figures["sdc_core_period"] = sdc["func"].periods["core_clk"]
    loads = sdc["func"].loads
    if len(loads) != 1:
        raise Fault(f"output load: {len(loads)} different set_load values in {sdc['func'].path}")
    load = loads.pop()

    # sign-off slacks
    slacks = {}
    for check, mode, corner in SLACKS:
        status, found = report.parse("slack", f"{check}/{mode}/{corner}",
                                     r"^(-?[\d.e-]+) ns \(at least [-\d.e]+\), (\S+) to (\S+?)"
                                     r"(?:; \d+ of \d+ endpoints miss, by [\d.e-]+ ns in all)?$")
        slacks[(check, mode, corner)] = (float(found.group(1)) * 1000, strip_pin(found.group(2)),
                                         strip_pin(found.group(3)), status)
    figures["slacks"] = slacks

    # Liberty views
    library = port_timing.Library(os.path.join(handoff, "guanaco_sb_func_slow.lib"), "SS")
    outputs = []
    for pin_name, pin in library.pins.items():
        if pin.attributes.get("direction") != "output":
            continue
        try:
            outputs.append((float(pin.attributes["capacitance"]), pin_name))
        except (KeyError, ValueError):
            raise Fault(f"output pin capacitance: {pin_name} has none in {library.path}")
    if not outputs:
        raise Fault(f"output pin capacitance: no output in {library.path}")
    outputs.sort()
    figures["pin_cap_low"] = f"{outputs[0][0]:.2f} fF at {outputs[0][1]}"
    figures["pin_cap_high"] = f"{outputs[-1][0]:.1f} fF at {outputs[-1][1]}"
    figures["outputs_over_load"] = f"{sum(1 for value, _ in outputs if value > load)} of the {len(outputs)} outputs"
    figures["load"] = f"{load:g} fF"
    figures["view_insertion"] = port_timing.insertion(library, "core_clk", VIEW_TRANSITION)

    # power
    _, found = report.parse("power", "total", r"^[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)$")
    if found.group(2) != "func" or found.group(3) != "SS":
        raise Fault(f"power: {report.path} takes mode {found.group(2)} at {found.group(3)}, not func at SS")
    figures["power_run"] = found.group(1)
    total = report.figure("power_mw")
    macro = report.figure("macro_power_mw")
    masters = {entry["name"].split("/", 1)[1] for entry in report.items("macros") if entry["name"].startswith("lef/")}
    instances_path = os.path.join(os.path.dirname(report.path), "power", "instances.tsv")
    own = 0.0
    count = 0
    for line in read_text(instances_path, "macro power").splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) == 6 and fields[1] in masters:
            try:
                own += float(fields[5]) * 1000
            except ValueError:
                raise Fault(f"macro power: cannot read {line!r} in {instances_path}")
            count += 1
    if count != macros:
        raise Fault(f"macro power: {instances_path} lists {count} macros, the layout holds {macros}")
    figures["power"] = [total, macro, own, macro - own, total - macro]
    figures["current"] = f"{total / SUPPLY_VOLTAGE:.0f} mA"

    # supply pins
    figures["straps"] = {rail: lef.straps(rail) for rail in ("VDD", "VSS")}
    for rail, straps in figures["straps"].items():
        steps = {round(upper - lower, 3) for lower, upper in zip(straps["centres"], straps["centres"][1:])}
        if len(steps) != 1:
            raise Fault(f"supply strap pitch: the {rail} straps of {lef.path} are spaced {sorted(steps)} um")
        straps["pitch"] = steps.pop()
    pitches = {straps["pitch"] for straps in figures["straps"].values()}
    if len(pitches) != 1:
        raise Fault(f"supply strap pitch: VDD and VSS straps of {lef.path} differ in pitch")
    figures["straps"]["pitch"] = pitches.pop()
    figures["straps"]["vss_offset"] = round(figures["straps"]["VDD"]["centres"][0] -
                                            figures["straps"]["VSS"]["centres"][0], 3)

    # static drop
    drops = {}
    for rail in ("VDD", "VSS"):
        status, found = report.parse("ir", f"drop/{rail}",
                                     r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(")
        drops[rail] = (float(found.group(1)), float(found.group(2)), float(found.group(3)),
                       strip_pin(found.group(4)).removesuffix(".u_macro"), status)
    figures["drops"] = drops
    notes = " ".join(report.data["checks"].get("ir", {}).get("notes", []))
    shapes = re.findall(r"(VDD|VSS) over its (\d+) pin shapes on (M\d+)", notes)
    if len(shapes) != 2:
        raise Fault(f"static drop supplies: the ir notes of {report.path} do not name both rails' pin shapes")
    figures["drop_shapes"] = {rail: f"{count} shapes on {layer}" for rail, count, layer in shapes}

    # cell mix
    figures["cell_mix"] = read_cell_mix(os.path.join(checks, "cell_mix_final.log"), variant)

    # clock wire
    figures["clock_wire"] = read_clock_wire(os.path.join(checks, "clock_wire.log"), variant)

    # scan
    scan = read_scan(os.path.join(checks, "scan.log"))
    stitch = read_stitch(logs, variant)
    if set(stitch["domains"]) != set(scan["chains"]):
        raise Fault(f"scan chains: the stitch of {logs} and {checks}/scan.log list different chains")
    scan["domains"] = stitch["domains"]
    scan["buffers"] = stitch["buffers"]
    scan["levels"] = stitch["levels"]
    scan["period_ns"] = report.figure("period_scan_clk_ns")
    figures["scan"] = scan

    # skew schedule
    figures["schedule"] = read_schedule(os.path.join(checks, "skew_achieved.tsv"), run["name"])

    # macro paths
    figures["slack_status"] = report.data["checks"].get("slack", {}).get("status")
    if figures["slack_status"] is None:
        raise Fault(f"check slack: missing from {report.path}")

    # exceptions and crossings
    figures["exceptions"] = int(report.figure("exceptions"))
    _, found = report.parse("exceptions", "reasons", r"^(\d+) of (\d+) exceptions have no reason")
    figures["no_reason"] = int(found.group(1))
    _, found = report.parse("exceptions", "paths", r"^(\d+) of (\d+) exceptions match no path")
    figures["no_path"] = int(found.group(1))
    blanket = report.item("exceptions", "blanket")
    figures["blanket"] = "none" if blanket.get("text") == "none" else blanket.get("text")
    _, found = report.parse("crossings", "unlisted/func", r"^(\d+) crossings with no \[\[crossing\]\] entry")
    figures["unlisted"] = int(found.group(1))
    runs = [entry for entry in report.items("bench") if entry["name"].startswith("run/")]
    if not runs:
        raise Fault(f"bench runs: none in {report.path}")
    figures["bench"] = (sum(1 for entry in runs if entry["status"] == "pass"), len(runs))
    return figures


SLACKS = [
    ("setup", "func", "SS"),
    ("output_setup", "func", "SS"),
    ("hold", "func", "SS"),
    ("hold", "func", "FF"),
    ("output_hold", "func", "FF"),
    ("setup", "shift", "SS"),
    ("hold", "shift", "FF"),
]


# ---------------------------------------------------------------- spare cells
SPARE_COLUMNS = ["name", "master", "x_um", "y_um", "orient", "cluster", "clock", "chain"]
SPARE_KINDS = {"SDFH": "scan flip-flop", "INV": "inverter", "BUF": "buffer", "NAND2": "NAND2", "NOR2": "NOR2",
               "AND2": "AND2", "OR2": "OR2", "AO21": "AO21", "OA21": "OA21", "XOR2": "XOR2", "TIELO": "tie-low"}


def spare_kind(master):
    found = re.match(r"([A-Z]+\d*)x", master)
    if not found or found.group(1) not in SPARE_KINDS:
        raise Fault(f"spare cell kind: no kind for master {master}")
    return found.group(1)


def read_spares(path):
    text = read_text(path, "spare cell list")
    rows = [line.split("\t") for line in text.splitlines() if line and not line.startswith("#")]
    if not rows or rows[0] != SPARE_COLUMNS:
        raise Fault(f"spare cell list: {path} lacks the column line")
    cells = {}
    for row in rows[1:]:
        if len(row) != len(SPARE_COLUMNS):
            raise Fault(f"spare cell list: cannot read the line {chr(9).join(row)!r} of {path}")
        cells[row[0]] = dict(zip(SPARE_COLUMNS, row))
    if not cells:
        raise Fault(f"spare cell list: {path} holds no cell")
    return cells


def search_logs(folder, pattern, item, many=False):
    paths = sorted(glob.glob(os.path.join(folder, "*.log")))
    if not paths:
        raise Fault(f"{item}: no flow log in {folder}")
    found = []
    for path in paths:
        found += [(path, match) for match in re.finditer(pattern, read_text(path, item), re.M)]
    if not found or (not many and len(found) != 1):
        raise Fault(f"{item}: {len(found)} lines of the logs in {folder} match {pattern!r}, expected "
                    f"{'some' if many else 'one'}")
    return [match for _, match in found] if many else found[0][1]


def spare_figures(name, settings, run):
    variant = settings["variant"]
    folder = settings.get("dir", os.path.join(run["build"], os.path.relpath(GRADES[name], "build")))
    flow = settings.get("flow", os.path.join(folder, "flow"))
    logs = os.path.join(flow, "logs", "asap7", "guanaco_sb", variant)
    figures = {}

    # spare list of the final layout
    spares = read_spares(settings.get("spares", os.path.join(flow, "results", "asap7", "guanaco_sb", variant,
                                                             "6_final_spare_cells.tsv")))
    clusters = {cell["cluster"] for cell in spares.values()}

    # ties
    ties = {}
    for cell in spares.values():
        if spare_kind(cell["master"]) == "TIELO":
            ties[cell["cluster"]] = ties.get(cell["cluster"], 0) + 1
    if set(ties) != clusters or set(ties.values()) != {1}:
        raise Fault(f"spare tie cells: not exactly one tie-low cell in every cluster of grade {name}")

    # placement log
    grid = search_logs(logs, r"^spare cells: (\d+) clusters on a grid of (\d+) x (\d+) points at ([\d.]+) um$",
                       "spare cluster grid")
    added = search_logs(logs, r"^spare cells: (\d+) clusters added among the (\d+) cells of (\S+)$",
                        "spare clusters of units", many=True)
    reach = search_logs(logs, r"^spare cells: (\d+) clusters added for reach, farthest row point ([\d.]+) um "
                        r"from a cluster, (\d+) um2 of free rows$", "spare clusters for reach")
    summary = search_logs(logs, r"^spare cells: (\d+) clusters of (\d+) cells, (\d+) cells, ([\d.]+) um2 "
                          r"\((.*)\)$", "spare cell summary")
    if int(summary.group(1)) != len(clusters) or int(summary.group(3)) != len(spares):
        raise Fault(f"spare cell summary: the log gives {summary.group(1)} clusters and {summary.group(3)} cells, "
                    f"the list {len(clusters)} and {len(spares)}")
    if int(grid.group(1)) + sum(int(match.group(1)) for match in added) + int(reach.group(1)) != len(clusters):
        raise Fault(f"spare clusters: grid, unit and reach clusters do not add up to {len(clusters)}")
    figures["grid"] = (grid.group(2), grid.group(3), float(grid.group(4)), int(grid.group(1)))
    figures["added"] = [(int(match.group(1)), match.group(3).rstrip(".*")) for match in added]
    figures["reach"] = (int(reach.group(1)), float(reach.group(2)))
    figures["clusters"] = len(clusters)
    figures["cells"] = len(spares)
    figures["per_cluster"] = int(summary.group(2))
    figures["area"] = float(summary.group(4))

    # flops, their clocks and chains
    stitch = read_stitch(logs, variant)
    by_clock = {}
    for cell in spares.values():
        if spare_kind(cell["master"]) != "SDFH":
            continue
        try:
            chain = int(cell["chain"])
        except ValueError:
            raise Fault(f"spare flop {cell['name']}: on no scan chain")
        if cell["clock"] not in FUNCTIONAL_CLOCKS or stitch["domains"].get(chain) != cell["clock"]:
            raise Fault(f"spare flop {cell['name']}: clock {cell['clock']} on chain {chain} of "
                        f"{stitch['domains'].get(chain)}")
        by_clock.setdefault(cell["clock"], set()).add(chain)
    figures["flop_chains"] = by_clock
    stated = dict((clock, int(count)) for clock, count in re.findall(r"(\w+_clk) (\d+)", summary.group(5)))
    counted = {clock: sum(1 for cell in spares.values() if cell["clock"] == clock) for clock in FUNCTIONAL_CLOCKS}
    for clock in FUNCTIONAL_CLOCKS:
        if stated.get(clock, 0) * 2 != counted[clock]:
            raise Fault(f"spare clusters of {clock}: the log gives {stated.get(clock, 0)} clusters, the list "
                        f"{counted[clock]} flops")
    figures["cluster_clocks"] = stated

    # final report of the layout
    kept = search_logs(logs, r"^spare cells: (\d+) kept their masters and places$", "spare cells kept")
    if int(kept.group(1)) != len(spares):
        raise Fault(f"spare cells kept: the final report of {variant} gives {kept.group(1)}, the list {len(spares)}")
    balance = search_logs(logs, r"^spare cells: (slow|fast) (\S+) (\d+) spare flops at ([\d.]+) to ([\d.]+) ps, "
                          r"(\d+) registers at ([\d.]+) to ([\d.]+) ps, (inside|OUTSIDE)$",
                          "spare flop arrivals", many=True)
    figures["balance"] = {}
    for match in balance:
        key = (match.group(1), match.group(2))
        if key in figures["balance"]:
            raise Fault(f"spare flop arrivals: two lines for {' '.join(key)} in the logs of {variant}")
        if int(match.group(3)) != counted.get(match.group(2)):
            raise Fault(f"spare flop arrivals: {match.group(3)} flops of {match.group(2)} in the logs of {variant}, "
                        f"{counted.get(match.group(2))} in the list")
        figures["balance"][key] = (match.group(9).lower(), float(match.group(4)), float(match.group(5)),
                                   float(match.group(7)), float(match.group(8)))
    missing = [f"{corner} {clock}" for corner in ("slow", "fast") for clock in FUNCTIONAL_CLOCKS
               if counted[clock] and (corner, clock) not in figures["balance"]]
    if missing:
        raise Fault(f"spare flop arrivals: no line for {', '.join(missing)} in the logs of {variant}")

    # spare cells by kind
    table = {}
    for cell in spares.values():
        kind = spare_kind(cell["master"])
        if kind == "TIELO":
            continue
        key = (cell["master"], cell["clock"] if kind == "SDFH" else "")
        table[key] = table.get(key, 0) + 1
    figures["kinds"] = table
    return figures


def write_spare_inc(grades, run):
    names = sorted(grades)
    heads = [f"{GRADE_NAMES[name]}, run {run['name']}" for name in names]
    per_grade = [60 // len(names)] * len(names)
    out = [f".. Generated by scripts/integration_figures.py from run {run['name']} (commit {run['commit']}). "
           "Do not edit: run make integration-figures.", ""]
    out.append(f".. |spare-run| replace:: {run['name']}")
    out.append(f".. |spare-per-cluster| replace:: "
               f"{common(grades, 'cells in a cluster', lambda figures: figures['per_cluster'])}")
    out.extend(["", ".. tables follow", ""])

    def section(key, header, widths, rows):
        out.extend([f".. begin {key} table", "", list_table(header, widths, rows), "", f".. end {key} table", ""])

    def row(label, values):
        return [label] + [values(grades[name]) for name in names]

    def chains(figures):
        return "; ".join(f"{clock} on chain{'s' if len(found) > 1 else ''} "
                         f"{', '.join(str(chain) for chain in sorted(found))}"
                         for clock, found in sorted(figures["flop_chains"].items(),
                                                    key=lambda item: FUNCTIONAL_CLOCKS.index(item[0])))

    def balance(figures, corner):
        texts = []
        for clock in FUNCTIONAL_CLOCKS:
            if (corner, clock) not in figures["balance"]:
                continue
            state, low, high, register_low, register_high = figures["balance"][(corner, clock)]
            texts.append(f"{clock} {low:.1f} to {high:.1f} ps against {register_low:.1f} to {register_high:.1f} ps"
                         + ("" if state == "inside" else ", outside"))
        return ", ".join(texts)

    section("spare placement", ["Item"] + heads, [40] + per_grade, [
        row("grid points with a cluster", lambda figures:
            f"{figures['grid'][3]} of {figures['grid'][0]} x {figures['grid'][1]} at {figures['grid'][2]:g} um pitch"),
        row("clusters added among the cells of a unit", lambda figures:
            ", ".join(f"{count} in {unit}" for count, unit in figures["added"])),
        row("clusters added for reach; farthest row point from a cluster", lambda figures:
            f"{figures['reach'][0]}; {figures['reach'][1]:.2f} um"),
        row("clusters, spare cells, area", lambda figures:
            f"{figures['clusters']}, {figures['cells']:,}, {figures['area']:.1f} um2"),
        row("clusters by the clock of their flops", lambda figures:
            ", ".join(f"{clock} {figures['cluster_clocks'].get(clock, 0)}" for clock in FUNCTIONAL_CLOCKS)),
        row("scan chains of the spare flops", chains),
        row("spare flop arrivals, SS (the clock's registers)", lambda figures: balance(figures, "slow")),
        row("spare flop arrivals, FF (the clock's registers)", lambda figures: balance(figures, "fast")),
    ])

    # No ECO is made on the base, so every spare cell is free.
    for name in names:
        kinds = grades[name]["kinds"]
        rows = []
        for (master, clock), count in sorted(kinds.items(), key=lambda item: (
                list(SPARE_KINDS).index(spare_kind(item[0][0])), FUNCTIONAL_CLOCKS.index(item[0][1])
                if item[0][1] in FUNCTIONAL_CLOCKS else 0)):
            rows.append([f"{SPARE_KINDS[spare_kind(master)]} ({master})", clock, f"{count:,}", f"{count:,}"])
        total = sum(kinds.values())
        rows.append(["total, tie cells left out", "", f"{total:,}", f"{total:,}"])
        section(f"spare kinds {name}", [f"Spare cell, {GRADE_NAMES[name]}, run {run['name']}", "Clock",
                                        "In the base", "Free"], [46, 18, 18, 18], rows)
    return "\n".join(out).rstrip() + "\n"


# ---------------------------------------------------------------- output
def result(status):
    return "met" if status in ("PASS", "pass") else "not met"


def checked(value, status):
    return f"{number(value, 1)} ps" + ("" if status == "PASS" else ", fails its limit")


def escape(text):
    text = text.replace("\\", "\\\\")
    text = re.sub(r"([*`|])", r"\\\1", text)
    return re.sub(r"(?<=\w)_(?=\W|$)", r"\\_", text)


def common(grades, item, values):
    found = {values(figures) for figures in grades.values()}
    if len(found) != 1:
        raise Fault(f"{item}: the grades differ ({', '.join(sorted(map(str, found)))})")
    return found.pop()


def read_pending(path):
    items = []
    for line_number, line in enumerate(read_text(path, "pending list").splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        if line[0].isspace():
            if not items:
                raise Fault(f"pending list: line {line_number} of {path} continues no row")
            items[-1][1] += " " + line.strip()
            continue
        key, _, text = line.partition(" ")
        if not text.strip():
            raise Fault(f"pending list: row {key} of {path} gives no reason")
        items.append([key, text.strip()])
    return items


def write_inc(grades, run, open_items):
    names = sorted(grades)
    heads = [f"{grades[name]['grade']}, run {run['name']}" for name in names]
    out = [f".. Generated by scripts/integration_figures.py from run {run['name']} (commit {run['commit']}). "
           "Do not edit: run make integration-figures.", ""]

    # substitutions
    def define(key, values):
        for name in names:
            out.append(f".. |{key}-{name}| replace:: {values(grades[name])}")

    out.append(f".. |run| replace:: {run['name']}")
    out.append(f".. |commit| replace:: {run['commit']}")
    for key in ("pitch", "vss_offset"):
        values = {grades[name]["straps"][key] for name in names}
        if len(values) != 1:
            raise Fault(f"supply strap {key}: the grades differ ({', '.join(f'{value:g}' for value in values)} um)")
        out.append(f".. |strap-{key.replace('_', '-')}| replace:: {values.pop():g} um")
    out.append(f".. |die-size| replace:: {common(grades, 'die size', lambda figures: figures['die'].split(',')[0])}")
    out.append(f".. |signal-pins| replace:: {common(grades, 'signal pins', lambda figures: figures['pin_total'])}")
    straps = common(grades, "supply straps", lambda figures: (
        len(figures["straps"]["VDD"]["centres"]), len(figures["straps"]["VSS"]["centres"]),
        figures["straps"]["VDD"]["layer"]))
    if straps[0] != straps[1]:
        raise Fault(f"supply straps: {straps[0]} VDD and {straps[1]} VSS straps")
    out.append(f".. |supply-straps| replace:: {straps[0]} {straps[2]}")
    define("core-period", lambda figures: f"{number(figures['sdc_core_period'], 0)} ps")
    define("host-cycle", lambda figures:
           f"{number(figures['period_ns'] * 1000 - figures['budgets']['host interface'][1], 0)} ps")
    define("host-left", lambda figures: f"{number(figures['budgets']['host interface'][2], 0)} ps")
    define("clock-wire", lambda figures: f"{figures['clock_wire'][0] / 1000:.1f} mm")
    define("clock-wire-low", lambda figures: f"{figures['clock_wire'][1] / 1000:.1f} mm")
    out.append("")
    out.append(".. tables follow")
    out.append("")

    def section(key, intro_rows):
        header, widths, rows = intro_rows
        out.append(f".. begin {key} table")
        out.append("")
        out.append(list_table(header, widths, rows))
        out.append("")
        out.append(f".. end {key} table")
        out.append("")

    def row(label, values):
        return [label] + [values(grades[name]) for name in names]

    per_grade = [60 // len(names)] * len(names)

    # block
    section("block", (["Item"] + heads, [40] + per_grade, [
        row("die (LEF size)", lambda figures: figures["die"]),
        row("core", lambda figures: figures["core"]),
        row("SRAM macros", lambda figures: figures["macros"]),
        row("standard cells, routed", lambda figures: figures["cells"]),
        row("cells, synthesized netlist", lambda figures: figures["synth_cells"]),
        row("registers", lambda figures: figures["registers"]),
        row("signal pins, west, east and south edges", lambda figures: figures["pins"]),
        row("sign-off", lambda figures: figures["verdict"]),
    ]))

    # clock insertion
    rows = []
    for clock, mode in [(clock, "func") for clock in FUNCTIONAL_CLOCKS] + [("scan_clk", "shift")]:
        for corner in ("SS", "FF"):
            rows.append([clock, mode, corner] +
                        [f"{number(grades[name]['insertion'][(clock, corner)], 1)} ps" for name in names])
    section("insertion", (["Clock", "Mode", "Corner"] + heads, [16, 12, 12] + [30] * len(names), rows))

    # clock tree
    section("clocks", (["Figure"] + heads, [40] + per_grade, [
        row("port registers of the functional clocks, largest distance from their mean, SS and FF (sign-off)",
            lambda figures: figures["port_spread"]),
        row("port registers of scan_clk, largest distance from their mean, SS (sign-off)",
            lambda figures: figures["scan_spread"]),
        row("core_clk insertion delay, SS (clock check, at most 350 ps)",
            lambda figures: checked(*figures["tree_insertion"])),
        row("skew outside the schedule, SS (clock check, at most 80 ps)",
            lambda figures: checked(*figures["skew_ss"])),
        row("skew outside the schedule, FF (clock check, at most 80 ps)",
            lambda figures: checked(*figures["skew_ff"])),
    ]))

    # port budgets
    rows = []
    for title, _, mode in INTERFACES:
        clock = grades[names[0]]["budgets"][title][0]
        if any(grades[name]["budgets"][title][0] != clock for name in names):
            raise Fault(f"port budget of the {title}: the grades time it against different clocks")
        rows.append([title + (", shift mode" if mode == "shift" else ""), clock] +
                    [f"{number(grades[name]['budgets'][title][1], 0)} ps" for name in names] +
                    [f"{number(grades[name]['budgets'][title][2], 0)} ps" for name in names])
    section("budgets", (["Interface", "Clock"] + [f"Outside, {head}" for head in heads] +
                        [f"Left inside, {head}" for head in heads], [20, 12] + [17] * (2 * len(names)), rows))

    # sign-off slacks
    labels = {"setup": "setup", "output_setup": "output setup", "hold": "hold", "output_hold": "output hold"}
    rows = []
    for check, mode, corner in SLACKS:
        cells = []
        for name in names:
            slack, start, end, status = grades[name]["slacks"][(check, mode, corner)]
            cells.append(f"{signed(slack)} ps, {start} to {end}" + ("" if status == "pass" else ", not met"))
        rows.append([labels[check], mode, corner] + cells)
    section("slacks", (["Check", "Mode", "Corner"] + heads, [12, 8, 8] + [36] * len(names), rows))

    # output wires
    section("wires", (["Figure"] + heads, [40] + per_grade, [
        row("lowest pin capacitance of an output", lambda figures: figures["pin_cap_low"]),
        row("highest pin capacitance of an output", lambda figures: figures["pin_cap_high"]),
        row("outputs with more wire than the SDC's load",
            lambda figures: f"{figures['outputs_over_load']} ({figures['load']})"),
    ]))

    # power
    items = ["total, SS, workload", "SRAM macros (estimate)", "of which the macros' own typical views",
             "of which the specification's allowance", "standard cells, clock tree included"]
    rows = [row("activity, testbench run", lambda figures: f"``{figures['power_run']}``")]
    rows += [[item] + [f"{grades[name]['power'][index]:.2f} mW" for name in names] for index, item in enumerate(items)]
    rows.append(row(f"supply current at {SUPPLY_VOLTAGE:g} V, each rail", lambda figures: figures["current"]))
    section("power", (["Item"] + heads, [40] + per_grade, rows))

    # supply pins
    rows = []
    for rail in ("VDD", "VSS"):
        rows.append([rail, "straps"] + [
            f"{len(straps['centres'])} vertical straps on {straps['layer']}, {straps['width']:g} um wide, "
            f"from y = {straps['bottom']:.3f} to {straps['top']:.3f} um"
            for straps in (grades[name]["straps"][rail] for name in names)])
        rows.append([rail, "strap centres (x, um)"] + [
            ", ".join(f"{centre:.2f}" for centre in grades[name]["straps"][rail]["centres"]) for name in names])
    section("supply", (["Pin", "Item"] + heads, [8, 16] + [38] * len(names), rows))

    # static drop
    rows = []
    for rail in ("VDD", "VSS"):
        cells = []
        for name in names:
            share, limit, millivolts, where, status = grades[name]["drops"][rail]
            cells.append(f"{millivolts:.1f} mV, {share:.2f}% of VDD against {limit:g}%, worst at {where}, "
                         f"{grades[name]['drop_shapes'][rail]} held ideal, {result(status)}")
        rows.append([rail] + cells)
    section("drop", (["Rail"] + heads, [10] + [45] * len(names), rows))

    # scan chains
    chains = sorted(grades[names[0]]["scan"]["chains"])
    rows = []
    for chain in chains:
        domains = {grades[name]["scan"]["domains"].get(chain) for name in names}
        if len(domains) != 1 or None in domains:
            raise Fault(f"scan chain {chain}: the grades stitch it in {sorted(map(str, domains))}")
        cells = []
        for name in names:
            record = grades[name]["scan"]["chains"].get(chain)
            if record is None:
                raise Fault(f"scan chain {chain}: missing from grade {name}")
            cells.append(f"{record['flops']}, {record['polarity']}" +
                         ("" if record["mismatches"] == 0 and record["status"] == "PASS"
                          else f", {record['mismatches']} flush mismatches"))
        rows.append([str(chain), domains.pop()] + cells)
    section("chains", (["Chain", "Domain"] + [f"Flops, {head}" for head in heads], [10, 16] + [37] * len(names),
                       rows))

    def scan_summary(figures):
        scan = figures["scan"]
        longest = max(record["flops"] for record in scan["chains"].values())
        return [f"{scan['flops']:,}", f"{scan['latches']}", f"{scan['buffers']:,} in {scan['levels']} levels",
                f"{longest}, {longest * scan['period_ns'] / 1000:.2f} us at {scan['period_ns']:g} ns",
                "no mismatch" if scan["flush"] == "PASS" else "fails"]
    summaries = {name: scan_summary(grades[name]) for name in names}
    items = ["flops on the chains", "lockup latches", "scan_en buffers", "longest chain, shift time",
             "scan flush simulation"]
    rows = [[item] + [summaries[name][index] for name in names] for index, item in enumerate(items)]
    section("scan", (["Item"] + heads, [40] + per_grade, rows))

    # estimates
    section("estimates", (["Figure"] + heads, [40] + per_grade, [
        row("slack of the L1 hit path, tag macro to data macro inputs, SS (clock check of the project)",
            lambda figures: f"{signed(figures['l1_slack'][0])} ps"),
        row("every timing path into or out of a macro, both modes, all corners",
            lambda figures: "met at sign-off" if figures["slack_status"] == "pass" else "not met at sign-off"),
        row("macro power, SS, workload", lambda figures: f"{figures['power'][1]:.2f} mW"),
        row("static drop, VDD and VSS",
            lambda figures: f"{figures['drops']['VDD'][0]:.2f}% and {figures['drops']['VSS'][0]:.2f}%"),
    ]))

    # scheduled paths
    section("paths", (["Path, slack at SS (clock check)"] + heads, [40] + per_grade, [
        row("L1 hit path, tag macros to the data macro inputs", lambda figures: f"{signed(figures['l1_slack'][0])} ps"),
        row("stride loop", lambda figures: f"{signed(figures['stride_slack'][0])} ps"),
    ]))

    # skew schedule
    groups = list(grades[names[0]]["schedule"])
    rows = []
    for group in groups:
        cells = []
        for name in names:
            if group not in grades[name]["schedule"]:
                raise Fault(f"skew schedule group {group}: missing from grade {name}")
            target, slow, fast = grades[name]["schedule"][group]
            cells.append(f"{signed(target, 0)} ps, achieved {signed(slow)} ps at SS and {signed(fast)} ps at FF")
        rows.append([group] + cells)
    section("schedule", (["Group"] + heads, [20] + [40] * len(names), rows))

    # sign-off of the constraints
    section("constraints", (["Item"] + heads, [40] + per_grade, [
        row("exceptions counted", lambda figures: f"{figures['exceptions']}"),
        row("exceptions without a written reason", lambda figures: f"{figures['no_reason']}"),
        row("exceptions that match no path", lambda figures: f"{figures['no_path']}"),
        row("blanket exceptions", lambda figures: figures["blanket"]),
        row("crossings without an entry in the configuration", lambda figures: f"{figures['unlisted']}"),
        row("testbench runs on the RTL that passed", lambda figures: f"{figures['bench'][0]} of {figures['bench'][1]}"),
    ]))
    # speed grades
    def path_slack(figures, check, ends):
        slack, start, end, status = figures["slacks"][(check, "func", "SS" if "setup" in check else "FF")]
        where = f", {start} to {end}" if ends == 2 else f" at {end}"
        return f"{signed(slack)} ps{where}" + ("" if status == "pass" else ", not met")

    section("grades", ([f"Figure, run {run['name']}"] + [grades[name]["grade"] for name in names],
                       [40] + per_grade, [
        row("setup, func SS (sign-off), worst path", lambda figures: path_slack(figures, "setup", 2)),
        row("output setup, func SS (sign-off), worst output", lambda figures: path_slack(figures, "output_setup", 1)),
        row("hold, func FF (sign-off), worst path", lambda figures: path_slack(figures, "hold", 2)),
        row("output hold, func FF (sign-off), worst output", lambda figures: path_slack(figures, "output_hold", 1)),
        row("core_clk insertion delay in the views, SS (min to max)",
            lambda figures: f"{number(figures['view_insertion'][0], 1)} to {number(figures['view_insertion'][1], 1)} ps"),
        row("core_clk insertion delay and skew outside the schedule, SS (clock check)",
            lambda figures: f"{number(figures['tree_insertion'][0], 1)} ps, {number(figures['skew_ss'][0], 1)} ps"),
        row("core_clk port registers from their mean arrival, SS (sign-off)",
            lambda figures: f"at most {number(figures['core_spread'], 1)} ps"),
        row("power on the workload run, SS (estimate: macro power)",
            lambda figures: f"{figures['power'][0]:.2f} mW, {figures['power'][1]:.2f} mW of it in the macros"),
        row("static drop VDD / VSS, SS",
            lambda figures: f"{figures['drops']['VDD'][0]:.2f}% / {figures['drops']['VSS'][0]:.2f}%"),
        row("standard cells, routed; hold buffers; SLVT (cell mix check)",
            lambda figures: f"{figures['cell_count']:,}; {figures['cell_mix']['hold buffers'][0]:.2f}%; "
                            f"{figures['cell_mix']['SLVT cells'][0]:.2f}%"),
    ]))

    # open items
    section("open", (["Item", "State"], [26, 74], open_items))
    return "\n".join(out).rstrip() + "\n"


GRADE_KEYS = ("variant", "report", "checks", "dir", "flow", "handoff", "spares")


def parse_grade(words):
    if not words or words[0] not in GRADES:
        raise Fault(f"--grade {' '.join(words)}: give a grade of {', '.join(GRADES)} first")
    settings = {}
    for word in words[1:]:
        key, separator, value = word.partition("=")
        if not separator or key not in GRADE_KEYS or not value:
            raise Fault(f"--grade {words[0]}: cannot read {word!r}")
        settings[key] = value
    return words[0], settings


def main():
    parser = argparse.ArgumentParser(description="Write the figures of the integration notes for every grade.")
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--run", required=True, help="name of the run")
    parser.add_argument("--commit", required=True, help="commit that the run built")
    parser.add_argument("--grade", nargs="+", action="append", required=True,
                        metavar="GRADE KEY=VALUE",
                        help="grade (1000 or 1100) with variant=, and for --output report= and checks=; "
                             "optionally dir=, flow=, handoff= and spares=")
    parser.add_argument("--output", help="figures of sections 1 to 11 and the open items, written only when "
                                         "every figure was found")
    parser.add_argument("--spare-output", help="figures of the spare cells, written likewise")
    parser.add_argument("--pending", default="signoff/pending", help="pending list of sign-off")
    parser.add_argument("--open", nargs=2, action="append", default=[], metavar=("ITEM", "TEXT"),
                        help="open item that is not on the pending list")
    options = parser.parse_args()
    if not options.output and not options.spare_output:
        raise Fault("give --output, --spare-output or both")

    run = {"name": options.run, "commit": options.commit, "build": options.build}
    grades = {}
    for words in options.grade:
        name, settings = parse_grade(words)
        if name in grades:
            raise Fault(f"grade {name} is given twice")
        required = ["variant"] + (["report", "checks"] if options.output else [])
        for key in required:
            if key not in settings:
                raise Fault(f"--grade {name}: no {key}=")
        grades[name] = settings
    if set(grades) != set(GRADES):
        raise Fault(f"grades {', '.join(sorted(GRADES))} are needed, got {', '.join(sorted(grades))}")

    texts = {}
    for output, collect, write in ((options.output, grade_figures, None),
                                   (options.spare_output, spare_figures, write_spare_inc)):
        if not output:
            continue
        figures = {}
        for name, settings in sorted(grades.items()):
            try:
                figures[name] = collect(name, settings, run)
            except port_timing.Fault as error:
                raise Fault(f"grade {name}: Liberty view: {error}")
            except Fault as error:
                raise Fault(f"grade {name}: {error}")
        if write is None:
            # Pending rows are plain text; --open items are written as reStructuredText.
            open_items = [[escape(key), escape(text)] for key, text in read_pending(options.pending)]
            open_items += [list(item) for item in options.open]
            if not open_items:
                raise Fault("open items: the pending list is empty and no --open item is given")
            texts[output] = write_inc(figures, run, open_items)
        else:
            texts[output] = write(figures, run)

    # Nothing is written unless every output is complete.
    for output, text in texts.items():
        temporary = output + ".part"
        with open(temporary, "w") as handle:
            handle.write(text)
        os.replace(temporary, output)
        print(f"integration_figures: wrote {output} from run {options.run}")


if __name__ == "__main__":
    try:
        main()
    except Fault as error:
        print(f"integration_figures: FAIL {error}", file=sys.stderr)
        sys.exit(1)
