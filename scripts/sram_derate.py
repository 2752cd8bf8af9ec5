#!/usr/bin/env python3
"""Corner derates for the typical-only SRAM views."""

import argparse
import gzip
import math
import os
import re
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")

# Flops give the clock-to-output arc closest to a macro read, and buffers add plain drive strength.
ARCS = [
    ("SEQ", "DFFHQNx1_ASAP7_75t_L", "QN", "CLK"),
    ("SEQ", "DFFHQNx2_ASAP7_75t_L", "QN", "CLK"),
    ("SEQ", "DFFHQNx3_ASAP7_75t_L", "QN", "CLK"),
    ("SEQ", "SDFHx1_ASAP7_75t_L", "QN", "CLK"),
    ("INVBUF", "BUFx2_ASAP7_75t_L", "Y", "A"),
    ("INVBUF", "BUFx4_ASAP7_75t_L", "Y", "A"),
    ("INVBUF", "BUFx8_ASAP7_75t_L", "Y", "A"),
]

FILES = {
    "SEQ": "asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib",
    "INVBUF": "asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz",
}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Return the text between the brace that follows start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def table(body, kind):
    match = re.search(r"\b%s\s*\([^)]*\)\s*\{" % kind, body)
    if not match:
        raise ValueError("no %s table" % kind)
    content = group_body(body, match.start())
    slews = numbers(re.search(r'index_1\s*\("([^"]*)"\)', content).group(1))
    loads = numbers(re.search(r'index_2\s*\("([^"]*)"\)', content).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", content, re.S).group(1))
    rows = [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
    return slews, loads, rows


def interpolate(axis, value):
    for i in range(len(axis) - 1):
        if axis[i] <= value <= axis[i + 1]:
            return i, (value - axis[i]) / (axis[i + 1] - axis[i])
    raise ValueError("%g is outside the table" % value)


def lookup(tab, slew, load):
    slews, loads, rows = tab
    i, fi = interpolate(slews, slew)
    j, fj = interpolate(loads, load)
    low = rows[i][j] * (1 - fj) + rows[i][j + 1] * fj
    high = rows[i + 1][j] * (1 - fj) + rows[i + 1][j + 1] * fj
    return low * (1 - fi) + high * fi


def arc_delays(text, cell, output, related, slew, load):
    match = re.search(r"\bcell\s*\(\s*%s\s*\)\s*\{" % re.escape(cell), text)
    if not match:
        raise ValueError("cell %s not found" % cell)
    cell_body = group_body(text, match.start())
    pin = re.search(r"\bpin\s*\(\s*%s\s*\)\s*\{" % output, cell_body)
    pin_body = group_body(cell_body, pin.start())
    delays = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
        body = group_body(pin_body, timing.start())
        if not re.search(r'related_pin\s*:\s*"%s"' % related, body):
            continue
        for kind in ("cell_rise", "cell_fall"):
            delays[kind] = lookup(table(body, kind), slew, load)
    if len(delays) != 2:
        raise ValueError("%s %s->%s has no rise and fall tables" % (cell, related, output))
    return delays


def corner_ratios(corner, texts, slew, load):
    """Delay ratios of the arcs at a corner against the typical one, with a line printed for each."""
    ratios = []
    for family, cell, output, related in ARCS:
        delays = {}
        for name in ("TT", corner):
            path = os.path.join(LIB_DIR, FILES[family].format(corner=name))
            if path not in texts:
                texts[path] = read_text(path)
            delays[name] = arc_delays(texts[path], cell, output, related, slew, load)
        for kind in ("cell_rise", "cell_fall"):
            ratio = delays[corner][kind] / delays["TT"][kind]
            ratios.append(ratio)
            print("%-22s %-3s->%-2s %s %-2s %7.1f %7.1f %6.3f" % (
                cell, related, output, kind[5:], corner, delays["TT"][kind], delays[corner][kind], ratio))
    mean = sum(ratios) / len(ratios)
    print("%s/TT: mean %.3f over %d arcs (%.3f to %.3f)" % (corner, mean, len(ratios), min(ratios), max(ratios)))
    return mean


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slew", type=float, default=40.0, help="input slew, ps")
    parser.add_argument("--load", type=float, default=5.76, help="output load, fF")
    parser.add_argument("--ocv", type=float, default=0.05, help="on-chip variation on top of the corner ratio")
    parser.add_argument("--limit", type=float, default=0.10, help="least derate of a typical-only view")
    args = parser.parse_args()

    texts = {}
    print("cell                   arc        corner TT ps  corner ps  ratio")
    slow = corner_ratios("SS", texts, args.slew, args.load)
    fast = corner_ratios("FF", texts, args.slew, args.load)

    # Round away from the typical view
    late = max(1 + args.limit, math.ceil(slow * (1 + args.ocv) * 100) / 100)
    early = min(1 - args.limit, math.floor(fast * (1 - args.ocv) * 100) / 100)
    check = max(1 + args.limit, math.ceil(slow * 100) / 100)
    print("slew %.0f ps, load %.2f fF, OCV %.0f%%" % (args.slew, args.load, args.ocv * 100))
    print("macro cell delay derate: late %.2f, early %.2f" % (late, early))
    print("macro check derate at the slow corner: %.2f" % check)
    return 0


if __name__ == "__main__":
    sys.exit(main())
