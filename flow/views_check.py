#!/usr/bin/env python3
"""Hand-off view check of Bianca-VLSU"""

import argparse
import os
import re
import sys

DESIGN = "bianca_vlsu"
SUFFIXES = [".gds", ".lef", ".v", ".spef", "_func.sdc", "_shift.sdc", "_slow.lib", "_fast.lib"]
CORNERS = ["slow", "fast"]
CLOCK = "clk"


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        print("views_check: %s %s" % ("ok  " if condition else "FAIL", message), flush=True)
        if not condition:
            self.failures += 1


def read(path):
    with open(path) as handle:
        return handle.read()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return ["%s[%d]" % (name, index) for index in range(int(msb), int(lsb) + step, step)]


def netlist_ports(path):
    """{bit: direction} of the top module's ports."""
    text = read(path)
    start = re.search(r"^module\s+%s\b" % DESIGN, text, re.M)
    if not start:
        return None
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        for bit in bits(match.group(4), match.group(2), match.group(3)):
            ports[bit] = match.group(1)
    return ports


def lef_macro(path):
    """Size, {pin: direction} and M7 obstruction rectangles of the design's macro."""
    text = read(path)
    start = re.search(r"^MACRO\s+%s\s*$" % DESIGN, text, re.M)
    if not start:
        return None
    body = text[start.end():text.index("END %s" % DESIGN, start.end())]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", match.group(2))
        pins[match.group(1)] = direction.group(1).lower() if direction else None
    m7 = []
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstructions:
        layer = None
        for line in obstructions.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M7":
                m7.append(tuple(float(value) for value in words[1:5]))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, m7


def liberty_groups(text):
    """The Liberty file as nested groups: (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;", re.S)
    root = ("", "", {}, [])
    stack = [root]
    for match in token.finditer(text):
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def liberty_cell(path):
    """{bit: direction}, {bit: [(timing type, related pin)]} and the clock pins of the design's cell."""
    root = liberty_groups(read(path))
    library = next((group for group in root[3] if group[0] == "library"), None)
    if library is None:
        return None
    types = {group[1]: group[2] for group in library[3] if group[0] == "type"}
    cell = next((group for group in library[3] if group[0] == "cell" and group[1] == DESIGN), None)
    if cell is None:
        return None
    ports = {}
    arcs = {}
    clocks = set()
    for group in cell[3]:
        if group[0] == "pin":
            members = [group]
        elif group[0] == "bus":
            members = [child for child in group[3] if child[0] == "pin"]
            width = types.get(group[2].get("bus_type"), {})
            if len(members) != len(bits(group[1], width.get("bit_from"), width.get("bit_to"))):
                raise ValueError("bus %s has %d pins for its type's width" % (group[1], len(members)))
        else:
            continue
        for member in members:
            ports[member[1]] = member[2].get("direction", group[2].get("direction"))
            if member[2].get("clock") == "true":
                clocks.add(member[1])
            timing = [child for child in member[3] + (group[3] if member is not group else []) if child[0] == "timing"]
            arcs[member[1]] = [(arc[2].get("timing_type", ""), arc[2].get("related_pin")) for arc in timing]
    return ports, arcs, clocks


def untimed_ports(block, sdc_path):
    """{bit: reason} for ports that no path in the func mode can time: inputs without a load,
    outputs driven by a tie cell and ports held by case analysis."""
    untimed = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        terms = list(net.getITerms()) if net else []
        if bterm.getIoType() == "INPUT" and not terms:
            untimed[bterm.getName()] = "input without a load"
        drivers = [term for term in terms if term.getIoType() == "OUTPUT"]
        if bterm.getIoType() == "OUTPUT" and drivers and all(
                term.getInst().getMaster().getName().startswith("TIE") for term in drivers):
            untimed[bterm.getName()] = "output tied off"
    for line in read(sdc_path).splitlines():
        if not line.startswith("set_case_analysis"):
            continue
        match = re.match(r"^set_case_analysis\s+[01]\s+\[get_ports\s+\{([^}]*)\}\]\s*$", line)
        if not match:
            raise ValueError("unparsed case analysis: %s" % line)
        for bit in match.group(1).split():
            untimed[bit] = "held by case analysis"
    return untimed


def ranges(names):
    """Bits written as buses with index ranges, in name order."""
    groups = {}
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups.setdefault(name, [])
    words = []
    for name in sorted(groups):
        indices = sorted(groups[name])
        if not indices:
            words.append(name)
            continue
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            words.append("%s[%d]" % (name, start) if start == previous else "%s[%d:%d]" % (name, previous, start))
            if index is not None:
                start = previous = index
    return " ".join(words)


