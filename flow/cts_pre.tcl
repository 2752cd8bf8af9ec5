# Before the clock tree

source $::env(BIANCA_FLOW)/clock_tree.tcl

# Build for 60 ps of clock-pin slew at the typical corner, which is about 85 ps at the slow one
set_max_transition -clock_path 85 [all_clocks]

bianca_detach_gates
