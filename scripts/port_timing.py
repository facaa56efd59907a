#!/usr/bin/env python3
# ============================================================================
# port_timing.py : port timing tables from the Liberty views
# ============================================================================

import argparse
import gzip
import json
import os
import re
import subprocess
import sys


class Fault(Exception):
    pass


# ---------------------------------------------------------------- Liberty reader
class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def attribute(self, name, where):
        if name not in self.attributes:
            raise Fault(f"{where}: {self.kind}({', '.join(self.args)}) at line {self.line} has no {name}")
        return self.attributes[name]


TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " \n", text)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Fault(f"{path}:{line}: cannot read from {text[position:position + 30]!r}")
        token = match.group(0)
        if not token.isspace():
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise Fault(f"{path}: {error.strerror or error}")
    tokens = tokenize(text, path)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != value:
            found = tokens[position] if position < len(tokens) else ("end of file", "end")
            raise Fault(f"{path}:{found[1]}: expected {value!r}, found {found[0]!r}")
        position += 1

    def statement(parent):
        nonlocal position
        name, line = tokens[position]
        position += 1
        if position >= len(tokens):
            raise Fault(f"{path}:{line}: file ends after {name!r}")
        token = tokens[position][0]
        if token == ":":
            position += 1
            words = []
            while position < len(tokens) and tokens[position][0] != ";":
                if tokens[position][0] in "{}":
                    raise Fault(f"{path}:{tokens[position][1]}: attribute {name} is not closed by ';'")
                if words and tokens[position][1] > tokens[position - 1][1]:
                    break
                words.append(tokens[position][0].strip('"'))
                position += 1
            # The kit's libraries end some attributes at the line end, without ';'
            if position < len(tokens) and tokens[position][0] == ";":
                position += 1
            if len(words) != 1:
                raise Fault(f"{path}:{line}: attribute {name} has {len(words)} values")
            parent.attributes[name] = words[0]
            return
        if token != "(":
            raise Fault(f"{path}:{line}: cannot read statement {name!r} followed by {token!r}")
        position += 1
        args = []
        while position < len(tokens) and tokens[position][0] != ")":
            if tokens[position][0] != ",":
                args.append(tokens[position][0].strip('"'))
            position += 1
        expect(")")
        if position < len(tokens) and tokens[position][0] == "{":
            position += 1
            group = Group(name, args, line)
            while position < len(tokens) and tokens[position][0] != "}":
                statement(group)
            expect("}")
            parent.children.append(group)
        else:
            expect(";")
            parent.attributes[name] = args

    root = Group("file", [], 0)
    while position < len(tokens):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Fault(f"{path}: holds {len(libraries)} library groups, not one")
    return libraries[0]


def numbers(values, where):
    try:
        return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise Fault(f"{where}: a table entry is not a number")


# ---------------------------------------------------------------- tables
EDGES = ("rise", "fall")


