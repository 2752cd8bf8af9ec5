# ECO budget: a stepping with a weaker clock root
#
# Run inside OpenROAD with a routed database and the path of the copy to write. The copy has the
# buffer that the clock port drives resized to BUFx2, so that scripts/eco_budget.py must fail its
# insertion delay item against the original, read with the original's parasitics.

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Find the root buffer on the clock port's net
port = block.findBTerm("clk")
if port is None or port.getNet() is None:
    sys.exit("eco_budget_bad_root: no clock port clk in %s" % source)
roots = [iterm.getInst() for iterm in port.getNet().getITerms()
         if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF")]
if len(roots) != 1:
    sys.exit("eco_budget_bad_root: %d buffers on the clock port's net, expected one" % len(roots))
root = roots[0]

# Resize it
weak = db.findMaster("BUFx2_ASAP7_75t_L")
print("eco_budget_bad_root: %s resized from %s to %s" % (root.getName(), root.getMaster().getName(), weak.getName()))
root.swapMaster(weak)

odb.write_db(db, target)
print("eco_budget_bad_root: wrote %s" % target)
