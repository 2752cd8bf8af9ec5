# Floorplan check: a deliberately bad floorplan
#
# Applied by scripts/check_floorplan.py --edit to the placed database in memory, which is
# not written back. It moves a register-file pin to the south edge, turns one
# return-buffer macro so that its pins face east, away from the transposer, and adds a
# row with a cell inside that macro's halo. The check must fail on the pin, the macro and
# the row, and with --legal on the cell too.

pin = block.findBTerm("rf_wr_data[0]").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
odb.dbBox_destroy(box)
odb.dbBox_create(pin, layer, 20000, 0, 20024, 200)

# Turn the macro in place, since a new orientation moves its box about the same origin
for inst in block.getInsts():
    if inst.getMaster().getName() == "fakeregfile_64x64":
        x, y = inst.getBBox().xMin(), inst.getBBox().yMin()
        inst.setPlacementStatus("PLACED")
        inst.setOrient("MY")
        inst.setLocation(x, y)
        inst.setPlacementStatus("LOCKED")
        break

# Add a row inside that macro's halo, next to its east edge
row = block.getRows()[0]
site = row.getSite()
box = inst.getBBox()
odb.dbRow_create(block, "ROW_IN_HALO", site, box.xMax() + site.getWidth(), box.yMin(), "R0", "HORIZONTAL",
                 4, site.getWidth())

# Move a cell onto that row, which only a check of legal cells (--legal) counts
cell = [other for other in block.getInsts() if other.getMaster().getName().startswith("SDF")][0]
cell.setPlacementStatus("PLACED")
cell.setLocation(box.xMax() + site.getWidth(), box.yMin())