class Library:
    def __init__(self, path, corner, cell=None):
        self.path = path
        self.corner = corner
        library = parse_liberty(path)
        if library.attribute("time_unit", path) != "1ps":
            raise Fault(f"{path}: time unit is {library.attributes['time_unit']}, not 1ps")
        if [word.lower() for word in library.attribute("capacitive_load_unit", path)] != ["1", "ff"]:
            raise Fault(f"{path}: load unit is not 1 fF")
        self.templates = {}
        for template in library.find("lu_table_template"):
            self.templates[template.args[0]] = template
        cells = library.find("cell")
        if cell is None:
            if len(cells) != 1:
                raise Fault(f"{path}: holds {len(cells)} cells, not one")
            self.cell = cells[0]
        else:
            named = [group for group in cells if group.args[:1] == [cell]]
            if len(named) != 1:
                raise Fault(f"{path}: holds {len(named)} cells named {cell}, not one")
            self.cell = named[0]
        self.pins = {}
        for pin in self.cell.find("pin"):
            self.pins[pin.args[0]] = pin
        for bus in self.cell.find("bus"):
            for pin in bus.find("pin"):
                self.pins[pin.args[0]] = pin
        if not self.pins:
            raise Fault(f"{path}: cell {self.cell.args[0]} has no pins")

    def lookup(self, table, point, where, extrapolate=False):
        where = f"{where}, {table.kind} at line {table.line}"
        values = numbers(table.attribute("values", where), where)
        if table.args == ["scalar"]:
            if len(values) != 1:
                raise Fault(f"{where}: scalar table holds {len(values)} values")
            return values[0]
        if not table.args or table.args[0] not in self.templates:
            raise Fault(f"{where}: unknown template {table.args}")
        template = self.templates[table.args[0]]
        axes = []
        for number in ("1", "2"):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                continue
            if variable not in point:
                raise Fault(f"{where}: no operating point for variable {variable}")
            index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            if index is None:
                raise Fault(f"{where}: no index_{number}")
            axes.append((variable, numbers(index, where)))
        size = 1
        for _, index in axes:
            size *= len(index)
        if not axes or size != len(values):
            raise Fault(f"{where}: {len(values)} values for a table of {size}")
        weights = [(0, 1.0)]
        stride = size
        for variable, index in axes:
            stride //= len(index)
            value = point[variable]
            if isinstance(value, tuple):
                value = index[0] + value[1]
            if not extrapolate and not index[0] <= value <= index[-1]:
                raise Fault(f"{where}: {variable} {value} lies outside {index[0]} to {index[-1]}")
            if len(index) == 1:
                continue
            upper = next((number for number in range(1, len(index)) if value <= index[number]), len(index) - 1)
            share = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
            weights = [(offset + (upper - 1) * stride, weight * (1 - share)) for offset, weight in weights] + \
                      [(offset + upper * stride, weight * share) for offset, weight in weights]
        return sum(values[offset] * weight for offset, weight in weights)

    def arcs(self, name, clock, kinds):
        where = f"{self.path}: pin {name}"
        if name not in self.pins:
            raise Fault(f"{where}: missing")
        found = []
        for timing in self.pins[name].find("timing"):
            kind = timing.attribute("timing_type", where)
            if kind not in kinds:
                raise Fault(f"{where}: unexpected {kind} arc at line {timing.line}")
            if kind in ("min_clock_tree_path", "max_clock_tree_path") and name == clock:
                found.append(timing)
                continue
            related = timing.attribute("related_pin", where)
            if related != clock:
                raise Fault(f"{where}: {kind} arc against {related}, not {clock}")
            found.append(timing)
        return found

    def table(self, timing, kind, where):
        tables = timing.find(kind)
        if len(tables) != 1:
            raise Fault(f"{where}: timing at line {timing.line} has {len(tables)} {kind} tables")
        return tables[0]

    def pair(self, timing, kinds, point, where):
        return [self.lookup(self.table(timing, kind, where), point, where) for kind in kinds]

    # A driver sees the smaller capacitance of the range on early paths and
    # the larger on late ones, as the chip's timer does.
    def capacitance(self, name, edge, side):
        where = f"{self.path}: pin {name}"
        if name not in self.pins:
            raise Fault(f"{where}: missing")
        pin = self.pins[name]
        if f"{edge}_capacitance_range" in pin.attributes:
            values = numbers(pin.attributes[f"{edge}_capacitance_range"], where)
            if len(values) != 2:
                raise Fault(f"{where}: {edge}_capacitance_range holds {len(values)} values")
            return min(values) if side == "early" else max(values)
        if f"{edge}_capacitance" in pin.attributes:
            return numbers([pin.attributes[f"{edge}_capacitance"]], where)[0]
        return numbers([pin.attribute("capacitance", where)], where)[0]


# ---------------------------------------------------------------- driving cell
class Driver:
    def __init__(self, library, pin, input_transition, derate):
        self.library = library
        self.where = f"{library.path}: driving cell {library.cell.args[0]} pin {pin}"
        if pin not in library.pins:
            raise Fault(f"{self.where}: missing")
        timings = library.pins[pin].find("timing")
        if len(timings) != 1:
            raise Fault(f"{self.where}: {len(timings)} timing arcs, expected one")
        if timings[0].attributes.get("timing_sense") != "positive_unate":
            raise Fault(f"{self.where}: not a buffer, its arc is {timings[0].attributes.get('timing_sense')}")
        self.timing = timings[0]
        self.input_transition = input_transition
        self.derate = derate

    # The outside delay already holds the driving cell's delay without load,
    # so only what the pin's capacitance adds is counted, as in the timer of
    # sign-off. The tables start above zero load, so both ends extrapolate.
    def drive(self, load, edge, side):
        def read(kind, capacitance):
            point = {"input_net_transition": self.input_transition[edge],
                     "total_output_net_capacitance": capacitance}
            return self.library.lookup(self.library.table(self.timing, kind, self.where), point, self.where,
                                       extrapolate=True)
        delay = (read(f"cell_{edge}", load) - read(f"cell_{edge}", 0.0)) * self.derate[side]
        return delay, read(f"{edge}_transition", load)


