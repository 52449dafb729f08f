#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# liberty_diff.py
# Arc changes between two Liberty models
# ------------------------------------------------------------------------------

import argparse
import itertools
import re
import sys

SCRIPT = "liberty_diff.py"
THRESHOLD = 0.5
TIME_SCALES = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
CAPACITANCE_SCALES = {"f": 1.0, "mf": 1e-3, "uf": 1e-6, "nf": 1e-9, "pf": 1e-12, "ff": 1e-15}
PIN_GROUPS = ("pin", "bus", "bundle")
TOKEN = re.compile(r"""
    (?P<space>(?:[ \t\r\f]|\\[ \t\r]*\n)+)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punctuation>[{}():;,])
  | (?P<word>[^\s{}():;,"\\]+)
""", re.S | re.X)


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Pin:
    def __init__(self, name, kind, group):
        self.name = name
        self.kind = kind
        self.direction = group.attributes.get("direction", "")
        self.capacitances = {}
        self.arc_count = 0
        for attribute, value in group.attributes.items():
            if attribute.endswith("capacitance"):
                try:
                    self.capacitances[attribute] = float(value)
                except ValueError:
                    pass


class Arc:
    def __init__(self, pin, group, occurrence):
        self.pin = pin
        self.related = " ".join(group.attributes.get("related_pin", "-").split())
        self.timing_type = group.attributes.get("timing_type", "combinational")
        self.sense = group.attributes.get("timing_sense", "")
        self.when = " ".join(group.attributes.get("when", "").split())
        self.occurrence = occurrence
        self.tables = {}

    def key(self):
        return (self.pin, self.related, self.timing_type, self.sense, self.when, self.occurrence)

    def condition(self):
        text = self.timing_type
        if self.sense:
            text += " " + self.sense
        if self.when:
            text += " when " + self.when
        if self.occurrence > 1:
            text += " #%d" % self.occurrence
        return text


class Model:
    def __init__(self, path, library, cell, cell_count):
        self.path = path
        self.library = library.names[0] if library.names else ""
        self.cell = cell.names[0] if cell.names else ""
        self.cell_count = cell_count
        self.time_unit = library.attributes.get("time_unit", "1ns")
        self.time_scale = unit_scale(self.time_unit, TIME_SCALES)
        self.capacitance_unit = "".join(library.complex.get("capacitive_load_unit", [[]])[-1]) or "unknown"
        self.capacitance_scale = unit_scale(self.capacitance_unit, CAPACITANCE_SCALES)
        self.pins = {}
        self.arcs = {}
        self.templates = {}


# Liberty reading

def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or (match.lastgroup == "word" and match.group().startswith("/*")):
            if text.startswith("/*", position):
                raise ParseError("%s:%d: comment is not closed" % (path, line))
            if text.startswith('"', position):
                raise ParseError("%s:%d: string is not closed" % (path, line))
            raise ParseError("%s:%d: cannot read %r" % (path, line, text[position:position + 20]))
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            value = re.sub(r"\\[ \t\r]*\n", "", value[1:-1]).replace('\\"', '"')
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def is_punctuation(token, character):
    return token is not None and token[0] == "punctuation" and token[1] == character


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self, skip_newlines=True):
        while skip_newlines and self.position < len(self.tokens) and self.tokens[self.position][0] == "newline":
            self.position += 1
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return None

    def take(self, skip_newlines=True):
        token = self.peek(skip_newlines)
        self.position += 1
        return token

    def fail(self, message, token):
        line = token[2] if token else (self.tokens[-1][2] if self.tokens else 1)
        raise ParseError("%s:%d: %s" % (self.path, line, message))

    def parse_body(self, group):
        while True:
            token = self.take()
            if token is None:
                if group.kind is None:
                    return
                self.fail("group %s from line %d is not closed" % (group.kind, group.line), token)
            if is_punctuation(token, "}"):
                if group.kind is None:
                    self.fail("unmatched }", token)
                return
            if is_punctuation(token, ";"):
                continue
            if token[0] not in ("word", "string"):
                self.fail("unexpected %r" % token[1], token)
            following = self.take()
            if is_punctuation(following, ":"):
                group.attributes[token[1]] = self.simple_value(token)
            elif is_punctuation(following, "("):
                arguments = self.arguments(token)
                if is_punctuation(self.peek(), "{"):
                    self.take()
                    child = Group(token[1], arguments, token[2])
                    group.groups.append(child)
                    self.parse_body(child)
                else:
                    group.complex.setdefault(token[1], []).append(arguments)
                    if is_punctuation(self.peek(), ";"):
                        self.take()
            else:
                self.fail("expected : or ( after %s" % token[1], following or token)

    # A simple attribute may end at the end of its line without a semicolon
    def simple_value(self, name):
        words = []
        token = self.peek()
        while token is not None and token[0] != "newline" and not is_punctuation(token, ";") and not is_punctuation(token, "}"):
            if token[0] == "punctuation" and token[1] in "{(":
                self.fail("unexpected %r in %s" % (token[1], name[1]), token)
            words.append(token[1])
            self.take(False)
            token = self.peek(False)
        if not words:
            self.fail("%s has no value" % name[1], name)
        if is_punctuation(token, ";"):
            self.take(False)
        return " ".join(words)

    def arguments(self, name):
        arguments = []
        words = []
        while True:
            token = self.take()
            if token is None or (token[0] == "punctuation" and token[1] in "{}(;:"):
                self.fail("%s( is not closed" % name[1], token or name)
            if is_punctuation(token, ")"):
                break
            if is_punctuation(token, ","):
                arguments.append(" ".join(words))
                words = []
            else:
                words.append(token[1])
        if words or arguments:
            arguments.append(" ".join(words))
        return arguments