def run(args):
    import odb

    result = Checker()
    paths = {suffix: os.path.join(args.views, DESIGN + suffix) for suffix in SUFFIXES}

    # Every view present
    for suffix, path in paths.items():
        present = os.path.isfile(path) and os.path.getsize(path) > 0
        result.check(present, "%s present, %d bytes" % (os.path.basename(path),
                                                        os.path.getsize(path) if os.path.isfile(path) else 0))
    if result.failures:
        return result.failures

    # Ports of the netlist
    ports = netlist_ports(paths[".v"])
    result.check(bool(ports), "netlist has module %s with %d port bits" % (DESIGN, len(ports or {})))
    ports = ports or {}

    # Abstract against the database
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_size = ((die.xMax() - die.xMin()) / scale, (die.yMax() - die.yMin()) / scale)
    macro = lef_macro(paths[".lef"])
    result.check(macro is not None, "LEF has macro %s" % DESIGN)
    if macro:
        size, pins, m7 = macro
        result.check(size is not None and all(abs(a - b) < 0.5 / scale for a, b in zip(size, die_size)),
                     "LEF size %s against the die's %.3f x %.3f um" % (
                         "%.3f x %.3f um" % size if size else "missing", *die_size))
        missing = sorted(set(ports) - set(pins))
        result.check(not missing, "LEF has every netlist port%s" % (
            "" if not missing else ", not %d: %s" % (len(missing), " ".join(missing[:10]))))
        wrong = sorted(bit for bit in ports if bit in pins and pins[bit] != ports[bit])
        result.check(not wrong, "LEF pin directions match the netlist%s" % (
            "" if not wrong else ", not %s" % " ".join(wrong[:10])))

        # The top level's M7 bands stay open
        bands = []
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            if box.getTechLayer().getName() == "M7":
                bands.append((box.xMin() / scale, box.xMax() / scale))
        closed = [band for band in bands if any(rect[0] < band[1] and band[0] < rect[2] for rect in m7)]
        result.check(bands and not closed, "LEF leaves %d M7 bands open%s" % (
            len(bands), "" if not closed else ", closes %s" % closed))

    # Ports that the func mode cannot time
    try:
        untimed = untimed_ports(block, paths["_func.sdc"])
    except ValueError as error:
        result.check(False, "%s: %s" % (os.path.basename(paths["_func.sdc"]), error))
        untimed = None
    if untimed is not None:
        for reason in sorted(set(untimed.values())):
            print("views_check: no arc needed, %s: %s" % (
                reason, ranges(bit for bit, why in untimed.items() if why == reason)), flush=True)

    # Timing models
    for corner in CORNERS:
        name = os.path.basename(paths["_%s.lib" % corner])
        try:
            cell = liberty_cell(paths["_%s.lib" % corner])
        except ValueError as error:
            result.check(False, "%s: %s" % (name, error))
            continue
        result.check(cell is not None, "%s has cell %s" % (name, DESIGN))
        if cell is None:
            continue
        pins, arcs, clocks = cell
        missing = sorted(set(ports) - set(pins))
        result.check(not missing, "%s has every netlist port%s" % (
            name, "" if not missing else ", not %d: %s" % (len(missing), " ".join(missing[:10]))))
        wrong = sorted(bit for bit in ports if bit in pins and pins[bit] != ports[bit])
        result.check(not wrong, "%s pin directions match the netlist%s" % (
            name, "" if not wrong else ", not %s" % " ".join(wrong[:10])))
        inputs = [bit for bit in pins if pins[bit] == "input"
                  and any(kind.startswith("setup") for kind, related in arcs[bit])]
        result.check(bool(inputs), "%s has setup arcs on %d input bits" % (name, len(inputs)))

        # Setup and hold on every timed input, a clock-to-output arc on every timed output
        if untimed is None:
            continue
        timed = sorted(bit for bit in ports if bit != CLOCK and bit not in untimed)
        bare = []
        for bit in timed:
            kinds = {kind for kind, related in arcs.get(bit, []) if related in clocks}
            if ports[bit] == "input":
                covered = any(kind.startswith("setup") for kind in kinds) and any(kind.startswith("hold") for kind in kinds)
            else:
                covered = "rising_edge" in kinds
            if not covered:
                bare.append(bit)
        result.check(not bare, "%s has clock arcs on every timed port, %d bits%s" % (
            name, len(timed), "" if not bare else ", not %d: %s" % (len(bare), ranges(bare))))

    return result.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--odb", required=True, help="database the views were written from")
    args = parser.parse_args()
    print("views_check: %s against %s" % (args.views, args.odb), flush=True)
    if not os.path.isfile(args.odb):
        print("views_check: FAIL no database %s" % args.odb)
        return 1
    failures = run(args)
    print("views_check: %s" % ("passed" if not failures else "%d failed" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