# ---------------------------------------------------------------- port figures
def insertion(library, clock, transition):
    where = f"{library.path}: clock {clock}"
    delays = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        timings = [timing for timing in library.arcs(clock, clock, {"min_clock_tree_path", "max_clock_tree_path",
                                                                    "min_pulse_width", "minimum_period"})
                   if timing.attributes.get("timing_type") == kind]
        if len(timings) != 1:
            raise Fault(f"{where}: {len(timings)} {kind} arcs")
        delays[kind] = library.pair(timings[0], ["cell_rise"], {"input_net_transition": transition}, where)[0]
    return delays["min_clock_tree_path"], delays["max_clock_tree_path"]


def input_check(library, name, clock, kind, clock_transition, data_transitions):
    where = f"{library.path}: pin {name}"
    if library.pins[name].attribute("direction", where) != "input":
        raise Fault(f"{where}: not an input")
    timings = [timing for timing in library.arcs(name, clock, {"setup_rising", "hold_rising"})
               if timing.attributes["timing_type"] == kind]
    if len(timings) != 1:
        raise Fault(f"{where}: {len(timings)} {kind} arcs against {clock}, expected one")
    result = {}
    for edge in EDGES:
        point = {"related_pin_transition": clock_transition, "constrained_pin_transition": data_transitions[edge]}
        result[edge] = library.lookup(library.table(timings[0], f"{edge}_constraint", where), point, where)
    return result


def output_delays(library, name, clock, side, transition, load):
    where = f"{library.path}: pin {name}"
    if library.pins[name].attribute("direction", where) != "output":
        raise Fault(f"{where}: not an output")
    point = {"input_net_transition": transition, "total_output_net_capacitance": load}
    timings = library.arcs(name, clock, {"rising_edge"})
    early = [timing for timing in timings if "sdf_cond" in timing.attributes]
    late = [timing for timing in timings if "sdf_cond" not in timing.attributes]
    if len(early) != 1 or len(late) != 1:
        raise Fault(f"{where}: {len(early)} early and {len(late)} late rising_edge arcs, expected one of each")
    timing = early[0] if side == "early" else late[0]
    return {edge: library.lookup(library.table(timing, f"cell_{edge}", where), point, where) for edge in EDGES}


