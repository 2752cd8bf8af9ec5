# ECO budget: a deliberately bad stepping
#
# Run inside OpenROAD with a routed database and the path of the copy to write. The copy has
# one clock-tree buffer moved by four sites and one extra BUFx24 placed, unconnected, so that
# scripts/eco_budget.py must fail its clock tree item against the original.

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Move a leaf buffer of the clock tree
buffer = block.findInst("clkbuf_leaf_0_clk")
if buffer is None:
    sys.exit("eco_budget_bad: no clock buffer clkbuf_leaf_0_clk in %s" % source)
x, y = buffer.getLocation()
site = block.getRows()[0].getSite().getWidth()
buffer.setPlacementStatus("PLACED")
buffer.setLocation(x + 4 * site, y)
print("eco_budget_bad: moved clkbuf_leaf_0_clk from (%d, %d) to (%d, %d)" % (x, y, x + 4 * site, y))

# Add a large buffer next to it
master = db.findMaster("BUFx24_ASAP7_75t_L")
extra = odb.dbInst_create(block, master, "eco_extra_buffer")
extra.setLocation(x, y + block.getRows()[0].getSite().getHeight())
extra.setPlacementStatus("PLACED")
print("eco_budget_bad: added eco_extra_buffer (BUFx24_ASAP7_75t_L)")

odb.write_db(db, target)
print("eco_budget_bad: wrote %s" % target)
