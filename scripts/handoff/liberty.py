# ============================================================================
# liberty.py : Liberty reader and table lookup
# ============================================================================
import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\r\n", " ").replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise LibertyError(f"cannot read near: {text[position:position + 40]!r}")
            return
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            yield ("word", quoted[1:-1])
        elif mark is not None:
            yield ("mark", mark)
        else:
            yield ("word", word)


class Reader:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.stream[self.index] if self.index < len(self.stream) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise LibertyError("file ends inside a group")
        if expected is not None and token != ("mark", expected):
            raise LibertyError(f"expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def arguments(self):
        self.take("(")
        values = []
        while self.peek() != ("mark", ")"):
            kind, value = self.take()
            if kind == "word":
                values.append(value)
            elif value != ",":
                raise LibertyError(f"unexpected {value!r} in an argument list")
        self.take(")")
        return values

    def body(self, group):
        while True:
            kind, value = self.peek()
            if kind is None or (kind, value) == ("mark", "}"):
                return
            if kind != "word":
                self.take()
                continue
            self.take()
            following = self.peek()
            if following == ("mark", ":"):
                self.take()
                words = []
                while self.peek()[0] is not None and self.peek()[1] not in (";", "}"):
                    words.append(self.take()[1])
                if self.peek() == ("mark", ";"):
                    self.take()
                group.attributes[value] = " ".join(words)
            elif following == ("mark", "("):
                arguments = self.arguments()
                if self.peek() == ("mark", "{"):
                    self.take()
                    child = Group(value, arguments)
                    self.body(child)
                    self.take("}")
                    group.groups.append(child)
                else:
                    if self.peek() == ("mark", ";"):
                        self.take()
                    group.attributes.setdefault(value, arguments)
            else:
                raise LibertyError(f"attribute {value!r} has no value")


def read(path):
    with open(path, encoding="utf-8", errors="replace") as source:
        reader = Reader(source.read())
    top = Group("file", [])
    reader.body(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def numbers(arguments):
    values = []
    for argument in arguments:
        values += [float(item) for item in argument.replace(",", " ").split()]
    return values


class Table:
    """A table of up to two axes, named by the variables of its template."""

    def __init__(self, group, templates):
        template = templates.get(group.name)
        self.variables = []
        self.axes = []
        for number in (1, 2):
            variable = template.attribute(f"variable_{number}") if template else None
            if variable is None:
                continue
            index = group.attribute(f"index_{number}") or template.attribute(f"index_{number}")
            if index is None:
                raise LibertyError(f"table {group.kind} has no index_{number}")
            self.variables.append(variable)
            self.axes.append(numbers(index))
        rows = [numbers([row]) for row in group.attribute("values", [])]
        if not rows:
            raise LibertyError(f"table {group.kind} has no values")
        if len(self.axes) == 2:
            if len(rows) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in rows):
                raise LibertyError(f"table {group.kind} does not fit its axes")
            self.values = rows
        else:
            flat = [value for row in rows for value in row]
            expected = len(self.axes[0]) if self.axes else 1
            if len(flat) != expected:
                raise LibertyError(f"table {group.kind} does not fit its axes")
            self.values = flat

    def lookup(self, point):
        """Value at point (variable to value), interpolated linearly on each axis
        and extrapolated from the end segments, as a timer does."""
        try:
            coordinates = [point[variable] for variable in self.variables]
        except KeyError as missing:
            raise LibertyError(f"no value for table variable {missing}") from None
        if not self.axes:
            return self.values[0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, coordinates[0])
        column = [interpolate(self.axes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.axes[0], column, coordinates[0])

    def bend(self, variable, point):
        """Largest distance of a table point from the chord of its neighbours,
        on the axis of variable and next to the lookup point. Linear
        interpolation can stray by about as much there."""
        if variable not in self.variables or len(self.axes) == 0:
            return 0.0
        number = self.variables.index(variable)
        axis = self.axes[number]
        if len(self.axes) == 1:
            line = self.values
        elif number == 1:
            other = point[self.variables[0]]
            line = [interpolate(self.axes[0], [row[column] for row in self.values], other)
                    for column in range(len(axis))]
        else:
            other = point[self.variables[1]]
            line = [interpolate(self.axes[1], row, other) for row in self.values]
        upper = min(max(bisect.bisect_right(axis, point[variable]), 1), len(axis) - 1)
        worst = 0.0
        for middle in (upper - 1, upper):
            if 0 < middle < len(axis) - 1:
                low, high = axis[middle - 1], axis[middle + 1]
                chord = line[middle - 1] + (line[middle + 1] - line[middle - 1]) * (axis[middle] - low) / (high - low)
                worst = max(worst, abs(line[middle] - chord))
        return worst


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(axis, x), 1), len(axis) - 1)
    lower = upper - 1
    span = axis[upper] - axis[lower]
    if span == 0:
        return values[lower]
    return values[lower] + (values[upper] - values[lower]) * (x - axis[lower]) / span


