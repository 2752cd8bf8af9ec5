# Cells kept out of mapping and repair

# The platform's list with DFFHQx4, which has no scan twin. The platform overwrites
# DONT_USE_CELLS, so make's command line gives it. SDF* stays barred: with the scan flops open
# to it, repair_design ran for over half an hour in the first timing-driven placement pass.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT alone, and repair swaps to SLVT only on paths that need it
FLOW_SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

# From the clock tree on, repair may also use the HB delay cells, which the platform's *xp*
# pattern bars. Hold repair after the first tree ran out of buffers (RSZ-0060) without them.
FLOW_LATE_DONT_USE := *x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp5_ASAP7* *xp2_ASAP7* *xp75_ASAP7* \
    INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* SDF* ICG* DFFHQx4*