# ---------------------------------------------------------------- constraints
# The SDC is run in tclsh against stubs that print each port delay, clock,
# uncertainty, load, driving cell and derate. Any command without a stub
# stops the run.
SDC_STUBS = r"""
proc emit {args} { puts [join $args \t] }
proc get_ports {patterns} { list ports $patterns }
proc get_clocks {names} { list clocks $names }
proc all_clocks {} { list clocks * }
proc all_inputs {} { list ports * }
proc all_outputs {} { list outputs * }
proc get_lib_cells {patterns} { list lib_cells $patterns }
proc at_mean_arrival {clock} { list -clock $clock }
proc set_case_analysis {value objects} {
  if {[lindex $objects 0] ne "ports"} { error "case analysis on inner pins is not read" }
  emit case $value {*}[lindex $objects 1]
}
foreach name {set_max_delay set_false_path set_multicycle_path set_clock_groups set_max_transition} {
  proc $name {args} {}
}
proc create_clock {args} {
  emit clock [lindex $args [expr {[lsearch $args -name] + 1}]] [lindex $args [expr {[lsearch $args -period] + 1}]]
}
proc set_clock_uncertainty {kind value objects} {
  if {$objects ne {clocks *}} { error "uncertainty on single clocks is not read" }
  emit uncertainty [string range $kind 1 end] $value
}
proc set_load {value objects} {
  if {$objects ne {outputs *}} { error "a load on single ports is not read" }
  emit load $value
}
proc set_driving_cell {args} {
  set cell {}
  set pin {}
  set rise 0
  set fall 0
  for {set index 0} {$index < [llength $args] - 1} {incr index} {
    switch -- [lindex $args $index] {
      -lib_cell { set cell [lindex $args [incr index]] }
      -pin { set pin [lindex $args [incr index]] }
      -input_transition_rise { set rise [lindex $args [incr index]] }
      -input_transition_fall { set fall [lindex $args [incr index]] }
      default { error "set_driving_cell [lindex $args $index] is not read" }
    }
  }
  if {[lindex $args end] ne {ports *}} { error "a driving cell on single ports is not read" }
  if {$cell eq {} || $pin eq {}} { error "set_driving_cell without -lib_cell and -pin is not read" }
  emit driver $cell $pin $rise $fall
}
proc set_timing_derate {args} {
  set kinds {}
  set side {}
  set values {}
  foreach word $args {
    switch -- $word {
      -cell_delay - -net_delay { lappend kinds $word }
      -early - -late { set side [string range $word 1 end] }
      default { lappend values $word }
    }
  }
  # Derates on single cells stay inside the views, which were written with them.
  if {[llength $values] == 2} { return }
  if {[lsort $kinds] ne {-cell_delay -net_delay} || $side eq {} || [llength $values] != 1} {
    error "set_timing_derate $args is not read"
  }
  emit derate $side [lindex $values 0]
}
proc port_delay {direction arguments} {
  set clock {}
  set bound both
  set value {}
  set ports {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr index]] }
      -max - -min { set bound [string range $word 1 end] }
      default {
        if {$index == [llength $arguments] - 1} { set ports $word } else { set value $word }
      }
    }
  }
  if {$clock eq {} || $value eq {} || [lindex $ports 0] ne "ports"} {
    error "cannot read set_${direction}_delay $arguments"
  }
  emit delay $direction $clock $bound $value {*}[lindex $ports 1]
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
proc unknown {args} { error "command [lindex $args 0] is not read" }
rename source tcl_source
proc source {path} {}
set handle [open [lindex $argv 0]]
set text [read $handle]
close $handle
if {[catch {eval $text} message]} {
  puts stderr "$message ([string trim [lindex [split $::errorInfo \n] end]])"
  exit 1
}
"""


class Constraints:
    def __init__(self, path):
        self.path = path
        self.periods = {}
        self.uncertainty = {}
        self.load = None
        self.driver = None
        self.derate = {}
        self.delays = []
        self.cases = []
        if not os.path.isfile(path):
            raise Fault(f"{path}: no such file")
        try:
            result = subprocess.run(["tclsh", "/dev/stdin", path], input=SDC_STUBS, capture_output=True, text=True)
        except OSError as error:
            raise Fault(f"tclsh: {error.strerror or error}")
        if result.returncode != 0:
            raise Fault(f"{path}: {result.stderr.strip() or 'tclsh failed'}")
        for line in result.stdout.splitlines():
            fields = line.split("\t")
            try:
                if fields[0] == "clock" and len(fields) == 3:
                    self.periods[fields[1]] = float(fields[2])
                elif fields[0] == "uncertainty" and len(fields) == 3:
                    self.uncertainty[fields[1]] = float(fields[2])
                elif fields[0] == "case" and len(fields) >= 3:
                    self.cases += [(pattern, fields[1]) for pattern in fields[2:]]
                elif fields[0] == "load" and len(fields) == 2:
                    self.load = float(fields[1])
                elif fields[0] == "driver" and len(fields) == 5:
                    self.driver = {"cell": fields[1], "pin": fields[2],
                                   "transition": {"rise": float(fields[3]), "fall": float(fields[4])}}
                elif fields[0] == "derate" and len(fields) == 3:
                    self.derate[fields[1]] = float(fields[2])
                elif fields[0] == "delay" and len(fields) >= 6:
                    self.delays.append({"direction": fields[1], "clock": fields[2], "bound": fields[3],
                                        "delay": float(fields[4]), "ports": fields[5:], "where": path})
                else:
                    raise ValueError
            except ValueError:
                raise Fault(f"{path}: cannot read the line {line!r} of the constraint stubs")
        if not self.periods:
            raise Fault(f"{path}: creates no clock")
        for kind in ("setup", "hold"):
            if kind not in self.uncertainty:
                raise Fault(f"{path}: sets no {kind} uncertainty")
        if self.load is None:
            raise Fault(f"{path}: sets no output load")
        if self.driver is None:
            raise Fault(f"{path}: sets no driving cell on the inputs")
        for side in ("early", "late"):
            if side not in self.derate:
                raise Fault(f"{path}: sets no {side} derate on cells and nets")


