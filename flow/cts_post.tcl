# After the clock tree

# Port budgets count from the built tree's mean arrival, so read the SDC again
set ::clock_tree_built 1
read_sdc $::env(BIANCA_SDC)
estimate_parasitics -placement

bianca_attach_gates

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

# Connect the supply pins of the tree and repair buffers
global_connect
