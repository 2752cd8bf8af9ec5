"""Flat structural Verilog for the scan shift check."""

import re

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE_RE = re.compile(r"\bmodule\s+(" + IDENT + r")\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", re.S)
DECLARATION_RE = re.compile(r"^\s*(input|output|inout|wire|tri|supply0|supply1)\b\s*(?:wire\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE_RE = re.compile(r"^\s*(" + IDENT + r")\s+(?:#\s*\(.*?\)\s*)?(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
CONNECTION_RE = re.compile(r"\.\s*(" + IDENT + r")\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN_RE = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", re.S)
CONSTANT_RE = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$|^\d+$")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def net_name(expression):
    """One bit's net name, or None for a constant, an open pin or a bus expression."""
    expression = expression.strip()
    if not expression or CONSTANT_RE.match(expression) or expression.startswith("{"):
        return None
    if expression.startswith("\\"):
        return expression[1:].split()[0]
    match = re.match(r"^([A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?$", expression)
    if not match:
        return None
    return match.group(1) + (match.group(2).replace(" ", "") if match.group(2) else "")


def clean_name(name):
    return name[1:].strip() if name.startswith("\\") else name


def split_statements(body):
    """Statements of a module body, split at semicolons outside escaped names."""
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
    return statements


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []

    def port_bits(self, direction):
        bits = []
        for port, port_direction in self.ports.items():
            if port_direction != direction:
                continue
            low, high = self.widths.get(port, (None, None))
            if low is None:
                bits.append(port)
            else:
                bits += [f"{port}[{index}]" for index in range(low, high + 1)]
        return bits


def parse_module(name, body):
    module = Module(clean_name(name))
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION_RE.match(statement)
        if declaration:
            kind = declaration.group(1)
            names = [clean_name(part.strip()) for part in declaration.group(5).split(",") if part.strip()]
            for port in names:
                if kind in ("input", "output", "inout"):
                    module.ports[port] = kind
                if declaration.group(2):
                    first, last = int(declaration.group(3)), int(declaration.group(4))
                    module.widths[port] = (min(first, last), max(first, last))
            continue
        assignment = ASSIGN_RE.match(statement)
        if assignment:
            module.aliases.append((net_name(assignment.group(1)), net_name(assignment.group(2))))
            continue
        instance = INSTANCE_RE.match(statement)
        if instance:
            pins = {}
            for connection in CONNECTION_RE.finditer(instance.group(3)):
                pins[clean_name(connection.group(1))] = connection.group(2)
            module.instances.append(Instance(clean_name(instance.group(1)),
                                             clean_name(instance.group(2)), pins))
            continue
        raise ValueError(f"cannot read statement in module {module.name}: {statement[:120]}")
    return module


def read_modules(path):
    text = strip_comments(open(path).read())
    modules = {}
    for match in MODULE_RE.finditer(text):
        module = parse_module(match.group(1), match.group(3))
        modules[module.name] = module
    return modules