def matches(pattern, name):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


# ---------------------------------------------------------------- mean arrivals
# The budgets count from the mean clock arrival at the registers, which the
# views do not carry. Sign-off measures it on the same layout.
def mean_arrivals(path, clocks):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except OSError as error:
        raise Fault(f"{path}: {error.strerror or error}")
    except ValueError as error:
        raise Fault(f"{path}: not JSON ({error})")
    figures = data.get("figures") if isinstance(data, dict) else None
    if not isinstance(figures, dict):
        raise Fault(f"{path}: holds no figures")
    arrivals = {}
    for clock in clocks:
        for corner in ("SS", "FF"):
            name = f"clock_arrival_{clock}_func_{corner}_ns"
            value = figures.get(name)
            if not isinstance(value, (int, float)) or isinstance(value, bool) or not value > 0:
                raise Fault(f"{path}: figure {name} is missing or not a positive number")
            arrivals[(clock, corner)] = value * 1000
    return arrivals


# ---------------------------------------------------------------- interfaces
INTERFACES = [("core_clk", "host interface"), ("emu_clk", "emulator link"), ("cfg_clk", "register port")]


def budgets(constraints, library_pins):
    ports = {}
    for entry in constraints.delays:
        if entry["clock"] not in constraints.periods:
            raise Fault(f"{entry['where']}: clock {entry['clock']} is not created")
        for pattern in entry["ports"]:
            matched = [pin for pin in library_pins if matches(pattern, pin)]
            if not matched:
                raise Fault(f"{entry['where']}: {pattern} matches no pin of the Liberty view")
            for pin in matched:
                record = ports.setdefault(pin, {"direction": entry["direction"], "clock": entry["clock"]})
                if record["direction"] != entry["direction"] or record["clock"] != entry["clock"]:
                    raise Fault(f"{entry['where']}: {pin} is constrained against two clocks or directions")
                bounds = ("max", "min") if entry["bound"] == "both" else (entry["bound"],)
                for bound in bounds:
                    record[bound] = entry["delay"]
                if entry["bound"] == "both":
                    record["unbudgeted"] = True
    return ports


def bus_name(pin):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def format_ps(value):
    return f"{value:,.1f}"


def joined(names):
    return names[0] if len(names) == 1 else f"{', '.join(names[:-1])} and {names[-1]}"


def table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


# A check of one bit: its margin, the arc that the table shows and the terms
# that add up to the margin, kept for the list of open items.
def check(arc, terms):
    return {"arc": arc, "margin": sum(value for _, value in terms), "terms": terms}


def worse(first, second):
    return first if first["margin"] <= second["margin"] else second


def explained(check_result):
    parts = []
    for index, (name, value) in enumerate(check_result["terms"]):
        sign = "-" if value < 0 else "+"
        number = format_ps(abs(value))
        parts.append(f"{number} ({name})" if index == 0 and value >= 0 else f"{sign} {number} ({name})")
    return f"{format_ps(check_result['margin'])} ps = {' '.join(parts)}"


def corner_files(pairs, what):
    found = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if corner not in ("SS", "FF") or not path:
            raise Fault(f"{what} {pair!r}: give SS=FILE and FF=FILE")
        if corner in found:
            raise Fault(f"{what}: corner {corner} is given twice")
        found[corner] = path
    for corner in ("SS", "FF"):
        if corner not in found:
            raise Fault(f"{what}: no {corner} file is given")
    return found


