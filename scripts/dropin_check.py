#!/usr/bin/env python3
# ============================================================================
# dropin_check.py : drop-in check of a derivative against a release
# ============================================================================

import argparse
import decimal
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import port_timing  # noqa: E402
from port_timing import Fault  # noqa: E402

ABSTRACT = "guanaco_sb.lef"
VIEWS = {"SS": "guanaco_sb_func_slow.lib", "FF": "guanaco_sb_func_fast.lib"}
MACRO_FIELDS = ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE")
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


# ---------------------------------------------------------------- abstract reader
# One statement a line, as the layout tool writes it. Every other line stops
# the check, so that a shape that is not read cannot pass unseen.
NUMBER = r"-?\d+(?:\.\d+)?"
STATEMENTS = {
    "library": [("version", r"VERSION (\S+) ;"), ("busbits", r'BUSBITCHARS "(\S+)" ;'),
                ("divider", r'DIVIDERCHAR "(\S+)" ;'), ("units", r"UNITS"), ("macro", r"MACRO (\S+)"),
                ("end", r"END LIBRARY")],
    "units": [("database", r"DATABASE MICRONS (\d+) ;"), ("end", r"END UNITS")],
    "macro": [("field", r"(FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE) (.+?) ;"),
              ("size", rf"SIZE ({NUMBER}) BY ({NUMBER}) ;"), ("pin", r"PIN (\S+)"), ("obs", r"OBS"),
              ("end", r"END (\S+)")],
    "pin": [("field", r"(DIRECTION|USE|SHAPE) (.+?) ;"), ("port", r"PORT"), ("end", r"END (\S+)")],
    "port": [("layer", r"LAYER (\S+) ;"), ("rect", rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;"),
             ("end", r"END")],
    "obs": [("layer", r"LAYER (\S+) ;"), ("rect", rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;"),
            ("end", r"END")],
}


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.fields = {}
        self.ports = []

    def shapes(self):
        return sorted(tuple(sorted(port)) for port in self.ports)

    def layers(self):
        return sorted(layer for port in self.ports for layer, _ in port)


class Abstract:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.fields = {}
        self.pins = {}
        self.obstructions = 0
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Fault(f"{path}: {error.strerror or error}")

        context = "library"
        pin = None
        port = None
        layer = None
        for number, text in enumerate(lines, 1):
            text = " ".join(text.split())
            if not text or text.startswith("#"):
                continue
            where = f"{path}:{number}"
            if context == "done":
                raise Fault(f"{where}: text after END LIBRARY")
            kind, values = self.statement(context, text, where)

            if context == "library":
                if kind == "units":
                    context = "units"
                elif kind == "macro":
                    if self.name is not None:
                        raise Fault(f"{where}: a second macro {values[0]}, the abstract must hold one")
                    self.name = values[0]
                    context = "macro"
                elif kind == "end":
                    context = "done"
            elif context == "units":
                if kind == "end":
                    context = "library"
            elif context == "macro":
                if kind == "field" or kind == "size":
                    field, value = ("SIZE", " x ".join(values)) if kind == "size" else values
                    if field in self.fields:
                        raise Fault(f"{where}: {field} given twice")
                    self.fields[field] = field_text(value)
                elif kind == "pin":
                    if values[0] in self.pins:
                        raise Fault(f"{where}: pin {values[0]} given twice")
                    pin = Pin(values[0], number)
                    self.pins[pin.name] = pin
                    context = "pin"
                elif kind == "obs":
                    layer = None
                    context = "obs"
                else:
                    if values[0] != self.name:
                        raise Fault(f"{where}: END {values[0]} closes macro {self.name}")
                    context = "library"
            elif context == "pin":
                if kind == "field":
                    if values[0] in pin.fields:
                        raise Fault(f"{where}: pin {pin.name} gives {values[0]} twice")
                    pin.fields[values[0]] = values[1]
                elif kind == "port":
                    port = []
                    layer = None
                    context = "port"
                else:
                    if values[0] != pin.name:
                        raise Fault(f"{where}: END {values[0]} closes pin {pin.name}")
                    context = "macro"
            elif context in ("port", "obs"):
                if kind == "layer":
                    layer = values[0]
                elif kind == "rect":
                    if layer is None:
                        raise Fault(f"{where}: RECT before any LAYER")
                    if context == "obs":
                        self.obstructions += 1
                        continue
                    x1, y1, x2, y2 = (decimal.Decimal(value) for value in values)
                    port.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                else:
                    if context == "port":
                        if not port:
                            raise Fault(f"{where}: pin {pin.name} has a port without shapes")
                        pin.ports.append(port)
                        context = "pin"
                    else:
                        context = "macro"

        if context != "done":
            raise Fault(f"{path}: ends inside {context}, without END LIBRARY")
        if self.name is None:
            raise Fault(f"{path}: holds no macro")
        for field in ("CLASS", "SIZE"):
            if field not in self.fields:
                raise Fault(f"{path}: macro {self.name} has no {field}")
        if not self.pins:
            raise Fault(f"{path}: macro {self.name} has no pins")

    @staticmethod
    def statement(context, text, where):
        for kind, pattern in STATEMENTS[context]:
            match = re.fullmatch(pattern, text)
            if match:
                return kind, match.groups()
        raise Fault(f"{where}: cannot read {text!r} inside {context}")


def number_text(value):
    return format(value.normalize(), "f")


def field_text(value):
    words = []
    for word in value.split():
        words.append(number_text(decimal.Decimal(word)) if re.fullmatch(NUMBER, word) else word)
    return " ".join(words)


def shape_text(shape):
    layer, corners = shape
    x1, y1, x2, y2 = (number_text(value) for value in corners)
    return f"{layer} ({x1}, {y1})-({x2}, {y2})"


def pin_faults(pin, reference):
    faults = []
    for field in ("DIRECTION", "USE", "SHAPE"):
        here = pin.fields.get(field, "none")
        there = reference.fields.get(field, "none")
        if here != there:
            faults.append(f"{field.lower()} {here}, reference {there}")
    if pin.shapes() == reference.shapes():
        return faults

    layers = sorted(set(pin.layers()))
    other_layers = sorted(set(reference.layers()))
    if layers != other_layers:
        faults.append(f"on layer {' '.join(layers) or 'none'}, reference {' '.join(other_layers)}")
    if len(pin.ports) != len(reference.ports):
        faults.append(f"{len(pin.ports)} ports, reference {len(reference.ports)}")
    shapes = sorted(shape for port in pin.ports for shape in port)
    others = sorted(shape for port in reference.ports for shape in port)
    if sorted(corners for _, corners in shapes) == sorted(corners for _, corners in others):
        if layers == other_layers and len(pin.ports) == len(reference.ports):
            faults.append("shapes on other layers or in other ports than in the reference")
        return faults

    # rectangles
    if len(shapes) == 1 and len(others) == 1:
        (_, here), (_, there) = shapes[0], others[0]
        shift = [number_text(here[index] - there[index]) for index in (0, 1)]
        same_size = here[2] - here[0] == there[2] - there[0] and here[3] - here[1] == there[3] - there[1]
        change = f"shifted by ({'' if shift[0].startswith('-') else '+'}{shift[0]}, " \
                 f"{'' if shift[1].startswith('-') else '+'}{shift[1]}) um" if same_size else "resized"
        faults.append(f"moved, {shape_text(shapes[0])}, reference {shape_text(others[0])}, {change}")
        return faults
    if len(shapes) != len(others):
        faults.append(f"{len(shapes)} shapes, reference {len(others)}")
    added = [shape for shape in shapes if shape not in others]
    removed = [shape for shape in others if shape not in shapes]
    if added:
        faults.append(f"moved, {len(added)} shapes not in the reference (first {shape_text(added[0])})")
    if removed:
        faults.append(f"{len(removed)} shapes of the reference missing (first {shape_text(removed[0])})")
    return faults


def compare_abstracts(abstract, reference):
    faults = []
    if abstract.name != reference.name:
        faults.append(f"macro {abstract.name}, reference {reference.name}")
    for field in MACRO_FIELDS:
        here = abstract.fields.get(field, "none")
        there = reference.fields.get(field, "none")
        if here != there:
            faults.append(f"macro {field.lower()} {here}, reference {there}")
    for name in sorted(set(reference.pins) - set(abstract.pins)):
        faults.append(f"pin {name}: missing, on {' '.join(sorted(set(reference.pins[name].layers())))} "
                      f"in the reference")
    for name in sorted(set(abstract.pins) - set(reference.pins)):
        faults.append(f"pin {name}: extra, not in the reference")
    for name in sorted(set(abstract.pins) & set(reference.pins)):
        faults += [f"pin {name}: {fault}" for fault in pin_faults(abstract.pins[name], reference.pins[name])]
    return faults


# The timing views must hold the signal pins of the abstract, with their
# direction, or the tables would time another set of ports.
def compare_views(abstract, library):
    faults = []
    signals = {name: pin for name, pin in abstract.pins.items() if pin.fields.get("USE", "SIGNAL") == "SIGNAL"}
    for name in sorted(set(signals) - set(library.pins)):
        faults.append(f"pin {name}: in the abstract, not in {os.path.basename(library.path)}")
    for name in sorted(set(library.pins) - set(signals)):
        faults.append(f"pin {name}: in {os.path.basename(library.path)}, not a signal pin of the abstract")
    for name in sorted(set(signals) & set(library.pins)):
        direction = library.pins[name].attribute("direction", f"{library.path}: pin {name}")
        if DIRECTIONS.get(direction) != signals[name].fields.get("DIRECTION"):
            faults.append(f"pin {name}: {direction} in {os.path.basename(library.path)}, "
                          f"{signals[name].fields.get('DIRECTION', 'no direction')} in the abstract")
    return faults


# ---------------------------------------------------------------- port margins
CHECKS = [("input", "setup", "SS"), ("input", "hold", "SS"), ("input", "hold", "FF"),
          ("output", "max", "SS"), ("output", "min", "SS"), ("output", "min", "FF")]
CHECK_NAMES = {"setup": "setup", "hold": "hold", "max": "setup", "min": "hold"}


def port_margins(folder, options, arrivals):
    views = [f"{corner}={os.path.join(folder, name)}" for corner, name in VIEWS.items()]
    timing = port_timing.PortTiming(views, options.sdc, options.cells, arrivals, None, options.own_wire)
    constraints = timing.constraints
    slow = timing.libraries["SS"]
    ports = port_timing.budgets(constraints, slow.pins)

    # unread inputs and pins without a budget
    for name in options.unread:
        if name not in ports or ports[name]["direction"] != "input":
            raise Fault(f"--unread {name}: no budgeted input of that name")
        for library in timing.libraries.values():
            if library.arcs(name, ports[name]["clock"], set()):
                raise Fault(f"{library.path}: {name} is given as unread but has arcs")
    constant = {pin for pin in slow.pins for pattern, _ in constraints.cases if port_timing.matches(pattern, pin)}
    others = sorted(set(slow.pins) - set(ports) - constant - set(constraints.periods))
    if others:
        raise Fault(f"{options.sdc}: the pins {', '.join(others)} have no port delay and are not clocks or constants")

    margins = []
    for pin, record in sorted(ports.items()):
        if record.get("unbudgeted") or pin in options.unread:
            continue
        for bound in ("max", "min"):
            if bound not in record:
                raise Fault(f"{options.sdc}: {pin} lacks a -{bound} delay")
        for (kind, corner), figure in sorted(timing.checks(pin, record).items()):
            margins.append({"pin": pin, "clock": record["clock"], "direction": record["direction"],
                            "kind": kind, "corner": corner, "figure": figure})
    return timing, margins


def lowest(margins):
    found = {}
    for entry in margins:
        key = (entry["clock"], entry["direction"], entry["kind"], entry["corner"])
        if key not in found or entry["figure"]["margin"] < found[key]["figure"]["margin"]:
            found[key] = entry
    return found


def reference_report(path, constraints):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except OSError as error:
        raise Fault(f"{path}: {error.strerror or error}")
    except ValueError as error:
        raise Fault(f"{path}: not JSON ({error})")
    if not isinstance(data, dict) or not isinstance(data.get("figures"), dict):
        raise Fault(f"{path}: holds no figures")
    if data.get("verdict") != "PASS":
        raise Fault(f"{path}: verdict {data.get('verdict')!r}, the arrivals must come from a passing sign-off")

    # The reference must be the grade that the constraints time.
    for clock, _ in port_timing.INTERFACES:
        name = f"period_{clock}_ns"
        value = data["figures"].get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Fault(f"{path}: figure {name} is missing or not a number")
        if clock not in constraints.periods:
            raise Fault(f"{constraints.path}: no clock {clock}")
        if abs(value * 1000 - constraints.periods[clock]) > 0.5:
            raise Fault(f"{path}: {clock} period {value * 1000:g} ps, the constraints give "
                        f"{constraints.periods[clock]:g} ps")
    return data.get("name", "unnamed"), data["verdict"]


# ---------------------------------------------------------------- report
def signed(value):
    return f"{value:+,.1f}"


def main():
    parser = argparse.ArgumentParser(description="Check that a derivative's abstract and port timing drop into "
                                                 "the slot of a released grade.")
    parser.add_argument("--reference", required=True, help="hand-off folder of the released grade")
    parser.add_argument("--arrivals", required=True, help="sign-off report of the released grade (report.json)")
    parser.add_argument("--views", required=True, help="hand-off folder of the derivative")
    parser.add_argument("--sdc", required=True, help="functional constraints that hold the port budgets")
    parser.add_argument("--cells", nargs=2, required=True, metavar="CORNER=LIB",
                        help="SS= and FF= library that holds the driving cell of the constraints")
    parser.add_argument("--own-wire", action="store_true",
                        help="the load axis starts at the port net's own wire, so the load is added to it")
    parser.add_argument("--unread", action="append", default=[], help="input that the block does not read")
    parser.add_argument("--output", help="file that receives a copy of the report")
    options = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    def fail(text):
        failures.append(text)
        say(f"FAIL {text}")

    say(f"Drop-in check of {options.views}")
    say(f"against {options.reference} and the mean clock arrivals of {options.arrivals}")
    say()

    # abstract
    say("Abstract")
    try:
        abstract = Abstract(os.path.join(options.views, ABSTRACT))
        reference = Abstract(os.path.join(options.reference, ABSTRACT))
        shapes = sum(len(port) for pin in reference.pins.values() for port in pin.ports)
        signals = sum(1 for pin in reference.pins.values() if pin.fields.get("USE", "SIGNAL") == "SIGNAL")
        say(f"  {'':<16}{'derivative':<24}reference")
        say(f"  {'macro':<16}{abstract.name:<24}{reference.name}")
        for field in ("CLASS", "SIZE"):
            say(f"  {field.lower() + (' (um)' if field == 'SIZE' else ''):<16}"
                f"{abstract.fields[field]:<24}{reference.fields[field]}")
        say(f"  {'pins':<16}{len(abstract.pins):<24}{len(reference.pins)} "
            f"({signals} signal, {len(reference.pins) - signals} supply, {shapes} shapes)")
        faults = compare_abstracts(abstract, reference)
        for fault in faults:
            fail(f"abstract {fault}")
        if not faults:
            say(f"PASS abstract: {len(reference.pins)} pins and {shapes} shapes compared, every name, direction, "
                f"use, layer and rectangle and the macro's class and size match")
        say(f"  obstructions read, not compared ({abstract.obstructions} here, {reference.obstructions} "
            f"in the reference)")
    except Fault as fault:
        fail(f"abstract: {fault}")
        abstract = None
    say()

    # port timing
    say("Port timing against the reference's mean clock arrivals")
    try:
        derivative, margins = port_margins(options.views, options, options.arrivals)
        name, verdict = reference_report(options.arrivals, derivative.constraints)
        released, released_margins = port_margins(options.reference, options, options.arrivals)
        say(f"  arrivals of sign-off {name} ({verdict}), core_clk period "
            f"{derivative.constraints.periods['core_clk']:g} ps")
        if abstract is None:
            say("  views not compared with the abstract, which was not read")
        else:
            for corner, library in derivative.libraries.items():
                for fault in compare_views(abstract, library):
                    fail(f"views {fault}")

        say("  The register columns give the earliest and latest clock arrival that each set of views carries.")
        say("  The reference column gives the released views' own margins.")
        say()
        say(f"  {'clock':<10}{'corner':<8}{'mean (ps)':>11}{'derivative regs (ps)':>24}{'reference regs (ps)':>24}")
        for clock, _ in port_timing.INTERFACES:
            for corner in ("SS", "FF"):
                here = derivative.clocks[(clock, corner)]
                there = released.clocks[(clock, corner)]
                say(f"  {clock:<10}{corner:<8}{here['mean']:>11.1f}"
                    f"{here['views'][0]:>12.1f}{here['views'][1]:>8.1f}    "
                    f"{there['views'][0]:>12.1f}{there['views'][1]:>8.1f}")

        say()
        say(f"  {'check':<22}{'clock':<10}{'derivative (ps)':>16}  {'port':<22}{'reference (ps)':>15}  port")
        worst = lowest(margins)
        released_worst = lowest(released_margins)
        for clock, _ in port_timing.INTERFACES:
            for direction, kind, corner in CHECKS:
                key = (clock, direction, kind, corner)
                if key not in worst or key not in released_worst:
                    raise Fault(f"no {direction} {CHECK_NAMES[kind]} margin at {corner} on {clock}")
                here, there = worst[key], released_worst[key]
                label = f"{direction} {CHECK_NAMES[kind]} at {corner}"
                say(f"  {label:<22}{clock:<10}{signed(here['figure']['margin']):>16}  {here['pin']:<22}"
                    f"{signed(there['figure']['margin']):>15}  {there['pin']}")

        say()
        below = [entry for entry in margins if entry["figure"]["margin"] < 0]
        for entry in below:
            fail(f"port {entry['pin']}: {entry['direction']} {CHECK_NAMES[entry['kind']]} at {entry['corner']} "
                 f"on {entry['clock']}, margin {signed(entry['figure']['margin'])} ps")
        for key, entry in sorted(lowest(below).items()):
            say(f"  {entry['pin']}: {port_timing.explained(entry['figure'])}")
        if not below:
            ports = len({entry["pin"] for entry in margins})
            say(f"PASS port timing: {len(margins)} margins of {ports} ports, none below zero")
    except Fault as fault:
        fail(f"port timing: {fault}")
    say()

    if failures:
        say(f"FAIL drop-in: {len(failures)} fault{'s' if len(failures) > 1 else ''}")
    else:
        say("PASS drop-in")
    if options.output:
        with open(options.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
