# Bianca-VLSU layout picture

read_db $::env(FLOW_IMAGE_ODB)
gui::show "source $::env(BIANCA_FLOW)/image_view.tcl" false