# ---------------------------------------------------------------- checks
class PortTiming:
    def __init__(self, views, sdc, cells, arrivals, load=None, own_wire=False):
        self.libraries = {corner: Library(path, corner) for corner, path in corner_files(views, "view").items()}
        if set(self.libraries["SS"].pins) != set(self.libraries["FF"].pins):
            raise Fault(f"{self.libraries['SS'].path} and {self.libraries['FF'].path} differ in their pins")
        self.constraints = Constraints(sdc)
        self.derate = self.constraints.derate
        driver = self.constraints.driver
        self.drivers = {corner: Driver(Library(path, corner, driver["cell"]), driver["pin"], driver["transition"],
                                       self.derate)
                        for corner, path in corner_files(cells, "--cells").items()}
        means = mean_arrivals(arrivals, [clock for clock, _ in INTERFACES])
        self.load = self.constraints.load if load is None else load
        self.table_load = ("above_own_wire", self.load) if own_wire else self.load

        # clock pins
        self.clocks = {}
        for clock, _ in INTERFACES:
            if clock not in self.constraints.periods:
                raise Fault(f"{sdc}: no clock {clock}")
            for corner, library in self.libraries.items():
                record = {"mean": means[(clock, corner)]}
                for side in ("early", "late"):
                    delay, transition = self.drivers[corner].drive(library.capacitance(clock, "rise", side),
                                                                   "rise", side)
                    record[side] = {"drive": delay, "transition": transition,
                                    "reference": means[(clock, corner)] * self.derate[side]}
                record["views"] = insertion(library, clock, record["late"]["transition"])
                self.clocks[(clock, corner)] = record

    def input_checks(self, pin, record, clock, corner):
        library = self.libraries[corner]
        period = self.constraints.periods[clock]
        setup_uncertainty = self.constraints.uncertainty["setup"]
        hold_uncertainty = self.constraints.uncertainty["hold"]
        clock_pin = self.clocks[(clock, corner)]
        result = {}

        # the data path's side and the capture clock's side of each check
        for kind, side, other in (("setup", "late", "early"), ("hold", "early", "late")):
            if kind == "setup" and corner != "SS":
                continue
            drives = {edge: self.drivers[corner].drive(library.capacitance(pin, edge, side), edge, side)
                      for edge in EDGES}
            arcs = input_check(library, pin, clock, f"{kind}_rising", clock_pin[other]["transition"],
                               {edge: drives[edge][1] for edge in EDGES})
            found = None
            for edge in EDGES:
                drive = f"driving cell into {library.capacitance(pin, edge, side):.1f} fF"
                arc = (f"{kind} arc, {edge}, at {clock_pin[other]['transition']:.1f} ps clock "
                       f"and {drives[edge][1]:.1f} ps data")
                if kind == "setup":
                    terms = [("period", period), ("setup uncertainty", -setup_uncertainty),
                             ("outside delay", -record["max"]), ("mean arrival, late", -clock_pin[side]["reference"]),
                             (drive, -drives[edge][0]), (arc, -arcs[edge]),
                             ("driving cell into the clock pin", clock_pin[other]["drive"])]
                else:
                    terms = [("outside delay", record["min"]), ("mean arrival, early", clock_pin[side]["reference"]),
                             (drive, drives[edge][0]), (arc, -arcs[edge]),
                             ("driving cell into the clock pin", -clock_pin[other]["drive"]),
                             ("hold uncertainty", -hold_uncertainty)]
                found = check(arcs[edge], terms) if found is None else worse(found, check(arcs[edge], terms))
            result[(kind, corner)] = found
        return result

    def output_checks(self, pin, record, clock, corner):
        library = self.libraries[corner]
        period = self.constraints.periods[clock]
        setup_uncertainty = self.constraints.uncertainty["setup"]
        hold_uncertainty = self.constraints.uncertainty["hold"]
        clock_pin = self.clocks[(clock, corner)]
        result = {}

        # the launch clock's side and the far end's side of each check
        for kind, side, other in (("max", "late", "early"), ("min", "early", "late")):
            if kind == "max" and corner != "SS":
                continue
            delays = output_delays(library, pin, clock, side, clock_pin[side]["transition"], self.table_load)
            found = None
            for edge in EDGES:
                arc = f"clock to output, {edge}, at {clock_pin[side]['transition']:.1f} ps clock"
                if kind == "max":
                    terms = [("period", period), ("setup uncertainty", -setup_uncertainty),
                             ("outside delay", -record["max"]), ("mean arrival, early", clock_pin[other]["reference"]),
                             ("driving cell into the clock pin", -clock_pin[side]["drive"]), (arc, -delays[edge])]
                else:
                    terms = [("driving cell into the clock pin", clock_pin[side]["drive"]), (arc, delays[edge]),
                             ("outside delay", record["min"]), ("mean arrival, late", -clock_pin[other]["reference"]),
                             ("hold uncertainty", -hold_uncertainty)]
                found = check(delays[edge], terms) if found is None else worse(found, check(delays[edge], terms))
            result[(kind, corner)] = found
        return result

    def checks(self, pin, record):
        figures = {}
        for corner in ("SS", "FF"):
            if record["direction"] == "input":
                figures.update(self.input_checks(pin, record, record["clock"], corner))
            else:
                figures.update(self.output_checks(pin, record, record["clock"], corner))
        return figures


