#!/usr/bin/env python3
"""Floorplan and scan check of the placed Bianca-VLSU"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLACED = os.path.join(ROOT, "build/flow/results/asap7/bianca_vlsu/base/3_3_place_gp.odb")
SETTINGS = os.path.join(ROOT, "flow")
PLAN = os.path.join(ROOT, "build/flow/plan/base/plan.json")

UTILIZATION = (0.46, 0.62)
ASPECT = 1.4
HALO = 1.0
CHAINS = 16

EDGES = [
    ("rf_", "west", {"M4", "M6"}),
    ("l1_", "east", {"M4", "M6"}),
    ("issue_", "north", {"M5"}),
    ("retire_", "north", {"M5"}),
    ("axil_", "north", {"M5"}),
    ("scan_", "north", {"M5"}),
    ("clk", "north", {"M5"}),
    ("rst_n", "north", {"M5"}),
    ("csr_rst_n", "north", {"M5"}),
    ("csr_clk_en", "north", {"M5"}),
]

# Where each macro group's pins face: the return buffer towards the transposer, the index
# queue towards the address unit, the segment table towards the tag tracker. The segment
# table must also face the side on which its connected cells lie.
MACRO_FACING = {
    "fakeregfile_64x64": "west",
    "fakeregfile_128x64": "east",
    "fakeregfile_32x46": "east",
}
FACE_CELLS = {"fakeregfile_32x46"}


def settings(folder):
    """Exported make variables of the flow's stage files."""
    values = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".mk"):
            continue
        with open(os.path.join(folder, name)) as handle:
            for line in handle:
                match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    values[match.group(1)] = match.group(2)
    return values


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        print("check_floorplan: %s %s" % ("ok  " if condition else "FAIL", message))
        if not condition:
            self.failures += 1


def edge_of(box, die):
    """The die edge that a pin lies on."""
    x0, y0, x1, y1 = box
    dx0, dy0, dx1, dy1 = die
    if x0 <= dx0:
        return "west"
    if x1 >= dx1:
        return "east"
    if y1 >= dy1:
        return "north"
    if y0 <= dy0:
        return "south"
    return "inside"


