#!/usr/bin/env python3
# ============================================================================
# port_timing.py : port timing tables from the Liberty views
# ============================================================================

import argparse
import gzip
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
                words.append(tokens[position][0].strip('"'))
                position += 1
            expect(";")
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
class Library:
    def __init__(self, path, corner):
        self.path = path
        self.corner = corner
        library = parse_liberty(path)
        if library.attribute("time_unit", path) != "1ps":
            raise Fault(f"{path}: time unit is {library.attributes['time_unit']}, not 1ps")
        if library.attribute("capacitive_load_unit", path) != ["1", "fF"]:
            raise Fault(f"{path}: load unit is not 1 fF")
        self.templates = {}
        for template in library.find("lu_table_template"):
            self.templates[template.args[0]] = template
        cells = library.find("cell")
        if len(cells) != 1:
            raise Fault(f"{path}: holds {len(cells)} cells, not one")
        self.cell = cells[0]
        self.pins = {}
        for pin in self.cell.find("pin"):
            self.pins[pin.args[0]] = pin
        for bus in self.cell.find("bus"):
            for pin in bus.find("pin"):
                self.pins[pin.args[0]] = pin
        if not self.pins:
            raise Fault(f"{path}: cell {self.cell.args[0]} has no pins")

    def lookup(self, table, point, where):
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
            if not index[0] <= value <= index[-1]:
                raise Fault(f"{where}: {variable} {value} lies outside {index[0]} to {index[-1]}")
            if len(index) == 1:
                continue
            upper = next(number for number in range(1, len(index)) if value <= index[number])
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

    def pair(self, timing, kinds, point, where):
        results = []
        for kind in kinds:
            tables = timing.find(kind)
            if len(tables) != 1:
                raise Fault(f"{where}: timing at line {timing.line} has {len(tables)} {kind} tables")
            results.append(self.lookup(tables[0], point, where))
        return results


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


def input_constraints(library, name, clock, transition):
    where = f"{library.path}: pin {name}"
    if library.pins[name].attribute("direction", where) != "input":
        raise Fault(f"{where}: not an input")
    point = {"related_pin_transition": transition, "constrained_pin_transition": transition}
    result = {}
    for kind in ("setup_rising", "hold_rising"):
        timings = [timing for timing in library.arcs(name, clock, {"setup_rising", "hold_rising"})
                   if timing.attributes["timing_type"] == kind]
        if len(timings) != 1:
            raise Fault(f"{where}: {len(timings)} {kind} arcs against {clock}, expected one")
        result[kind] = max(library.pair(timings[0], ["rise_constraint", "fall_constraint"], point, where))
    return result["setup_rising"], result["hold_rising"]


def output_delays(library, name, clock, transition, load):
    where = f"{library.path}: pin {name}"
    if library.pins[name].attribute("direction", where) != "output":
        raise Fault(f"{where}: not an output")
    point = {"input_net_transition": transition, "total_output_net_capacitance": load}
    timings = library.arcs(name, clock, {"rising_edge"})
    early = [timing for timing in timings if "sdf_cond" in timing.attributes]
    late = [timing for timing in timings if "sdf_cond" not in timing.attributes]
    if len(early) != 1 or len(late) != 1:
        raise Fault(f"{where}: {len(early)} early and {len(late)} late rising_edge arcs, expected one of each")
    latest = max(library.pair(late[0], ["cell_rise", "cell_fall"], point, where))
    earliest = min(library.pair(early[0], ["cell_rise", "cell_fall"], point, where))
    return latest, earliest


