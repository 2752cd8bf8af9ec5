#!/usr/bin/env python3
"""Layout check of Bianca-VLSU after the clock tree"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ASPECT, EDGES, ROOT, SETTINGS, edge_of, settings  # noqa: E402

FINAL = os.path.join(ROOT, "build/flow/results/asap7/bianca_vlsu/base/6_final.odb")
WORK = os.path.join(ROOT, "build/verif/layout")
SDC = os.path.join(ROOT, "constraints/func.sdc")
PARASITICS = os.path.join(ROOT, "flow/parasitics.tcl")
ARRIVAL_TCL = os.path.join(ROOT, "scripts/layout/clock_arrival.tcl")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

MAX_SLVT = 0.25
BAND_SHARE = 1 / 3

# The platform's WC and BC NLDM sets, in each Vt that the flow may use
CORNERS = {"slow": "SS", "fast": "FF"}
LIBRARY_GROUPS = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
                  ("SEQ", "220123", ".lib"), ("SIMPLE", "211120", ".lib.gz")]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
MACROS = ["fakeregfile_128x64", "fakeregfile_32x46", "fakeregfile_64x64"]

# SPEF names: the corner roles, sign-off's corner names (SS, FF) or the platform's (WC, BC)
SPEF_NAMES = {"slow": ["slow", "SS", "WC"], "fast": ["fast", "FF", "BC"]}

PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = ("FILLER", "DECAP", "TAPCELL")
THRESHOLD_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


PRINTING = threading.Lock()


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, condition, message):
        self.count("%s %s" % ("PASS" if condition else "FAIL", message))

    def count(self, line):
        """Print a line, and count it if it is a verdict."""
        with PRINTING:
            print(line, flush=True)
            if line.startswith("PASS "):
                self.passed += 1
            elif line.startswith("FAIL "):
                self.failed += 1


def note(message):
    with PRINTING:
        print("check_layout: %s" % message, flush=True)


def plan_for(odb_path):
    """The floorplan plan of the variant that the database belongs to."""
    match = re.search(r"/results/asap7/bianca_vlsu/([^/]+)/[^/]+\.odb$", os.path.abspath(odb_path))
    if not match:
        return None
    return os.path.join(ROOT, "build/flow/plan", match.group(1), "plan.json")


# Geometry, run inside OpenROAD's Python

def geometry(args):
    import odb

    result = Tally()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def um(value):
        return value / scale

    # Outline
    die = block.getDieArea()
    core = block.getCoreArea()
    core_width = um(core.xMax() - core.xMin())
    core_height = um(core.yMax() - core.yMin())
    aspect = core_height / core_width
    result.item(abs(aspect - args.aspect) <= 0.01 * args.aspect,
                "outline: die %.3f x %.3f um, core %.3f x %.3f um, core height / width %.4f, wanted %.2f within 1%%" % (
                    um(die.dx()), um(die.dy()), core_width, core_height, aspect, args.aspect))

    plan = None
    try:
        with open(args.plan) as handle:
            plan = json.load(handle)
    except (OSError, ValueError, TypeError) as error:
        result.item(False, "plan: cannot read %s (%s)" % (args.plan, error))
    if plan is not None:
        wanted_die = [round(v * scale) for v in plan["die"]]
        wanted_core = [round(v * scale) for v in plan["core"]]
        found_die = [die.xMin(), die.yMin(), die.xMax(), die.yMax()]
        found_core = [core.xMin(), core.yMin(), core.xMax(), core.yMax()]
        result.item(found_die == wanted_die and found_core == wanted_core,
                    "outline: die and core where the plan puts them (die %s, core %s um)" % (
                        " ".join("%g" % v for v in plan["die"]), " ".join("%g" % v for v in plan["core"])))

    # Cells by kind
    macro_area = 0
    cell_area = 0
    cells = 0
    physical = 0
    slvt = 0
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
            continue
        if master.getType() in PHYSICAL or name.startswith(PHYSICAL_NAMES):
            physical += 1
            continue
        cells += 1
        cell_area += area
        match = THRESHOLD_SUFFIX.search(name)
        if not match:
            unknown.append(name)
        elif match.group(1) == "SL":
            slvt += 1

    # Utilization: standard cells over the core less the macros
    free = um(core.xMax() - core.xMin()) * um(core.yMax() - core.yMin()) - macro_area / scale ** 2
    utilization = (cell_area / scale ** 2) / free if free > 0 else float("inf")
    result.item(cells > 0 and utilization <= args.max_utilization,
                "utilization %.1f%%: %.0f um2 of standard cells over %.0f um2 of core less %.0f um2 of macros, "
                "at most %.0f%% (fillers, taps and decaps left out); %.1f%% with the macros over the core" % (
                    100 * utilization, cell_area / scale ** 2, free, macro_area / scale ** 2,
                    100 * args.max_utilization,
                    100 * (cell_area + macro_area) / scale ** 2 / (free + macro_area / scale ** 2)))

    # SLVT share by count
    for name in sorted(set(unknown))[:5]:
        note("no Vt suffix on %s" % name)
    share = slvt / cells if cells else float("inf")
    result.item(cells > 0 and not unknown and share <= args.max_slvt,
                "SLVT %d of %d standard cells (%.1f%%), at most %.0f%%; %d fillers, taps and decaps left out%s" % (
                    slvt, cells, 100 * share, 100 * args.max_slvt, physical,
                    ", %d cells of unknown Vt" % len(unknown) if unknown else ""))

    # Pin sides
    die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    misplaced = []
    south = []
    ports = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports += 1
        name = bterm.getName()
        rule = [entry for entry in EDGES if name.startswith(entry[0])]
        pins = bterm.getBPins()
        if not pins or not rule:
            misplaced.append("%s %s" % (name, "is not placed" if not pins else "has no planned side"))
            continue
        for pin in pins:
            for box in pin.getBoxes():
                edge = edge_of((box.xMin(), box.yMin(), box.xMax(), box.yMax()), die_box)
                layer = box.getTechLayer().getName()
                if edge == "south":
                    south.append(name)
                if edge != rule[0][1] or layer not in rule[0][2]:
                    misplaced.append("%s on %s %s, planned %s %s" % (
                        name, edge, layer, rule[0][1], "/".join(sorted(rule[0][2]))))
    for line in misplaced[:10]:
        note("  %s" % line)
    result.item(ports > 0 and not misplaced, "pin sides: %d of %d ports off their planned edge or layer" % (
        len(set(line.split()[0] for line in misplaced)), ports))
    result.item(ports > 0 and not south, "south edge: %d ports%s" % (
        len(set(south)), " (%s)" % " ".join(sorted(set(south))[:5]) if south else ""))

    # M7 bands for the top level
    if plan is None or not plan.get("bands"):
        result.item(False, "M7 bands: none in the plan")
    else:
        bands(block, plan, result)

    note("geometry done")
    return result


def bands(block, plan, result):
    import odb

    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_width = (core.xMax() - core.xMin()) / scale
    m7 = block.getTech().findLayer("M7")
    spans = [(round(x0 * scale), round(x1 * scale)) for x0, x1 in plan["bands"]]

    def inside(x_min, x_max):
        return any(x_min < x1 and x_max > x0 for x0, x1 in spans)

    # Share of the core width, within half an M7 track
    grid = block.findTrackGrid(m7)
    tracks = grid.getGridX() if grid else []
    pitch = (tracks[1] - tracks[0]) / scale if len(tracks) > 1 else 0.0
    covered = sum(x1 - x0 for x0, x1 in spans) / scale
    in_core = [x for x in tracks if core.xMin() <= x <= core.xMax()]
    in_bands = [x for x in in_core if any(x0 <= x <= x1 for x0, x1 in spans)]
    result.item(pitch > 0 and covered + pitch / 2 >= BAND_SHARE * core_width,
                "M7 bands: %d bands of %.3f um cover %.1f%% of the core width (%d of %d M7 tracks), "
                "at least one third" % (len(spans), covered / max(len(spans), 1), 100 * covered / core_width,
                                        len(in_bands), len(in_core)))

    # Each band blocked on M7 over the whole core height
    blocked = [(o.getBBox().xMin(), o.getBBox().xMax(), o.getBBox().yMin(), o.getBBox().yMax())
               for o in block.getObstructions() if o.getBBox().getTechLayer() == m7]
    open_bands = [span for span in spans if not any(
        x0 <= span[0] and x1 >= span[1] and y0 <= core.yMin() and y1 >= core.yMax() for x0, x1, y0, y1 in blocked)]
    result.item(not open_bands, "M7 bands: %d of %d without their routing blockage%s" % (
        len(open_bands), len(spans), "".join(" at x %.3f" % (x0 / scale) for x0, _ in open_bands[:5])))

    # Signal wires, vias and pins on M7
    signal = 0
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer() == m7 and inside(box.xMin(), box.xMax()):
                        signal += 1
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    signal += via_pads(shape.getTechVia() or shape.getVia(), shape.getViaXY(), m7, inside)
                elif shape.getTechLayer() == m7 and inside(shape.xMin(), shape.xMax()):
                    signal += 1
    result.item(signal == 0, "M7 bands: %d signal shapes inside (%d routed nets)" % (signal, routed))

    # Supply shapes and via pads on M7
    supply = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    supply += via_pads(shape.getTechVia() or shape.getBlockVia(), shape.getViaXY(), m7, inside)
                elif shape.getTechLayer() == m7 and inside(shape.xMin(), shape.xMax()):
                    supply += 1
    result.item(supply == 0, "M7 bands: %d supply shapes or via pads inside" % supply)


def via_pads(via, origin, layer, inside):
    """Pads of a placed via on a layer that fall inside a band."""
    x = origin[0]
    return sum(1 for box in via.getBoxes()
               if box.getTechLayer() == layer and inside(x + box.xMin(), x + box.xMax()))


def run_geometry(args, tally):
    """Run the geometry checks in OpenROAD and count their verdicts."""
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "-python",
               os.path.abspath(__file__), "--geometry", "--odb", args.odb, "--plan", str(args.plan),
               "--aspect", str(args.aspect), "--max-utilization", str(args.max_utilization),
               "--max-slvt", str(args.max_slvt)]
    done = False
    log = os.path.join(args.work, "geometry.log")
    with open(log, "w") as record, subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                                    text=True) as child:
        watchdog = threading.Timer(args.timeout, child.kill)
        watchdog.start()
        for line in child.stdout:
            record.write(line)
            line = line.rstrip("\n")
            if line.startswith(("PASS ", "FAIL ", "check_layout: ")):
                tally.count(line)
            if line == "check_layout: geometry done":
                done = True
        child.wait()
        watchdog.cancel()
    if child.returncode != 0 or not done:
        tally.item(False, "geometry: OpenROAD stopped with status %d before the end, or ran past %d s (%s)" % (
            child.returncode, args.timeout, log))


# Clock arrival at the port registers, one OpenROAD session a corner

def liberty(corner):
    flavour = CORNERS[corner]
    folder = os.path.join(PLATFORM, "lib/NLDM")
    files = ["%s/asap7sc7p5t_%s_%s_%s_nldm_%s%s" % (folder, group, threshold, flavour, date, suffix)
             for threshold in THRESHOLDS for group, date, suffix in LIBRARY_GROUPS]
    files += ["%s/%s.lib" % (folder, macro) for macro in MACROS]
    return files


def spef_for(corner, folder):
    found = [os.path.join(folder, name + suffix) for name in SPEF_NAMES[corner] for suffix in (".spef", ".spef.gz")
             if os.path.exists(os.path.join(folder, name + suffix))]
    return found


def run_corner(args, corner, tally):
    report = os.path.join(args.work, "clock_%s.rpt" % corner)
    if args.reuse:
        return report
    if os.path.exists(report):
        os.remove(report)
    missing = [path for path in liberty(corner) if not os.path.exists(path)]
    if missing:
        tally.item(False, "clock %s: no Liberty %s" % (corner, " ".join(missing[:3])))
        return None
    spef = ""
    if args.spef_dir:
        found = spef_for(corner, args.spef_dir)
        if len(found) != 1:
            tally.item(False, "clock %s: %d SPEF files for the corner in %s, expected one named %s" % (
                corner, len(found), args.spef_dir, " or ".join(SPEF_NAMES[corner])))
            return None
        spef = found[0]
    env = dict(os.environ, LAYOUT_ODB=os.path.abspath(args.odb), LAYOUT_CORNER=corner,
               LAYOUT_LIBERTY=" ".join(liberty(corner)), LAYOUT_PARASITICS=PARASITICS, LAYOUT_SPEF=spef,
               LAYOUT_SDC=SDC, LAYOUT_REPORT=report, PLATFORM_DIR=PLATFORM)
    log = os.path.join(args.work, "clock_%s.log" % corner)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), ARRIVAL_TCL]
    note("%s corner: timing in OpenROAD, log %s" % (corner, log))
    with open(log, "w") as record:
        try:
            status = subprocess.run(command, stdout=record, stderr=subprocess.STDOUT, env=env,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            tally.item(False, "clock %s: OpenROAD ran past %d s (%s)" % (corner, args.timeout, log))
            return None
    if status != 0:
        tally.item(False, "clock %s: OpenROAD stopped with status %d (%s)" % (corner, status, log))
        return None
    return report


def read_report(path):
    """Sections of a clock arrival report, and the lines that could not be read."""
    found = {"corner": None, "parasitics": None, "clocks": {}, "root": None, "registers": None, "end": None}
    unread = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if found["registers"] is not None and found["end"] is None and words and words[0] != "end":
            match = re.fullmatch(r"([\w,]+) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?) (in|out|both) (\S+)", line)
            if match:
                early, late = float(match.group(2)), float(match.group(3))
                found["registers"].append((match.group(1), (early + late) / 2, match.group(4), match.group(5)))
            else:
                unread.append((number, line))
            continue
        if re.fullmatch(r"corner (slow|fast)", line):
            found["corner"] = words[1]
        elif re.fullmatch(r"parasitics (placement|spef \S+)", line):
            found["parasitics"] = " ".join(words[1:])
        elif re.fullmatch(r"clock \w+ -?\d+(\.\d+)?", line):
            found["clocks"][words[1]] = float(words[2])
        elif re.fullmatch(r"root \d+", line):
            found["root"] = int(words[1])
        elif line == "registers" and found["registers"] is None:
            found["registers"] = []
        elif re.fullmatch(r"end \d+", line) and found["registers"] is not None:
            found["end"] = int(words[1])
        else:
            unread.append((number, line))
    return found, unread


def judge_corner(args, corner, report, tally):
    if report is None:
        return
    if not os.path.exists(report):
        tally.item(False, "clock %s: no report %s" % (corner, report))
        return
    found, unread = read_report(report)
    for number, line in unread[:5]:
        note("%s line %d not understood: %s" % (report, number, line[:100]))
    missing = [name for name in ("corner", "parasitics", "root", "registers", "end") if found[name] is None]
    if not found["clocks"]:
        missing.append("clock")
    if missing or unread or found["corner"] != corner:
        tally.item(False, "clock %s: report %s has %d unread lines%s%s" % (
            corner, report, len(unread), ", no section " + " ".join(missing) if missing else "",
            ", corner %s" % found["corner"] if found["corner"] not in (None, corner) else ""))
        return
    registers = found["registers"]
    if found["end"] != len(registers) or not registers:
        tally.item(False, "clock %s: report %s lists %d port registers, its end line says %d" % (
            corner, report, len(registers), found["end"]))
        return
    note("%s corner: %d port registers, parasitics %s" % (corner, len(registers), found["parasitics"]))

    # Sign-off's clocks check judges the tree and the port registers' spread around their mean
    # arrival, so these are figures for the run record, not items
    note("clock tree %s: %d flops on the clock port's own net" % (corner, found["root"]))

    by_clock = {}
    odd = []
    for clocks, arrival, _, pin in registers:
        if clocks not in found["clocks"]:
            odd.append("%s on %s" % (pin, clocks))
            continue
        by_clock.setdefault(clocks, []).append(arrival - found["clocks"][clocks])
    if odd:
        tally.item(False, "clock %s: %d port registers on no single known clock (%s)" % (
            corner, len(odd), ", ".join(odd[:3])))
    for clock in sorted(by_clock):
        arrivals = by_clock[clock]
        low, high = min(arrivals), max(arrivals)
        mean = sum(arrivals) / len(arrivals)
        note("skew %s %s: %d port registers, arrival min %.1f mean %.1f max %.1f ps, skew %.1f ps; "
             "insertion delay %.1f ps" % (corner, clock, len(arrivals), low, mean, high, high - low, mean))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=FINAL, help="database after the clock tree or after routing")
    parser.add_argument("--spef-dir", help="folder with one SPEF per corner (slow, SS or WC; fast, FF or BC)")
    parser.add_argument("--plan", help="floorplan plan.json (default: the database's variant)")
    parser.add_argument("--work", default=WORK, help="folder for the logs and clock reports")
    parser.add_argument("--reuse", action="store_true", help="judge the clock reports already in --work")
    parser.add_argument("--threads", type=int, default=2, help="OpenROAD threads for each of the two corners")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed to each OpenROAD session")
    parser.add_argument("--aspect", type=float, default=ASPECT, help=argparse.SUPPRESS)
    parser.add_argument("--max-utilization", type=float, help=argparse.SUPPRESS)
    parser.add_argument("--max-slvt", type=float, default=MAX_SLVT, help=argparse.SUPPRESS)
    parser.add_argument("--geometry", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.plan is None:
        args.plan = plan_for(args.odb)

    if args.geometry:
        geometry(args)
        return 0

    tally = Tally()
    note("database %s" % args.odb)

    # The cells can average no denser than the placer's target density
    if args.max_utilization is None:
        density = settings(SETTINGS).get("PLACE_DENSITY", "")
        if not re.fullmatch(r"0?\.\d+", density):
            tally.item(False, "utilization: no PLACE_DENSITY in %s" % SETTINGS)
            density = "0"
        args.max_utilization = float(density)
    if not os.path.isfile(args.odb):
        tally.item(False, "database: no file %s" % args.odb)
    elif args.plan is None:
        tally.item(False, "plan: no variant in the database's path, give --plan")
    elif args.spef_dir and not os.path.isdir(args.spef_dir):
        tally.item(False, "parasitics: no folder %s" % args.spef_dir)
    elif shutil.which("openroad") is None:
        tally.item(False, "openroad: not found")
    else:
        os.makedirs(args.work, exist_ok=True)
        note("plan %s, reports in %s" % (args.plan, args.work))
        run_geometry(args, tally)

        reports = {}

        def time_corner(corner):
            reports[corner] = run_corner(args, corner, tally)

        workers = [threading.Thread(target=time_corner, args=(corner,)) for corner in CORNERS]
        for worker in workers:
            worker.start()
        for worker in workers:
            worker.join()
        for corner in CORNERS:
            judge_corner(args, corner, reports.get(corner), tally)

    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