def run(args):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    if args.edit:
        print("check_floorplan: applying %s" % args.edit)
        with open(args.edit) as handle:
            exec(compile(handle.read(), args.edit, "exec"), {"block": block, "db": db, "odb": odb})

    flow = settings(args.settings)
    with open(args.plan) as handle:
        plan = json.load(handle)
    result = Checker()

    die = block.getDieArea()
    die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    core = block.getCoreArea()
    core_width = (core.xMax() - core.xMin()) / scale
    core_height = (core.yMax() - core.yMin()) / scale

    # Outline and utilization
    aspect = core_height / core_width
    result.check(abs(aspect - ASPECT) < 0.01 * ASPECT, "core %.2f x %.2f um, height/width %.3f" % (
        core_width, core_height, aspect))
    macros = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        elif not master.isFiller() and not master.getName().startswith("TAPCELL"):
            cells.append(inst)
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / scale ** 2
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / scale ** 2
    utilization = (cell_area + macro_area) / (core_width * core_height)
    result.check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 "utilization %.1f%% (cells %.0f um2, macros %.0f um2), allowed %.0f%% to %.0f%%" % (
                     100 * utilization, cell_area, macro_area, 100 * UTILIZATION[0], 100 * UTILIZATION[1]))

    # Halos: no row within the keep-out of a macro
    halo = round(HALO * scale)
    keep_outs = []
    for macro in macros:
        box = macro.getBBox()
        keep_outs.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

    def overlaps(box, keep_out):
        return box.xMax() > keep_out[0] and box.xMin() < keep_out[2] and \
            box.yMax() > keep_out[1] and box.yMin() < keep_out[3]

    rows = [row.getName() for row in block.getRows()
            if any(overlaps(row.getBBox(), keep_out) for keep_out in keep_outs)]
    for name in rows[:10]:
        print("check_floorplan:      row %s inside a halo" % name)
    result.check(not rows, "%d rows inside the %.1f um macro halos" % (len(rows), HALO))

    # Global placement leaves cells off their rows and may overlap a halo, so count the cells
    # in the halos only on a legalized database
    if args.legal:
        intruders = sum(1 for inst in cells if any(overlaps(inst.getBBox(), keep_out) for keep_out in keep_outs))
        result.check(intruders == 0, "%d cells inside the %.1f um macro halos" % (intruders, HALO))
    else:
        print("check_floorplan: not judged: cells inside the macro halos, which needs legal cells (--legal)")

    # Space for hold buffers in front of the macro inputs
    for x0, y0, x1, y1, density in plan["blockages"]:
        box = [round(v * scale) for v in (x0, y0, x1, y1)]
        used = 0
        for inst in cells:
            cell = inst.getBBox()
            width = min(cell.xMax(), box[2]) - max(cell.xMin(), box[0])
            height = min(cell.yMax(), box[3]) - max(cell.yMin(), box[1])
            if width > 0 and height > 0:
                used += width * height
        filled = used / ((box[2] - box[0]) * (box[3] - box[1]))
        result.check(filled <= density / 100 + 0.10, "hold-buffer strip at (%.1f, %.1f) %.0f%% filled, planned %d%%" % (
            x0, y0, 100 * filled, density))

    # Pin sides and layers, south edge empty
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            misplaced.append("%s unplaced" % name)
            continue
        box = pins[0].getBBox()
        edge = edge_of((box.xMin(), box.yMin(), box.xMax(), box.yMax()), die_box)
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        expected = [rule for rule in EDGES if name.startswith(rule[0])]
        if edge == "south":
            misplaced.append("%s on the south edge" % name)
        elif not expected:
            misplaced.append("%s has no side" % name)
        elif edge != expected[0][1] or layer not in expected[0][2]:
            misplaced.append("%s on %s %s, expected %s %s" % (
                name, edge, layer, expected[0][1], "/".join(sorted(expected[0][2]))))
    for line in misplaced[:10]:
        print("check_floorplan:      %s" % line)
    result.check(not misplaced, "pin sides and layers (%d misplaced)" % len(misplaced))

    # Macros face their pins to the logic they serve
    result.check(len(macros) == 16, "%d macros placed" % len(macros))
    for macro in macros:
        master = macro.getMaster().getName()
        box = macro.getBBox()
        facing = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}.get(macro.getOrient(), "rotated")
        x_sum = count = 0
        for iterm in macro.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() != "SIGNAL":
                continue
            for other in net.getITerms():
                inst = other.getInst()
                if inst.getId() != macro.getId() and inst.isPlaced():
                    x_sum += (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2
                    count += 1
        if count == 0:
            result.check(False, "%s (%s) connects to no placed cell" % (macro.getName(), master))
            continue
        logic_side = "west" if x_sum / count < (box.xMin() + box.xMax()) / 2 else "east"
        wanted = MACRO_FACING[master]
        result.check(facing == wanted and (master not in FACE_CELLS or facing == logic_side), "%s (%s, %s) faces %s, wanted %s; its cells' centre lies %s" % (
            macro.getName(), master, macro.getOrient(), facing, wanted, logic_side))

    # Routing layers: signals up to M7, M8 and M9 for power
    result.check(flow.get("MIN_ROUTING_LAYER") in ("M1", "M2") and flow.get("MAX_ROUTING_LAYER") == "M7",
                 "signal layers %s to %s" % (flow.get("MIN_ROUTING_LAYER"), flow.get("MAX_ROUTING_LAYER")))

    # M7 bands: a third of the core width in equal, evenly spaced bands, with no power via in them
    bands = sorted((o.getBBox().xMin(), o.getBBox().xMax()) for o in block.getObstructions()
                   if o.getBBox().getTechLayer().getName() == "M7")
    covered = sum(x1 - x0 for x0, x1 in bands) / scale
    widths = {x1 - x0 for x0, x1 in bands}
    gaps = {b[0] - a[0] for a, b in zip(bands, bands[1:])}
    result.check(bands and abs(covered / core_width - 1 / 3) < 0.02 and max(widths) - min(widths) <= 2
                 and (len(gaps) <= 1 or max(gaps) - min(gaps) <= 2),
                 "%d M7 bands cover %.1f%% of the core width" % (len(bands), 100 * covered / core_width))
    in_band = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                layers = []
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers = [box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer()]
                else:
                    layers = [shape.getTechLayer().getName()]
                if "M7" in layers and any(shape.xMax() > x0 and shape.xMin() < x1 for x0, x1 in bands):
                    in_band += 1
    result.check(in_band == 0, "%d power shapes or vias on M7 inside the bands" % in_band)

    # Scan ports and chains
    ports = {bterm.getName() for bterm in block.getBTerms()}
    missing = [name for name in ["scan_en"] + ["scan_in[%d]" % i for i in range(CHAINS)] +
               ["scan_out[%d]" % i for i in range(CHAINS)] if name not in ports]
    result.check(not missing, "scan ports present%s" % (": missing " + " ".join(missing) if missing else ""))
    flops = [inst for inst in cells if inst.getMaster().getName().startswith(("DFF", "SDF"))]
    plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    result.check(not plain, "%d flops, %d without scan" % (len(flops), len(plain)))
    if not missing:
        chained = trace_chains(block, result)
        result.check(chained == len(flops), "%d of %d flops in the %d chains" % (chained, len(flops), CHAINS))

    print("check_floorplan: %d failed" % result.failures)
    return 1 if result.failures else 0


def follow(net):
    """The loads of a net, through buffers and inverters."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if re.match(r"(BUF|INV|HB)", master):
            output = [t for t in iterm.getInst().getITerms() if t.isOutputSignal()][0]
            if output.getNet() is not None:
                loads.extend(follow(output.getNet()))
        else:
            loads.append(iterm)
    return loads


def trace_chains(block, result):
    """Walk each chain from scan_in to scan_out; return the flops on it."""
    total = 0
    lengths = []
    for chain in range(CHAINS):
        net = block.findBTerm("scan_in[%d]" % chain).getNet()
        end = block.findBTerm("scan_out[%d]" % chain).getNet()
        length = 0
        reached = False
        seen = set()
        while net is not None and length <= 100000:
            if net.getId() == end.getId() or any(
                    t.getId() == end.getId() for t in [net] + driven_nets(net)):
                reached = True
                break
            steps = [iterm for iterm in follow(net) if iterm.getMTerm().getName() == "SI"]
            if len(steps) != 1:
                break
            flop = steps[0].getInst()
            if flop.getId() in seen:
                break
            seen.add(flop.getId())
            length += 1
            net = flop.findITerm("QN").getNet()
        result.check(reached and length > 0, "chain %d: %d flops from scan_in to scan_out" % (chain, length))
        total += length
        lengths.append(length)
    if lengths:
        print("check_floorplan:      chain lengths %d to %d" % (min(lengths), max(lengths)))
    return total


def driven_nets(net):
    """Nets that a net drives through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", iterm.getInst().getMaster().getName()):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.append(output.getNet())
                    found.extend(driven_nets(output.getNet()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=PLACED, help="placed database, global placement by default")
    parser.add_argument("--settings", default=SETTINGS, help="folder of the flow's stage settings")
    parser.add_argument("--plan", default=PLAN, help="floorplan plan written by flow/floorplan.py")
    parser.add_argument("--edit", help="Python applied to the database before the checks, for a test")
    parser.add_argument("--legal", action="store_true",
                        help="the cells are legalized (3_place.odb or later), so count those in the macro halos")
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        # Run again inside OpenROAD, which has the database module. Its exit status does not
        # follow the script's, so the verdict is read from the last line.
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)]
        command += sys.argv[1:]
        verdicts = []
        with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as child:
            for line in child.stdout:
                print(line, end="", flush=True)
                verdicts += re.findall(r"^check_floorplan: (\d+) failed$", line)
        if child.returncode != 0 or not verdicts or verdicts[-1] != "0":
            print("check_floorplan: FAILED")
            return 1
        print("check_floorplan: PASSED")
        return 0

    if not os.path.exists(args.odb):
        print("check_floorplan: FAIL no database %s" % args.odb)
        return 1
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