# ---------------------------------------------------------------- constraints
# The SDC is run in tclsh against stubs that print each port delay, clock,
# uncertainty and load. Any command without a stub stops the run.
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
foreach name {set_driving_cell set_timing_derate set_max_delay set_false_path
              set_multicycle_path set_clock_groups set_max_transition} {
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


def matches(pattern, name):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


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


def main():
    parser = argparse.ArgumentParser(description="Print the port timing of the Liberty views as reStructuredText.")
    parser.add_argument("views", nargs="+", metavar="CORNER=LIB", help="SS=slow view and FF=fast view")
    parser.add_argument("--sdc", required=True, help="functional constraints that hold the port budgets")
    parser.add_argument("--output", help="file to write, only when every figure was found")
    parser.add_argument("--run", required=True, help="run that made the views")
    parser.add_argument("--transition", type=float, default=20.0, help="clock and data transition at the pins (ps)")
    parser.add_argument("--load", type=float, help="load on every output (fF), instead of the SDC's")
    parser.add_argument("--own-wire", action="store_true",
                        help="the load axis starts at the port net's own wire, so the load is added to it")
    parser.add_argument("--unread", action="append", default=[], help="input that the block does not read")
    options = parser.parse_args()

    libraries = {}
    for view in options.views:
        corner, _, path = view.partition("=")
        if corner not in ("SS", "FF") or not path:
            raise Fault(f"view {view!r}: give SS=FILE and FF=FILE")
        if corner in libraries:
            raise Fault(f"corner {corner} is given twice")
        libraries[corner] = Library(path, corner)
    for corner in ("SS", "FF"):
        if corner not in libraries:
            raise Fault(f"no {corner} view is given")
    slow, fast = libraries["SS"], libraries["FF"]
    if set(slow.pins) != set(fast.pins):
        raise Fault(f"{slow.path} and {fast.path} differ in their pins")

    constraints = Constraints(options.sdc)
    ports = budgets(constraints, slow.pins)
    for name in options.unread:
        if name not in ports or ports[name]["direction"] != "input":
            raise Fault(f"--unread {name}: no budgeted input of that name")

    transition = options.transition
    load = constraints.load if options.load is None else options.load
    table_load = ("above_own_wire", load) if options.own_wire else load
    clocks = {}
    for clock, _ in INTERFACES:
        if clock not in constraints.periods:
            raise Fault(f"{options.sdc}: no clock {clock}")
        clocks[clock] = {corner: insertion(library, clock, transition) for corner, library in libraries.items()}

    setup_uncertainty = constraints.uncertainty["setup"]
    hold_uncertainty = constraints.uncertainty["hold"]
    out = []
    views = " and ".join(f"{os.path.basename(library.path)} ({corner})" for corner, library in libraries.items())
    out.append(f".. Generated by scripts/port_timing.py from {views} of run {options.run} "
               f"and {options.sdc}. Do not edit.")
    out.append("")
    out.append(f"The views of run {options.run} are read at a transition of {transition:g} ps at every clock "
               f"and data pin and a load of {load:g} fF on every output"
               f"{', added to the wire of its own net' if options.own_wire else ''}. The insertion delay of each "
               f"clock in the views is listed below.")
    out.append("")
    rows = []
    for clock, _ in INTERFACES:
        rows.append([clock] + [format_ps(value) for corner in ("SS", "FF") for value in clocks[clock][corner]])
    out.append(table(["Clock", "SS min (ps)", "SS max (ps)", "FF min (ps)", "FF max (ps)"], [20, 20, 20, 20, 20], rows))
    out.append("")

    unbudgeted = sorted({bus_name(pin)[0] for pin, record in ports.items() if record.get("unbudgeted")})
    for clock, title in INTERFACES:
        period = constraints.periods[clock]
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
                columns = []
                for pin in pins:
                    record = members[pin]
                    if direction == "input":
                        setup, hold_slow = input_constraints(slow, pin, clock, transition)
                        _, hold_fast = input_constraints(fast, pin, clock, transition)
                        setup_budget = period - record["max"] - setup_uncertainty
                        hold_limit = record["min"] - hold_uncertainty
                        limits.add((setup_budget, hold_limit))
                        columns.append([setup, setup_budget - (setup + clocks[clock]["SS"][1]),
                                        hold_slow, hold_limit - (hold_slow - clocks[clock]["SS"][0]),
                                        hold_fast, hold_limit - (hold_fast - clocks[clock]["FF"][0])])
                    else:
                        latest, earliest_slow = output_delays(slow, pin, clock, transition, table_load)
                        _, earliest_fast = output_delays(fast, pin, clock, transition, table_load)
                        output_budget = period - record["max"] - setup_uncertainty
                        output_limit = hold_uncertainty - record["min"]
                        limits.add((output_budget, output_limit))
                        columns.append([latest, output_budget - (latest - clocks[clock]["SS"][0]),
                                        earliest_slow, (earliest_slow - clocks[clock]["SS"][1]) - output_limit,
                                        earliest_fast, (earliest_fast - clocks[clock]["FF"][1]) - output_limit])

                # worst bit of each column
                pick = [max, min, max, min, max, min] if direction == "input" else [max, min, min, min, min, min]
                worst = [choose(column) for choose, column in zip(pick, zip(*columns))]
                rows.append([label] + [format_ps(value) for value in worst])
            if len(limits) != 1:
                raise Fault(f"{options.sdc}: the {direction}s of the {title} have {len(limits)} different budgets")
            first, second = limits.pop()
            if direction == "input":
                out.append(f"The inputs of the {title} are captured on {clock}. Counted from the mean clock "
                           f"arrival at the registers, the setup arc plus the insertion delay may take at most "
                           f"{format_ps(first)} ps, and the hold arc less the insertion delay must not exceed "
                           f"{format_ps(second)} ps. The arcs of the views count from the clock pin, and each "
                           f"margin takes the insertion delay that is worse for its check. A bus shows its worst "
                           f"bit.")
                header = ["Input", "Setup SS (ps)", "Margin (ps)", "Hold SS (ps)", "Margin (ps)",
                          "Hold FF (ps)", "Margin (ps)"]
            else:
                out.append(f"The outputs of the {title} are launched on {clock}. Counted from the mean clock "
                           f"arrival at the registers, the latest clock-to-output delay less the insertion delay "
                           f"may take at most {format_ps(first)} ps, and the earliest must be at least "
                           f"{format_ps(second)} ps. The delays of the views count from the clock pin, and each "
                           f"margin takes the insertion delay that is worse for its check. A bus shows its worst "
                           f"bit.")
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
