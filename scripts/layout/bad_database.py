"""Damaged copy of a Bianca-VLSU database for the layout check's own test"""

import argparse
import json
import os
import sys

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True, help="database to copy")
parser.add_argument("--plan", required=True, help="its floorplan plan.json")
parser.add_argument("--out", required=True, help="damaged database to write")
parser.add_argument("--out-plan", required=True, help="plan with narrowed M7 bands to write")
args = parser.parse_args()

# OpenROAD aborts on a database that is not there, so say which one
if not os.path.isfile(args.odb):
    sys.exit("bad_database: no database %s" % args.odb)

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = block.getTech()
scale = block.getDbUnitsPerMicron()
with open(args.plan) as handle:
    plan = json.load(handle)


def say(message):
    print("bad_database: %s" % message, flush=True)


# Shrink the core to a square of four fifths of its width
core = block.getCoreArea()
side = core.dx() * 4 // 5
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMin() + side, core.yMin() + side))
say("core set to %.3f um square" % (side / scale))

# Move one west port to the east edge and one north port to the south edge
die = block.getDieArea()
for name, edge in (("rf_wr_data[0]", "east"), ("issue_valid", "south")):
    bterm = block.findBTerm(name)
    pin = bterm.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    width, height = box.getDX(), box.getDY()
    odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    if edge == "east":
        x0, y0 = die.xMax() - width, (die.yMin() + die.yMax()) // 2
    else:
        x0, y0 = (die.xMin() + die.xMax()) // 2, die.yMin()
        width, height = height, width
    odb.dbBox.create(pin, layer, x0, y0, x0 + width, y0 + height)
    pin.setPlacementStatus("FIRM")
    say("%s moved to the %s edge on %s" % (name, edge, layer.getName()))

# Swap two of every five logic cells to SLVT
masters = {}
for lib in db.getLibs():
    for master in lib.getMasters():
        masters[master.getName()] = master
swapped = 0
for index, inst in enumerate(block.getInsts()):
    name = inst.getMaster().getName()
    if index % 5 < 2 and name.endswith("_ASAP7_75t_L") and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        twin = masters.get(name[:-1] + "SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
say("%d cells swapped to SLVT" % swapped)

# Hang one flop straight on the clock port's net
clk = block.findBTerm("clk").getNet()
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        clock_pin = inst.findITerm("CLK")
        if clock_pin.getNet() is not None and clock_pin.getNet().getId() != clk.getId():
            clock_pin.disconnect()
            clock_pin.connect(clk)
            say("%s clocked from the clk net" % inst.getName())
            break
else:
    say("every flop is on the clk net already")

# Route a signal from M6 up to M7 inside the first band
m6 = tech.findLayer("M6")
m7 = tech.findLayer("M7")
bands = [(round(x0 * scale), round(x1 * scale)) for x0, x1 in plan["bands"]]
net = next(net for net in block.getNets()
           if net.getSigType() == "SIGNAL" and net.getWire() is None and net.getITermCount() > 1)
via = next(via for via in tech.getVias() if via.getBottomLayer() == m6 and via.getTopLayer() == m7)
middle = (bands[0][0] + bands[0][1]) // 2
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(m6, "ROUTED")
encoder.addPoint(middle - 2 * scale, core.yMin() + 10 * scale)
encoder.addPoint(middle, core.yMin() + 10 * scale)
encoder.addTechVia(via)
encoder.addPoint(middle, core.yMin() + 20 * scale)
encoder.end()
say("%s routed on M6 and M7 through %s at x %.3f um" % (net.getName(), via.getName(), middle / scale))

# Add a VDD strap on M7 inside the second band
supply = block.findNet("VDD").getSWires()[0]
x0 = (bands[1][0] + bands[1][1]) // 2
odb.dbSBox.create(supply, m7, x0, core.yMin(), x0 + round(0.544 * scale), core.yMin() + side, "STRIPE")
say("VDD strap on M7 at x %.3f um" % (x0 / scale))

# Remove the third band's blockage
for obstruction in list(block.getObstructions()):
    box = obstruction.getBBox()
    if box.getTechLayer() == m7 and box.xMin() == bands[2][0]:
        odb.dbObstruction.destroy(obstruction)
        say("M7 blockage at x %.3f um removed" % (bands[2][0] / scale))

# Narrow the bands of the plan to a quarter of the core width
plan["bands"] = [(x0, round(x0 + (x1 - x0) * 0.75, 4)) for x0, x1 in plan["bands"]]
with open(args.out_plan, "w") as handle:
    json.dump(plan, handle, indent=1)
say("plan with narrowed bands written to %s" % args.out_plan)

odb.write_db(db, args.out)
say("wrote %s" % args.out)
sys.exit(0)