def main():
    parser = argparse.ArgumentParser(description="Print the port timing of the Liberty views as reStructuredText.")
    parser.add_argument("views", nargs="+", metavar="CORNER=LIB", help="SS=slow view and FF=fast view")
    parser.add_argument("--sdc", required=True, help="functional constraints that hold the port budgets")
    parser.add_argument("--cells", nargs=2, required=True, metavar="CORNER=LIB",
                        help="SS= and FF= library that holds the driving cell of the constraints")
    parser.add_argument("--arrivals", required=True, help="sign-off report of the views' layout (report.json)")
    parser.add_argument("--output", help="file to write, only when every figure was found")
    parser.add_argument("--run", required=True, help="run that made the views")
    parser.add_argument("--load", type=float, help="load on every output (fF), instead of the SDC's")
    parser.add_argument("--own-wire", action="store_true",
                        help="the load axis starts at the port net's own wire, so the load is added to it")
    parser.add_argument("--unread", action="append", default=[], help="input that the block does not read")
    parser.add_argument("--arrivals-of", help="the layout whose sign-off gave the arrivals, where it is not the views' own")
    options = parser.parse_args()

    timing = PortTiming(options.views, options.sdc, options.cells, options.arrivals, options.load, options.own_wire)
    libraries = timing.libraries
    slow, fast = libraries["SS"], libraries["FF"]
    constraints = timing.constraints
    derate = timing.derate
    clocks = timing.clocks
    load = timing.load
    ports = budgets(constraints, slow.pins)
    for name in options.unread:
        if name not in ports or ports[name]["direction"] != "input":
            raise Fault(f"--unread {name}: no budgeted input of that name")

    out = []
    views = " and ".join(f"{os.path.basename(library.path)} ({corner})" for corner, library in libraries.items())
    out.append(f".. Generated by scripts/port_timing.py from {views} of run {options.run}, {options.sdc} "
               f"and the mean clock arrivals of {options.arrivals}. Do not edit.")
    out.append("")
    out.append(f"The ports of the views of run {options.run} are timed below as a chip timer times them against "
               f"the budgets of the constraints. Every input, the clocks included, is driven by the SDC's driving "
               f"cell ({constraints.driver['cell']}) into the pin capacitance of the view, and each arc is read at "
               f"the transition that this cell gives. The cell counts only with the delay that the pin's "
               f"capacitance adds, because the outside delay holds the rest. Every output carries {load:g} fF"
               f"{' beyond the wire of its own net' if options.own_wire else ''}. The arcs count from the clock pin "
               f"and hold the clock arrival of the register behind each port, with the derates of the constraints. "
               f"The budgets count from the mean clock arrival at the block's registers, which the chip's clock "
               f"tree aligns with the far end, and which is taken from the sign-off timing of "
               f"{options.arrivals_of or 'the same layout'}. The "
               f"far end's clock is derated like the block's own paths ({derate['early']:g} early for hold, "
               f"{derate['late']:g} late for setup), because it travels as long through the chip. The mean "
               f"arrivals, and the earliest and latest register arrivals that the views carry, are listed below.")
    out.append("")
    rows = []
    for clock, _ in INTERFACES:
        row = [clock]
        for corner in ("SS", "FF"):
            record = clocks[(clock, corner)]
            row += [format_ps(record["mean"]), format_ps(record["views"][0]), format_ps(record["views"][1])]
        rows.append(row)
    out.append(table(["Clock", "Mean SS (ps)", "Views min SS (ps)", "Views max SS (ps)", "Mean FF (ps)",
                      "Views min FF (ps)", "Views max FF (ps)"], [16, 14, 14, 14, 14, 14, 14], rows))
    out.append("")
    out.append("For an input, the setup margin is the period less the setup uncertainty, the outside delay, the "
               "late mean arrival, the driving cell's delay and the setup arc, plus the driving cell's delay into "
               "the clock pin. The hold margin is the outside minimum delay plus the early mean arrival and the "
               "driving cell's delay, less the hold arc, the driving cell's delay into the clock pin and the hold "
               "uncertainty. For an output, the setup margin is the period plus the early mean arrival, less the "
               "setup uncertainty, the outside delay, the driving cell's delay into the clock pin and the latest "
               "clock-to-output delay. The hold margin is the earliest clock-to-output delay plus the driving cell's "
               "delay into the clock pin and the outside minimum delay, less the late mean arrival and the hold "
               "uncertainty. A bus shows, for each check, the bit with the lowest margin.")
    out.append("")

    below = []
    unbudgeted = sorted({bus_name(pin)[0] for pin, record in ports.items() if record.get("unbudgeted")})
    for clock, title in INTERFACES:
        members = {pin: record for pin, record in ports.items()
                   if record["clock"] == clock and not record.get("unbudgeted")}
        if not members:
            raise Fault(f"{options.sdc}: no budgeted port on {clock}")
        for direction in ("input", "output"):
            names = {}
            for pin, record in sorted(members.items()):
                if record["direction"] != direction:
                    continue
                if "max" not in record or "min" not in record:
                    raise Fault(f"{options.sdc}: {pin} lacks a -max or -min delay")
                names.setdefault(bus_name(pin)[0], []).append(pin)
            if not names:
                raise Fault(f"{options.sdc}: no budgeted {direction} on {clock}")
            keys = [("setup", "SS"), ("hold", "SS"), ("hold", "FF")] if direction == "input" else \
                   [("max", "SS"), ("min", "SS"), ("min", "FF")]
            rows = []
            limits = set()
            for name, pins in sorted(names.items()):
                bits = [bus_name(pin)[1] for pin in pins]
                label = f"{name}[{max(bits)}:{min(bits)}]" if bits[0] is not None else name
                if direction == "input" and name in options.unread:
                    for pin in pins:
                        for library in (slow, fast):
                            if library.arcs(pin, clock, set()):
                                raise Fault(f"{library.path}: {pin} is given as unread but has arcs")
                    rows.append([label] + ["not read"] * 6)
                    continue
                worst = {}
                for pin in pins:
                    record = members[pin]
                    limits.add((record["max"], record["min"]))
                    figures = timing.checks(pin, record)
                    for key in keys:
                        if figures[key]["margin"] < 0:
                            below.append((pin, key, figures[key]))
                        worst[key] = figures[key] if key not in worst else worse(worst[key], figures[key])
                rows.append([label] + [format_ps(worst[key][field]) for key in keys for field in ("arc", "margin")])
            if len(limits) != 1:
                raise Fault(f"{options.sdc}: the {direction}s of the {title} have {len(limits)} different budgets")
            most, least = limits.pop()
            if direction == "input":
                out.append(f"The inputs of the {title} are captured on {clock}, with an outside delay of "
                           f"{format_ps(most)} ps at most and {format_ps(least)} ps at least.")
                header = ["Input", "Setup SS (ps)", "Margin (ps)", "Hold SS (ps)", "Margin (ps)",
                          "Hold FF (ps)", "Margin (ps)"]
            else:
                out.append(f"The outputs of the {title} are launched on {clock}, with an outside delay of "
                           f"{format_ps(most)} ps at most and {format_ps(least)} ps at least.")
                header = ["Output", "Max SS (ps)", "Margin (ps)", "Min SS (ps)", "Margin (ps)",
                          "Min FF (ps)", "Margin (ps)"]
            out.append("")
            out.append(table(header, [28, 12, 12, 12, 12, 12, 12], rows))
            out.append("")

    constant = sorted({pin for pin in slow.pins for pattern, _ in constraints.cases if matches(pattern, pin)})
    others = sorted(set(slow.pins) - set(ports) - set(constant) - set(constraints.periods))
    if others:
        raise Fault(f"{options.sdc}: the pins {', '.join(others)} have no port delay and are not clocks or constants")
    out.append(f"The ports {joined(unbudgeted)} carry no budget in this mode and are bounded by the "
               f"exceptions of the constraints instead. The pins {joined(constant)} are held constant by case "
               f"analysis.")
    out.append("")

    # open items
    if below:
        out.append(f"These tables hold {len(below)} margin{'s' if len(below) > 1 else ''} below zero. Each is an "
                   f"open item and is listed below with the terms that make it up.")
        out.append("")
        for pin, (kind, corner), found in below:
            out.append(f"- {pin}, {kind} at {corner}: {explained(found)}.")
        print(f"port_timing: {len(below)} margins below zero, listed as open items", file=sys.stderr)
    else:
        out.append("No margin in these tables is below zero.")
    text = "\n".join(out) + "\n"
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"port_timing: {fault}", file=sys.stderr)
        sys.exit(1)