def numbers(arguments, path, group):
    values = []
    for argument in arguments:
        for field in argument.split(","):
            if not field.strip():
                continue
            try:
                values.append(float(field))
            except ValueError:
                raise ParseError("%s:%d: %r in %s is not a number" % (path, group.line, field.strip(), group.kind))
    return values


def unit_scale(text, scales):
    match = re.fullmatch(r"\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)?\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in scales:
        return None
    return float(match.group(1) or 1) * scales[match.group(2).lower()]


def read_table(model, group):
    template = model.templates.get(group.names[0] if group.names else "", {})
    axes = []
    for number in (1, 2, 3):
        name = "index_%d" % number
        if name in group.complex:
            index = numbers(group.complex[name][-1], model.path, group)
        elif name in template:
            index = template[name]
        else:
            break
        axes.append((template.get("variable_%d" % number, ""), index))
    rows = group.complex["values"][-1]
    values = numbers(rows, model.path, group)

    # Tables without any index are laid out by their rows and columns
    if not axes and len(values) > 1:
        if len(rows) > 1:
            axes = [("", list(range(len(rows)))), ("", list(range(len(values) // len(rows))))]
        else:
            axes = [("", list(range(len(values))))]

    size = 1
    for axis in axes:
        size *= len(axis[1])
    if size != len(values):
        raise ParseError("%s:%d: %s has %d values for an index of %d points" % (model.path, group.line, group.kind, len(values), size))
    return axes, values


def add_pin(model, group, kind):
    for name in group.names:
        pin = Pin(name, kind, group)
        model.pins[name] = pin
        for timing in group.find("timing"):
            arc = Arc(name, timing, 1)
            while arc.key() in model.arcs:
                arc.occurrence += 1
            for table in timing.groups:
                if "values" in table.complex:
                    arc.tables[table.kind] = read_table(model, table)
            model.arcs[arc.key()] = arc
            pin.arc_count += 1


def read_model(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError("%s: %s" % (path, error.strerror))
    top = Group(None, [], 1)
    Parser(tokenize(text, path), path).parse_body(top)
    libraries = top.find("library")
    if not libraries:
        raise ParseError("%s: no library group" % path)
    library = libraries[0]
    cells = library.find("cell")
    if not cells:
        raise ParseError("%s: no cell group" % path)

    model = Model(path, library, cells[0], len(cells))

    # Table templates
    for group in library.groups:
        if group.kind.endswith("template") and group.names:
            template = dict(group.attributes)
            for name, entries in group.complex.items():
                if name.startswith("index_"):
                    template[name] = numbers(entries[-1], path, group)
            model.templates[group.names[0]] = template

    # Pins of a bus or bundle are kept as pins next to the bus itself
    for group in cells[0].groups:
        if group.kind in PIN_GROUPS:
            add_pin(model, group, group.kind)
            for member in group.find("pin"):
                add_pin(model, member, "pin")
    return model


# Model comparison

def factor(old_scale, new_scale):
    if old_scale is None or new_scale is None:
        return 1.0
    return new_scale / old_scale


# Points are keyed by their index values, so two tables with different
# indexes are compared only where their index points agree
def points(table, time_factor, capacitance_factor):
    axes, values = table
    indexes = []
    for variable, index in axes:
        scale = 1.0
        if "capacitance" in variable:
            scale = capacitance_factor
        elif "transition" in variable:
            scale = time_factor
        indexes.append([float("%.6g" % (value * scale)) for value in index])
    return dict(zip(itertools.product(*indexes), [value * time_factor for value in values]))


def compare_table(old_table, new_table, time_factor, capacitance_factor):
    old_points = points(old_table, 1.0, 1.0)
    new_points = points(new_table, time_factor, capacitance_factor)
    largest = None
    common = 0
    changed = 0
    for key, old_value in old_points.items():
        if key not in new_points:
            continue
        change = round(new_points[key] - old_value, 9)
        common += 1
        changed += 1 if change else 0
        if largest is None or abs(change) > abs(largest[0]):
            largest = (change, old_value, new_points[key])
    first_key = next(iter(old_points))
    first = round(new_points[first_key] - old_points[first_key], 9) if first_key in new_points else None
    return largest, first, common, changed, len(old_points), len(new_points)


def compare_arc(old_arc, new_arc, time_factor, capacitance_factor):
    result = {"change": 0.0, "table": "-", "old": None, "new": None, "first": None, "points": 0, "changed": 0, "notes": []}
    for name, old_table in old_arc.tables.items():
        if name not in new_arc.tables:
            result["notes"].append("%s only in OLD" % name)
            continue
        largest, first, common, changed, old_size, new_size = compare_table(old_table, new_arc.tables[name], time_factor, capacitance_factor)
        result["points"] += common
        result["changed"] += changed
        if common < old_size or common < new_size:
            if common:
                result["notes"].append("%s index differs, compared at %d common points (OLD %d, NEW %d)" % (name, common, old_size, new_size))
            else:
                result["notes"].append("%s index differs, no common points" % name)
        if largest is None:
            continue
        if result["old"] is None or abs(largest[0]) > abs(result["change"]):
            result.update(change=largest[0], table=name, old=largest[1], new=largest[2], first=first)
    for name in new_arc.tables:
        if name not in old_arc.tables:
            result["notes"].append("%s only in NEW" % name)
    return result


# Report printing

def number(value, signed=False):
    if value is None:
        return "-"
    text = ("%+.5f" if signed else "%.5f") % value
    text = text.rstrip("0").rstrip(".")
    return "0" if text in ("-0", "+0") else text


def print_columns(rows, right_columns):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        cells = []
        for column, (cell, width) in enumerate(zip(row, widths)):
            cells.append(cell.rjust(width) if column in right_columns else cell.ljust(width))
        print("  " + "  ".join(cells).rstrip())


def print_limited(title, lines, top):
    print("%s: %s" % (title, len(lines) if lines else "none"))
    for line in lines[:top]:
        print("  " + line)
    if len(lines) > top:
        print("  ... and %d more" % (len(lines) - top))


def arc_name(arc):
    return "%s from %s, %s" % (arc.pin, arc.related, arc.condition())


def report(old, new, top):
    time_factor = factor(old.time_scale, new.time_scale)
    capacitance_factor = factor(old.capacitance_scale, new.capacitance_scale)
    unit = re.sub(r"^1\s*", "", old.time_unit)
    capacitance_unit = re.sub(r"^1\s*", "", old.capacitance_unit)

    # Report header
    for label, model in (("OLD", old), ("NEW", new)):
        print("%s: %s (library %s, cell %s, %d pins, %d arcs)" % (label, model.path, model.library, model.cell, len(model.pins), len(model.arcs)))
        if model.cell_count > 1:
            print("     %d cells in the library, only the first is compared" % model.cell_count)
    print("Units: time %s, capacitance %s" % (old.time_unit, old.capacitance_unit))
    if (old.time_unit, old.capacitance_unit) != (new.time_unit, new.capacitance_unit):
        print("       NEW uses time %s, capacitance %s; its values are converted" % (new.time_unit, new.capacitance_unit))
    print("")

    # Pins only in one file
    for label, model, other in (("OLD", old, new), ("NEW", new, old)):
        lines = ["%s %s (%d arcs)" % (pin.kind, pin.name, pin.arc_count) for pin in model.pins.values() if pin.name not in other.pins]
        print_limited("Pins only in %s" % label, lines, len(lines))

    # Pin direction and capacitance
    direction_lines = []
    capacitance_changes = []
    for name, old_pin in old.pins.items():
        new_pin = new.pins.get(name)
        if new_pin is None:
            continue
        if old_pin.direction != new_pin.direction:
            direction_lines.append("%s direction %s -> %s" % (name, old_pin.direction or "-", new_pin.direction or "-"))
        for attribute in sorted(set(old_pin.capacitances) | set(new_pin.capacitances)):
            old_value = old_pin.capacitances.get(attribute)
            new_value = new_pin.capacitances.get(attribute)
            if new_value is not None:
                new_value *= capacitance_factor
            if old_value is None or new_value is None:
                capacitance_changes.append((float("inf"), "%s %s only in %s" % (name, attribute, "NEW" if old_value is None else "OLD")))
                continue
            change = round(new_value - old_value, 9)
            if change:
                capacitance_changes.append((abs(change), "%s %s %s -> %s (%s)" % (name, attribute, number(old_value), number(new_value), number(change, True))))
    print_limited("Pin direction changes", direction_lines, len(direction_lines))
    capacitance_changes.sort(key=lambda entry: -entry[0])
    print_limited("Pin capacitance changes in %s, largest first" % capacitance_unit, [entry[1] for entry in capacitance_changes], top)
    print("")

    # Arcs only in one file
    for label, model, other in (("OLD", old, new), ("NEW", new, old)):
        lines = [arc_name(arc) for key, arc in model.arcs.items() if key not in other.arcs and arc.pin in other.pins]
        print_limited("Arcs only in %s, on pins of both files" % label, lines, len(lines))
    print("")

    # Arc comparison
    results = []
    for key, old_arc in old.arcs.items():
        if key in new.arcs:
            results.append((old_arc, compare_arc(old_arc, new.arcs[key], time_factor, capacitance_factor)))

    noted = ["%s: %s" % (arc_name(arc), "; ".join(result["notes"])) for arc, result in results if result["notes"]]
    print_limited("Arcs whose tables differ in shape or index", noted, top)
    print("")

    # Largest changes table
    changed = [entry for entry in results if entry[1]["change"]]
    changed.sort(key=lambda entry: -abs(entry[1]["change"]))
    print("Largest arc changes, NEW minus OLD in %s: %d of %d arcs changed" % (unit, len(changed), len(results)))
    if changed and top:
        rows = [("pin", "related pin", "timing type", "table", "change", "old", "new", "first point", "points changed", "note")]
        for arc, result in changed[:top]:
            rows.append((arc.pin, arc.related, arc.condition(), result["table"], number(result["change"], True),
                         number(result["old"]), number(result["new"]), number(result["first"], True),
                         "%d of %d" % (result["changed"], result["points"]), "; ".join(result["notes"])))
        print_columns(rows, (4, 5, 6, 7, 8))
        if len(changed) > top:
            print("  ... and %d more" % (len(changed) - top))
    print("")

    # Changes by bus and timing type
    buses = {}
    for arc, result in results:
        key = (re.sub(r"\[\d+\]$", "", arc.pin), arc.related, arc.condition())
        buses.setdefault(key, []).append(result["change"])
    print("Arc changes by bus and timing type, NEW minus OLD in %s: %d groups" % (unit, len(buses)))
    if buses:
        rows = [("bus", "related pin", "timing type", "arcs", "least", "most")]
        for (bus, related, condition), changes in sorted(buses.items()):
            rows.append((bus, related, condition, str(len(changes)), number(min(changes), True), number(max(changes), True)))
        print_columns(rows, (3, 4, 5))
    print("")

    # Summary line
    over = sum(1 for entry in changed if abs(entry[1]["change"]) > THRESHOLD)
    if changed:
        arc, result = changed[0]
        largest = "largest %s %s on %s (%s)" % (number(result["change"], True), unit, arc_name(arc), result["table"])
    else:
        largest = "largest change none"
    print("Summary: %d arcs compared, %d changed by more than %s %s, %s" % (len(results), over, number(THRESHOLD), unit, largest))


def main():
    parser = argparse.ArgumentParser(prog=SCRIPT, description="Compare the arcs of two Liberty models of one macro.")
    parser.add_argument("old", metavar="OLD.lib")
    parser.add_argument("new", metavar="NEW.lib")
    parser.add_argument("--top", type=int, default=20, metavar="N", help="arcs to list, largest change first (default 20)")
    arguments = parser.parse_args()
    if arguments.top < 0:
        parser.error("--top must not be negative")

    try:
        old = read_model(arguments.old)
        new = read_model(arguments.new)
    except ParseError as error:
        sys.stderr.write("%s: %s\n" % (SCRIPT, error))
        return 1
    report(old, new, arguments.top)
    return 0


if __name__ == "__main__":
    sys.exit(main())
