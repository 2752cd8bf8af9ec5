"""Liberty cell functions for the scan shift check."""

import gzip
import re
from pathlib import Path

CELL_RE = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
PIN_RE = re.compile(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
FF_RE = re.compile(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{')
LATCH_RE = re.compile(r'\blatch\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{')


def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def block_end(text, start):
    """Index just past the brace that closes the group opened at text[start - 1]."""
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            raise ValueError("unbalanced braces")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return position


def top_groups(body, pattern):
    """Groups that match pattern at the first level of body, with their own bodies."""
    found = []
    position = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return found
        end = block_end(body, match.end())
        found.append((match, body[match.end():end - 1]))
        position = end


def simple_attribute(body, name):
    """Value of a simple attribute at the first level of a group body."""
    depth = 0
    pattern = re.compile(r'(?<![\w])' + name + r'\s*:\s*("([^"]*)"|[^;\s]+)\s*;')
    position = 0
    while position < len(body):
        match = pattern.search(body, position)
        if not match:
            return None
        depth = body.count("{", 0, match.start()) - body.count("}", 0, match.start())
        if depth == 0:
            return match.group(2) if match.group(2) is not None else match.group(1)
        position = match.end()
    return None


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.ff = None
        self.latch = None
        self.clock_gate = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def sequential(self):
        return self.ff is not None or self.latch is not None


def parse_cell(name, body):
    cell = Cell(name)
    for match, pin_body in top_groups(body, PIN_RE):
        direction = simple_attribute(pin_body, "direction")
        if direction in ("input", "output", "inout"):
            cell.pins[match.group(1)] = direction
        function = simple_attribute(pin_body, "function")
        if function is not None:
            cell.functions[match.group(1)] = function
    for match, ff_body in top_groups(body, FF_RE):
        cell.ff = {"state": match.group(1), "inverse": match.group(2),
                   "next_state": simple_attribute(ff_body, "next_state"),
                   "clocked_on": simple_attribute(ff_body, "clocked_on")}
    for match, latch_body in top_groups(body, LATCH_RE):
        cell.latch = {"state": match.group(1), "inverse": match.group(2),
                      "data_in": simple_attribute(latch_body, "data_in"),
                      "enable": simple_attribute(latch_body, "enable")}
    cell.clock_gate = simple_attribute(body, "clock_gating_integrated_cell")
    return cell


def read_cells(paths, wanted):
    """Cells named in wanted, from the Liberty files in paths, and the file of each."""
    cells = {}
    sources = {}
    for path in paths:
        text = read_text(path)
        for match in CELL_RE.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = block_end(text, match.end())
            cells[name] = parse_cell(name, text[match.end():end - 1])
            sources[name] = path
    return cells, sources


# Boolean functions

TOKEN_RE = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def tokens(expression):
    position = 0
    found = []
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN_RE.match(expression, position)
        if not match:
            raise ValueError(f"cannot read function '{expression}'")
        found.append(match.group(1))
        position = match.end()
    return found


def evaluate(expression, values):
    """Value of a Liberty function for the pin values given (0 or 1)."""
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced '{expression}'")
        elif token == "!":
            value = 1 - primary()
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise ValueError(f"no value for '{token}' in '{expression}'")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value |= conjunction()
        return value

    result = disjunction()
    if position != len(items):
        raise ValueError(f"cannot read function '{expression}'")
    return result


def polarity(cell, output, source, fixed):
    """0 when output follows source, 1 when it inverts it, None when it does neither.

    Every other input named in the cell's functions is tried at 0 and 1, apart from the
    values in fixed, so that a dependence on any of them also gives None."""
    names = [pin for pin in cell.inputs() if pin != source and pin not in fixed]
    seen = set()
    for combination in range(1 << len(names)):
        values = dict(fixed)
        for bit, name in enumerate(names):
            values[name] = (combination >> bit) & 1
        outcome = []
        for level in (0, 1):
            values[source] = level
            outcome.append(output_value(cell, output, values))
        seen.add(tuple(outcome))
    if seen == {(0, 1)}:
        return 0
    if seen == {(1, 0)}:
        return 1
    return None


def output_value(cell, output, values):
    """An output for the input values given; a flop's output is taken just after its edge."""
    function = cell.functions[output]
    if cell.ff is not None:
        state = evaluate(cell.ff["next_state"], values)
        values = dict(values)
        values[cell.ff["state"]] = state
        values[cell.ff["inverse"]] = 1 - state
    return evaluate(function, values)
