# Bianca-VLSU layout picture

read_db $::env(FLOW_IMAGE_ODB)
set view [expr {[info exists ::env(FLOW_IMAGE_VIEW)] ? $::env(FLOW_IMAGE_VIEW) : "image_view.tcl"}]
gui::show "source $::env(BIANCA_FLOW)/$view" false
