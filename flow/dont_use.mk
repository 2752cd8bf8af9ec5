# Cells kept out of mapping and repair

# The platform's list with DFFHQx4, which has no scan twin. The platform overwrites
# DONT_USE_CELLS, so make's command line gives it. SDF* stays barred: with the scan flops open
# to it, repair_design ran for over half an hour in the first timing-driven placement pass.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT alone, and repair swaps to SLVT only on paths that need it
FLOW_SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL
