# Floorplan check: a deliberately bad floorplan
#
# Applied by scripts/check_floorplan.py --edit to the placed database in memory, which is
# not written back. It moves a register-file pin to the south edge and turns one
# return-buffer macro so that its pins face east, away from the transposer; the check
# must fail on both.

pin = block.findBTerm("rf_wr_data[0]").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
odb.dbBox_destroy(box)
odb.dbBox_create(pin, layer, 20000, 0, 20024, 200)

for inst in block.getInsts():
    if inst.getMaster().getName() == "fakeregfile_64x64":
        inst.setPlacementStatus("PLACED")
        inst.setOrient("MY")
        inst.setPlacementStatus("LOCKED")
        break
