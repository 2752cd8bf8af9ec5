#!/usr/bin/env python3
"""ECO budget of B0 against A0"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/bianca_vlsu")
WORK = os.path.join(ROOT, "build/eco_budget")
SDC = os.path.join(ROOT, "constraints/func.sdc")
CONFIG = os.path.join(ROOT, "flow/config.mk")

ADDED_LIMIT = 3.0
MOVED_LIMIT = 1.0
HOLD_LIMIT = 10.0
SLVT_LIMIT = 25.0
# Both steppings keep the same clock cells, places, pins and wires (item 5), so only the new
# signal wires beside the frozen tree can move its timing. Their coupling moved the figures by up
# to 1.7 ps in three B0 stages, while a lost spacing rule on the root nets moved them by 7.8 and
# 11.4 ps. The tolerance is half of B0's 10 ps hold uncertainty, the smallest clock margin that
# either stepping keeps.
ARRIVAL_TOLERANCE = 5.0
CLOCK_PORTS = ["clk"]
TIMING_THREADS = 2
SHOWN = 5

BUFFER = re.compile(r"^(BUFx|HB\d)")
DELAY_CELL = re.compile(r"^HB\d")
HOLD_NAME = re.compile(r"^hold\d+$")
REPEATER = re.compile(r"^(BUFx|HB\d|INVx|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SLVT = re.compile(r"_SL$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def say(text=""):
    print("eco_budget: %s" % text if text else "eco_budget:", flush=True)


class Budget:
    def __init__(self):
        self.failed = []
        self.count = 0

    def item(self, number, title, passed, figure):
        self.count += 1
        say("%s %d %s: %s" % ("PASS" if passed else "FAIL", number, title, figure))
        if not passed:
            self.failed.append(number)

    def run(self, number, title, body):
        """Run one item; an item that cannot be computed fails."""
        try:
            body(lambda passed, figure: self.item(number, title, passed, figure))
        except Exception as error:
            self.item(number, title, False, "could not be computed (%s: %s)" % (type(error).__name__, error))


def percent(part, whole):
    return 100.0 * part / whole if whole else float("inf")


def cells(count):
    return "%d cell%s" % (count, "" if count == 1 else "s")


def micron(value, scale):
    return "%.3f" % (value / scale)


# Instance classes

def master_name(inst):
    return inst.getMaster().getName()


def is_standard(inst):
    """Standard cells that carry logic: no macros, fill, decap or tap cells."""
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        return False
    return master.getType().startswith("CORE") and not PHYSICAL_ONLY.match(master.getName())


def is_fill(inst):
    """Fill and decap cells, which the finish step places anew under new names."""
    master = inst.getMaster()
    return master.getType() == "CORE_SPACER" or re.match(r"^(FILLER|DECAP)", master.getName()) is not None


def area(inst, scale):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / scale ** 2


def is_register(inst):
    return REGISTER.match(master_name(inst)) is not None


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


class Layout:
    def __init__(self, label, path):
        import odb

        self.label = label
        self.path = path
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise RuntimeError("%s has no block" % path)
        self.block = chip.getBlock()
        self.scale = self.block.getDbUnitsPerMicron()
        self.insts = {inst.getName(): inst for inst in self.block.getInsts()}
        self.standard = [inst for inst in self.insts.values() if is_standard(inst)]
        self.standard_area = sum(area(inst, self.scale) for inst in self.standard)
        self.clock_nets = self.find_clock_nets()

    def find_clock_nets(self):
        """Nets of clock type, joined with the fan-out of each clock port through repeaters and clock gates."""
        nets = {net.getName(): net for net in self.block.getNets() if net.getSigType() == "CLOCK"}
        self.traced = set()
        stack = []
        for port in CLOCK_PORTS:
            bterm = self.block.findBTerm(port)
            if bterm is None or bterm.getNet() is None:
                raise RuntimeError("%s has no clock port %s" % (self.label, port))
            stack.append(bterm.getNet())
        while stack:
            net = stack.pop()
            if net.getName() in self.traced:
                continue
            self.traced.add(net.getName())
            nets[net.getName()] = net
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = master_name(inst)
                if REPEATER.match(master) or (CLOCK_GATE.match(master) and iterm.getMTerm().getName() == "CLK"):
                    stack.extend(output_nets(inst))
        return nets

    def tree_cells(self):
        """Repeaters and clock gates with a pin on a clock net: master, place and orientation."""
        cells = {}
        for net in self.clock_nets.values():
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if REPEATER.match(master_name(inst)) or CLOCK_GATE.match(master_name(inst)):
                    cells[inst.getName()] = (master_name(inst), tuple(inst.getLocation()), inst.getOrient())
        return cells

    def close(self):
        import odb

        odb.dbDatabase.destroy(self.db)


# Wires

def wire_shapes(net):
    """The routed shapes of a net: (layer, x0, y0, x1, y1) and (via, name, x0, y0, x1, y1)."""
    import odb

    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via " + via.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(shapes)


def net_pins(net):
    pins = ["%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
    pins += ["port %s" % bterm.getName() for bterm in net.getBTerms()]
    return sorted(pins)


def shape_text(shape, scale):
    return "%s (%s, %s)-(%s, %s)" % (shape[0], *(micron(value, scale) for value in shape[1:]))


# Port registers

def port_registers(layout):
    """Registers whose D is fed by an input port, or whose output drives an output port, through repeaters only."""
    found = {}
    for bterm in layout.block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getSigType() in ("POWER", "GROUND") or net.getName() in layout.clock_nets:
            continue
        if bterm.getIoType() == "INPUT":
            stack, seen = [net], set()
            while stack:
                current = stack.pop()
                if current.getName() in seen:
                    continue
                seen.add(current.getName())
                for iterm in current.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    if REPEATER.match(master_name(inst)):
                        stack.extend(output_nets(inst))
                    elif is_register(inst) and iterm.getMTerm().getName() == "D":
                        found.setdefault(inst.getName(), []).append("in " + bterm.getName())
        elif bterm.getIoType() == "OUTPUT":
            current, steps = net, 0
            while current is not None and steps < 100:
                drivers = [iterm for iterm in current.getITerms() if iterm.isOutputSignal()]
                if len(drivers) != 1:
                    break
                inst = drivers[0].getInst()
                if is_register(inst):
                    found.setdefault(inst.getName(), []).append("out " + bterm.getName())
                    break
                if not REPEATER.match(master_name(inst)):
                    break
                inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
                current = inputs[0].getNet() if len(inputs) == 1 else None
                steps += 1
    return found


# Timing session, one per database

def timing_session(args):
    import odb
    import openroad

    start = time.time()
    label = args.label

    def progress(text):
        print("eco_budget: %s timing: %s (%.0f s)" % (label, text, time.time() - start), flush=True)

    # Slow corner Liberty, database and parasitics
    tech = openroad.Tech()
    design = openroad.Design(tech)
    if args.platform_tcl:
        design.evalTclString("source {%s}" % args.platform_tcl)
    for lib in args.liberty:
        tech.readLiberty(lib)
    progress("%d Liberty files read" % len(args.liberty))
    design.readDb(args.odb)
    design.evalTclString("read_spef {%s}" % args.spef)
    progress("database and SPEF read")

    # List the drivers that the SPEF leaves without parasitics
    design.evalTclString("sta::redirect_string_begin")
    design.evalTclString("report_parasitic_annotation -report_unannotated")
    annotation = design.evalTclString("sta::redirect_string_end")
    with open(args.output.replace(".json", "_annotation.txt"), "w") as handle:
        handle.write(annotation)
    missing = {}
    section = None
    for line in annotation.splitlines():
        found = re.match(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", line.strip())
        if found:
            section = found.group(2)
            missing[section] = (int(found.group(1)), [])
        elif re.match(r"^ \S", line) and section:
            missing[section][1].append(line.strip())
        elif re.match(r"^  \S", line) and section == "partially unannotated":
            continue
        elif line.strip():
            raise RuntimeError("unexpected line in the parasitic annotation report: %s" % line)
    if sorted(missing) != ["partially unannotated", "unannotated"] or any(
            count != len(names) for count, names in missing.values()):
        raise RuntimeError("parasitic annotation report not understood: %s" % annotation[:200])
    progress("%d drivers without parasitics, %d partly without" % (
        missing["unannotated"][0], missing["partially unannotated"][0]))
    bare_nets = []
    for name in missing["unannotated"][1] + missing["partially unannotated"][1]:
        if "/" in name:
            inst = design.getBlock().findInst(name.rsplit("/", 1)[0])
            pin = inst.findITerm(name.rsplit("/", 1)[1]) if inst else None
        else:
            pin = design.getBlock().findBTerm(name)
        if pin is None:
            raise RuntimeError("driver %s of the parasitic annotation report not in the database" % name)
        if pin.getNet() is not None:
            bare_nets.append(pin.getNet().getName())

    # Constraints of the stepping, on the built tree
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString("set ::env(SIGNOFF_ROLE) slow")
    design.evalTclString("read_sdc {%s}" % args.sdc)
    design.evalTclString("set_propagated_clock [all_clocks]")
    stepping = design.evalTclString("set ::env(STEPPING)")
    progress("%s read with STEPPING %s" % (os.path.basename(args.sdc), stepping))

    # Late arrival of the rising clock at each register's clock pin
    listing = design.evalTclString(
        "set lines {}\n"
        "foreach clock [all_clocks] {\n"
        "  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {\n"
        "    lappend lines \"[get_name $clock] [$clock is_generated] [[sta::sta_to_db_pin $pin] getId]\"\n"
        "  }\n"
        "}\n"
        "join $lines \\n")
    with open(args.registers) as handle:
        wanted = set(json.load(handle))
    block = design.getBlock()
    timing = openroad.Timing(design)
    # A register behind a clock gate that defines a generated clock sees its master clock too
    clocks = collections.defaultdict(list)
    for line in listing.splitlines():
        clock, generated, number = line.split()
        iterm = odb.dbITerm_getITerm(block, int(number))
        clocks[iterm.getInst().getName()].append((generated != "1", clock))
    arrivals = {}
    for name in sorted(wanted):
        inst = block.findInst(name)
        if inst is None or inst.findITerm("CLK") is None or name not in clocks:
            continue
        seconds = timing.getPinArrival(inst.findITerm("CLK"), timing.Rise, timing.Max)
        arrivals[name] = [min(clocks[name])[1], seconds * 1e12]
    with open(args.output, "w") as handle:
        json.dump({"stepping": stepping, "arrivals": arrivals, "bare_nets": bare_nets}, handle)
    progress("%d of %d port registers timed" % (len(arrivals), len(wanted)))
    return 0


def start_timing(args, label, odb_path, spef, stepping, liberty, platform_tcl, registers):
    output = os.path.join(args.work, "%s_timing.json" % label)
    log = os.path.join(args.work, "%s_timing.log" % label)
    if os.path.exists(output):
        os.remove(output)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(TIMING_THREADS), "-exit", "-python",
               os.path.abspath(__file__), "--session", "timing", "--label", label, "--odb", odb_path,
               "--spef", spef, "--sdc", args.sdc, "--registers", registers, "--output", output,
               "--platform-tcl", platform_tcl or "", "--liberty", *liberty]
    environment = dict(os.environ, STEPPING=stepping)
    handle = open(log, "w")
    child = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    return {"label": label, "child": child, "handle": handle, "log": log, "output": output}


def finish_timing(session):
    status = session["child"].wait()
    session["handle"].close()
    with open(session["log"]) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("eco_budget:"):
            print(line, flush=True)
    errors = [line for line in lines if re.match(r"^\[ERROR|^Traceback|Error:", line)]
    warnings = collections.Counter(re.match(r"^\[WARNING (\S+)\]", line).group(1)
                                   for line in lines if re.match(r"^\[WARNING \S+\]", line))
    if status != 0 or errors or not os.path.exists(session["output"]):
        raise RuntimeError("%s timing session ended with status %d%s, see %s" % (
            session["label"], status, ", " + errors[0] if errors else "", session["log"]))

    # A clean session prints no warning; one that does may have read a SPEF of another layout
    if warnings:
        raise RuntimeError("%s timing session warned: %s, see %s" % (session["label"], ", ".join(
            "%s x%d" % item for item in sorted(warnings.items())), session["log"]))
    with open(session["output"]) as handle:
        return json.load(handle)


def flow_settings(args):
    """The slow corner's Liberty files and the platform's Liberty settings, as the flow sets them."""
    if args.liberty:
        return args.liberty, args.platform_tcl
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-f", os.path.join(home, "Makefile"), "DESIGN_CONFIG=" + CONFIG,
               "WORK_HOME=" + os.path.join(args.work, "orfs"), "print-SLOW_LIB_FILES", "print-PLATFORM_TCL"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(": ")
        values[key] = value.split()
    if result.returncode != 0 or not values.get("SLOW_LIB_FILES"):
        raise RuntimeError("no SLOW_LIB_FILES from the flow's settings: %s" % (result.stderr.strip() or result.stdout.strip()))
    missing = [path for path in values["SLOW_LIB_FILES"] if not os.path.isfile(path)]
    if missing:
        raise RuntimeError("Liberty files missing: %s" % " ".join(missing))
    return values["SLOW_LIB_FILES"], (values.get("PLATFORM_TCL") or [None])[0]


def available_gigabytes():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1024 ** 2
    return 0.0


# Budget items

def added_buffers(a0, b0, report):
    say("buffers and delay cells: instances of B0 that A0 lacks, on masters %s; the base is A0's standard cells"
        % BUFFER.pattern)
    say("  (logic, tie and sequential cells, without macros, fill, decap and tap cells, which carry no logic)")
    added = [inst for name, inst in b0.insts.items() if name not in a0.insts and is_standard(inst)]
    buffers = [inst for inst in added if BUFFER.match(master_name(inst))]
    others = [inst for inst in added if not BUFFER.match(master_name(inst))]
    added_area = sum(area(inst, b0.scale) for inst in buffers)
    masters = collections.Counter(master_name(inst) for inst in buffers)
    say("  %d added%s" % (len(buffers), "".join(", %s %d" % item for item in masters.most_common())))
    if others:
        say("  %d other standard cells added, not counted here: %s" % (len(others), ", ".join(
            "%s %d" % item for item in collections.Counter(master_name(inst) for inst in others).most_common(8))))
    share = percent(added_area, a0.standard_area)
    report(share <= ADDED_LIMIT, "%.1f um2 in %s, %.2f%% of A0's %.1f um2 (limit %.0f%%)" % (
        added_area, cells(len(buffers)), share, a0.standard_area, ADDED_LIMIT))


def moved_instances(a0, b0, report):
    say("moved: an A0 instance found in B0 under its name at another location or orientation; a cell")
    say("  resized in place has not moved. Fill and decap cells are left out, since the finish step places them anew.")
    placed = [inst for inst in a0.insts.values() if inst.isPlaced() and not is_fill(inst)]
    moved, removed, resized = [], [], 0
    for inst in placed:
        other = b0.insts.get(inst.getName())
        if other is None:
            removed.append(inst)
            continue
        if master_name(other) != master_name(inst):
            resized += 1
        if tuple(other.getLocation()) != tuple(inst.getLocation()) or other.getOrient() != inst.getOrient():
            moved.append((inst, other))
    for inst, other in moved[:SHOWN]:
        say("  moved %s (%s) from (%s, %s) %s to (%s, %s) %s" % (
            inst.getName(), master_name(other), *(micron(v, a0.scale) for v in inst.getLocation()), inst.getOrient(),
            *(micron(v, b0.scale) for v in other.getLocation()), other.getOrient()))
    say("  %d removed%s" % (len(removed), "".join(", %s (%s)" % (inst.getName(), master_name(inst))
                                                  for inst in removed[:SHOWN])))
    say("  %d resized in place or with a move" % resized)
    share = percent(len(moved), len(placed))
    report(share <= MOVED_LIMIT, "%d moved, %.2f%% of A0's %d placed instances (limit %.0f%%); %d removed" % (
        len(moved), share, len(placed), MOVED_LIMIT, len(removed)))


def hold_buffers(a0, b0, report):
    say("hold buffers: instances named hold<N> (the names that repair_timing -hold gives) on a buffer or delay")
    say("  master, and every delay cell (%s) under any name. repair_design can place HB1xp67 under wire<N> and" %
        DELAY_CELL.pattern)
    say("  load_slew<N> names too. Those are counted, as they add delay as hold buffers do.")
    named = [inst for inst in b0.standard if HOLD_NAME.match(inst.getName()) and BUFFER.match(master_name(inst))]
    delay = [inst for inst in b0.standard if DELAY_CELL.match(master_name(inst)) and not HOLD_NAME.match(inst.getName())]
    strays = [inst for inst in b0.standard if HOLD_NAME.match(inst.getName()) and not BUFFER.match(master_name(inst))]
    hold = named + delay
    flow = [inst for inst in hold if inst.getName() in a0.insts]
    eco = [inst for inst in hold if inst.getName() not in a0.insts]
    for title, group in (("named hold<N>", named), ("delay cells under other names", delay),
                         ("already in A0", flow), ("added by the ECO", eco)):
        say("  %-30s %5d cells %9.1f um2" % (title, len(group), sum(area(inst, b0.scale) for inst in group)))
    if strays:
        say("  %d cells named hold<N> on other masters are not counted: %s" % (
            len(strays), ", ".join(inst.getName() for inst in strays[:SHOWN])))
    hold_area = sum(area(inst, b0.scale) for inst in hold)
    share = percent(hold_area, b0.standard_area)
    report(share < HOLD_LIMIT, "%.1f um2 in %s, %.2f%% of B0's %.1f um2 (limit under %.0f%%)" % (
        hold_area, cells(len(hold)), share, b0.standard_area, HOLD_LIMIT))


def slvt_share(a0, b0, report):
    say("SLVT: standard cells whose master ends in _SL, counted by instance")
    counts = {}
    for layout in (a0, b0):
        slvt = [inst for inst in layout.standard if SLVT.search(master_name(inst))]
        counts[layout.label] = (len(slvt), len(layout.standard))
        say("  %s %d of %d standard cells, %.2f%%, %.1f um2" % (
            layout.label, len(slvt), len(layout.standard), percent(len(slvt), len(layout.standard)),
            sum(area(inst, layout.scale) for inst in slvt)))
    slvt, total = counts[b0.label]
    share = percent(slvt, total)
    report(share <= SLVT_LIMIT, "%d of %d, %.2f%% (limit %.0f%%)" % (slvt, total, share, SLVT_LIMIT))


def clock_wires(a0, b0, report):
    say("clock nets: nets of type CLOCK joined with the fan-out of %s through buffers, inverters and clock gates" %
        " ".join(CLOCK_PORTS))
    say("  (the trace stops at register and macro clock pins). Each must keep its pins and its wires exactly:")
    say("  every layer rectangle and via, in database units. Its repeaters and clock gates must keep master,")
    say("  location and orientation.")
    for layout in (a0, b0):
        typed = sum(1 for net in layout.clock_nets.values() if net.getSigType() == "CLOCK")
        say("  %s %d clock nets, %d of type CLOCK, %d traced from the clock ports" % (
            layout.label, len(layout.clock_nets), typed, len(layout.traced)))
    differences = collections.defaultdict(list)
    for name in sorted(a0.clock_nets):
        net = a0.clock_nets[name]
        other = b0.block.findNet(name)
        if other is None:
            differences["missing"].append("%s missing in B0" % name)
            continue
        if net_pins(net) != net_pins(other):
            gone = sorted(set(net_pins(net)) - set(net_pins(other)))
            new = sorted(set(net_pins(other)) - set(net_pins(net)))
            differences["pins"].append("%s pins: %s" % (
                name, ", ".join(["-" + pin for pin in gone[:3]] + ["+" + pin for pin in new[:3]])))
        before, after = wire_shapes(net), wire_shapes(other)
        if before != after:
            only_a0 = list((collections.Counter(before) - collections.Counter(after)).elements())
            only_b0 = list((collections.Counter(after) - collections.Counter(before)).elements())
            text = "%s wire: %d shapes in A0, %d in B0, %d only in A0, %d only in B0" % (
                name, len(before), len(after), len(only_a0), len(only_b0))
            if only_a0:
                text += "; first only in A0 %s" % shape_text(only_a0[0], a0.scale)
            if only_b0:
                text += "; first only in B0 %s" % shape_text(only_b0[0], b0.scale)
            differences["wires"].append(text)
    for name in sorted(set(b0.clock_nets) - set(a0.clock_nets)):
        differences["new"].append("%s is a clock net in B0 only" % name)
    cells_a0, cells_b0 = a0.tree_cells(), b0.tree_cells()
    for name in sorted(set(cells_a0) | set(cells_b0)):
        if cells_a0.get(name) != cells_b0.get(name):
            differences["cells"].append("clock-tree cell %s: %s in A0, %s in B0" % (
                name, cell_text(cells_a0.get(name), a0.scale), cell_text(cells_b0.get(name), b0.scale)))

    # First differences of each kind
    for kind in ("missing", "new", "pins", "wires", "cells"):
        for line in differences[kind][:SHOWN]:
            say("  " + line)
        if len(differences[kind]) > SHOWN:
            say("  and %d more nets or cells like these" % (len(differences[kind]) - SHOWN))
    count = {kind: len(differences[kind]) for kind in ("missing", "new", "pins", "wires", "cells")}
    report(not any(count.values()), "%d clock nets compared: %d with other wires, %d with other pins, "
           "%d missing in B0, %d new in B0; %d tree cells compared, %d changed" % (
               len(a0.clock_nets), count["wires"], count["pins"], count["missing"], count["new"],
               len(set(cells_a0) | set(cells_b0)), count["cells"]))


def cell_text(cell, scale):
    if cell is None:
        return "absent"
    return "%s at (%s, %s) %s" % (cell[0], micron(cell[1][0], scale), micron(cell[1][1], scale), cell[2])


def clock_arrival(a0, b0, registers, registers_b0, clock_nets, arrivals, report):
    say("port registers: registers whose D pin an input port feeds, or whose output drives an output port,")
    say("  through buffers, inverters and delay cells only; the clock port is left out. Found in A0 and timed")
    say("  in both, at the slow corner with each database's own SPEF and the stepping's constraints.")
    say("  insertion delay: the late arrival of the rising clock edge at the register's CLK pin, with")
    say("  propagated clocks. Tolerance %.1f ps on each clock's mean, in either direction, and on the growth" %
        ARRIVAL_TOLERANCE)
    say("  of its spread; a smaller spread passes. Both steppings keep the same clock tree and clock wires,")
    say("  so only the coupling of new signal wires may move the figures.")
    ins = sum(1 for sources in registers.values() if any(s.startswith("in ") for s in sources))
    outs = sum(1 for sources in registers.values() if any(s.startswith("out ") for s in sources))
    say("  %d port registers in A0: %d behind input ports, %d in front of output ports" % (len(registers), ins, outs))
    if not registers:
        raise RuntimeError("no port register found in A0")
    if set(registers_b0) != set(registers):
        say("  B0's own port registers differ: %d only in A0, %d only in B0" % (
            len(set(registers) - set(registers_b0)), len(set(registers_b0) - set(registers))))
    bare = {}
    for label in (a0.label, b0.label):
        bare[label] = sorted(set(arrivals[label]["bare_nets"]) & clock_nets[label])
        say("  %s: STEPPING %s, %d nets not fully annotated by its SPEF, %d of them clock nets%s" % (
            label, arrivals[label]["stepping"], len(arrivals[label]["bare_nets"]), len(bare[label]),
            "".join(" " + name for name in bare[label][:SHOWN])))
    untimed = {}
    for label in (a0.label, b0.label):
        untimed[label] = sorted(set(registers) - set(arrivals[label]["arrivals"]))
        if untimed[label]:
            say("  %s: %d port registers not timed, such as %s" % (label, len(untimed[label]), untimed[label][0]))
    domains = collections.defaultdict(dict)
    for label in (a0.label, b0.label):
        for name, (clock, delay) in arrivals[label]["arrivals"].items():
            domains[clock].setdefault(label, {})[name] = delay
    passed = not any(untimed.values()) and not any(bare.values())
    figures = []
    say("  %-10s %-4s %9s %9s %9s %9s %8s" % ("clock", "", "registers", "mean ps", "min ps", "max ps", "spread"))
    for clock in sorted(domains):
        stats = {}
        for label in (a0.label, b0.label):
            values = list(domains[clock].get(label, {}).values())
            if not values:
                stats[label] = None
                continue
            stats[label] = (sum(values) / len(values), max(values) - min(values))
            say("  %-10s %-4s %9d %9.2f %9.2f %9.2f %8.2f" % (
                clock, label, len(values), stats[label][0], min(values), max(values), stats[label][1]))
        if None in stats.values():
            passed = False
            figures.append("%s not timed in both" % clock)
            continue
        mean_change = stats[b0.label][0] - stats[a0.label][0]
        spread_change = stats[b0.label][1] - stats[a0.label][1]
        passed = passed and abs(mean_change) <= ARRIVAL_TOLERANCE and spread_change <= ARRIVAL_TOLERANCE
        figures.append("%s mean %+.2f ps, spread %+.2f ps" % (clock, mean_change, spread_change))
    report(passed, "%s (tolerance %.1f ps)" % ("; ".join(figures), ARRIVAL_TOLERANCE))


# Main

def compare(args):
    start = time.time()
    budget = Budget()
    os.makedirs(args.work, exist_ok=True)
    for option in ("a0", "b0", "a0_spef", "b0_spef", "sdc"):
        path = getattr(args, option)
        if not os.path.isfile(path):
            say("FAIL no file %s for --%s" % (path, option.replace("_", "-")))
            return 1
    say("A0 %s with %s" % (args.a0, args.a0_spef))
    say("B0 %s with %s" % (args.b0, args.b0_spef))
    say("%.1f GB of memory available" % available_gigabytes())

    # Databases
    layouts = []
    for label, path in (("A0", args.a0), ("B0", args.b0)):
        say("reading %s" % label)
        layouts.append(Layout(label, path))
        say("  %d instances, %d standard cells of %.1f um2, %d clock nets (%.0f s)" % (
            len(layouts[-1].insts), len(layouts[-1].standard), layouts[-1].standard_area,
            len(layouts[-1].clock_nets), time.time() - start))
    a0, b0 = layouts

    # Items read from the databases
    budget.run(1, "buffers and delay cells added", lambda report: added_buffers(a0, b0, report))
    budget.run(2, "instances moved", lambda report: moved_instances(a0, b0, report))
    budget.run(3, "hold buffer area in B0", lambda report: hold_buffers(a0, b0, report))
    budget.run(4, "SLVT share in B0", lambda report: slvt_share(a0, b0, report))
    budget.run(5, "clock nets unchanged", lambda report: clock_wires(a0, b0, report))

    # Insertion delay at the port registers, one timing session per database
    def arrival_item(report):
        registers = port_registers(a0)
        registers_b0 = port_registers(b0)
        clock_nets = {layout.label: set(layout.clock_nets) for layout in layouts}
        listing = os.path.join(args.work, "port_registers.json")
        with open(listing, "w") as handle:
            json.dump(sorted(registers), handle)
        liberty, platform_tcl = flow_settings(args)
        say("timing at the slow corner with %d Liberty files: %s" % (
            len(liberty), " ".join(os.path.basename(path) for path in liberty)))
        for layout in layouts:
            layout.close()
        memory = available_gigabytes()
        together = memory >= 8
        say("%.1f GB available, so the two timing sessions run %s, %d threads each" % (
            memory, "side by side" if together else "one after the other", TIMING_THREADS))
        runs = [("A0", args.a0, args.a0_spef, "A0"), ("B0", args.b0, args.b0_spef, "B0")]
        arrivals = {}
        if together:
            sessions = [start_timing(args, *run, liberty, platform_tcl, listing) for run in runs]
            for session in sessions:
                arrivals[session["label"]] = finish_timing(session)
        else:
            for run in runs:
                arrivals[run[0]] = finish_timing(start_timing(args, *run, liberty, platform_tcl, listing))
        say("timing done (%.0f s)" % (time.time() - start))
        clock_arrival(a0, b0, registers, registers_b0, clock_nets, arrivals, report)

    budget.run(6, "clock insertion delay at the port registers", arrival_item)

    say("%d of %d items passed in %.0f s" % (budget.count - len(budget.failed), budget.count, time.time() - start))
    if budget.failed:
        say("FAILED items %s" % " ".join(str(number) for number in budget.failed))
        return 1
    say("PASSED")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", default=os.path.join(RESULTS, "a0/6_final.odb"), help="routed database of A0")
    parser.add_argument("--b0", default=os.path.join(RESULTS, "b0/6_final.odb"), help="routed database of B0")
    parser.add_argument("--a0-spef", default=os.path.join(RESULTS, "a0/5_eco_route.spef"), help="SPEF of A0")
    parser.add_argument("--b0-spef", default=os.path.join(RESULTS, "b0/5_eco_route.spef"), help="SPEF of B0")
    parser.add_argument("--sdc", default=SDC, help="functional constraints, read with STEPPING A0 and B0")
    parser.add_argument("--work", default=WORK, help="folder of the timing sessions' logs")
    parser.add_argument("--liberty", nargs="+", help="slow corner Liberty files, instead of the flow's")
    parser.add_argument("--platform-tcl", help="Tcl read before the Liberty files, with --liberty")
    parser.add_argument("--session", choices=["timing"], help=argparse.SUPPRESS)
    parser.add_argument("--label", help=argparse.SUPPRESS)
    parser.add_argument("--odb", help=argparse.SUPPRESS)
    parser.add_argument("--spef", help=argparse.SUPPRESS)
    parser.add_argument("--registers", help=argparse.SUPPRESS)
    parser.add_argument("--output", help=argparse.SUPPRESS)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    try:
        import odb  # noqa: F401
    except ImportError:
        say("FAIL run this inside OpenROAD: openroad -no_init -no_splash -threads 4 -exit -python %s" % sys.argv[0])
        return 1
    if args.session == "timing":
        return timing_session(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