def templates(library):
    return {group.name: group for group in library.children("lu_table_template")}


def cell_pins(cell):
    """Every pin group of the cell, also those inside bus and bundle groups."""
    pins = {}
    pending = list(cell.groups)
    while pending:
        group = pending.pop()
        if group.kind == "pin":
            for name in group.arguments:
                pins[name] = group
        elif group.kind in ("bus", "bundle"):
            pending += group.groups
    return pins


# ----------------------------------------------------------------------------
# Faulted copies
# ----------------------------------------------------------------------------
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def spans(text, start, end, kind):
    """(arguments, body start, body end) of every group of kind in text[start:end]."""
    pattern = re.compile(rf"\b{kind}\s*\(([^)]*)\)\s*\{{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth, cursor = 1, match.end()
        while depth:
            if cursor >= end:
                raise LibertyError(f"group {kind}({match.group(1)}) is not closed")
            depth += {"{": 1, "}": -1}.get(text[cursor], 0)
            cursor += 1
        yield match.group(1).strip().strip('"'), match.end(), cursor - 1
        position = cursor


def lengthen(text, pin, picoseconds):
    """Text with every delay table of the pin's rising_edge arcs raised by
    picoseconds, and the number of tables changed. Nothing else of the text
    changes."""
    found = [(start, end) for name, start, end in spans(text, 0, len(text), "pin") if name == pin]
    if len(found) != 1:
        raise LibertyError(f"expected one pin {pin}, found {len(found)}")
    edits = []
    for _, start, end in spans(text, *found[0], "timing"):
        if not re.search(r'timing_type\s*:\s*"?rising_edge"?\s*;', text[start:end]):
            continue
        for kind in ("cell_rise", "cell_fall"):
            for _, table_start, table_end in spans(text, start, end, kind):
                values = re.compile(r"values\s*\(([^;]*?)\)\s*;").search(text, table_start, table_end)
                if not values:
                    raise LibertyError(f"{pin}: {kind} table without values")
                raised = NUMBER.sub(lambda number: f"{float(number.group(0)) + picoseconds:g}", values.group(1))
                edits.append((values.start(1), values.end(1), raised))
    if not edits:
        raise LibertyError(f"pin {pin} has no rising_edge delay table")
    for first, last, raised in sorted(edits, reverse=True):
        text = text[:first] + raised + text[last:]
    return text, len(edits)


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty file with one output's clock-to-output arcs lengthened.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--by", type=float, required=True, help="ps added to every delay of the arcs")
    arguments = parser.parse_args()
    try:
        with open(arguments.source) as source:
            text, tables = lengthen(source.read(), arguments.pin, arguments.by)
    except (OSError, LibertyError) as error:
        sys.stderr.write(f"liberty: {error}\n")
        return 1
    with open(arguments.target, "w") as target:
        target.write(text)
    print(f"FAULT {arguments.pin} rising_edge delays lengthened by {arguments.by:+g} ps "
          f"in {tables} tables of {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
