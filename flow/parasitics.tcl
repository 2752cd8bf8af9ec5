# Bianca-VLSU layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves the power layers without resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires as M5, where the tree is routed, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5
