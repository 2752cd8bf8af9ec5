# Bianca-VLSU layout views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_OUTPUT)

# Load the final database, with the slow corner to tell logic cells from physical ones
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
puts "views: read $::env(VIEWS_ODB)"

# Write the netlist without supplies, fillers and taps
write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
puts "views: netlist written"

# Extract with the platform's one rule set, as the flow's final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$design.spef
puts "views: parasitics written"

# Open the top level's M7 bands in the abstract and close the rest of M1 to M7. The
# floorplan's M7 obstructions mark the bands for this block's router, so they are taken out
# here. The database is not written back.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax] $obstruction]
  }
}
if {![llength $bands]} {
  error "no M7 band in the database"
}
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
set x [$die xMin]
foreach band [lsort -integer -index 0 $bands] {
  lassign $band band_x0 band_x1 obstruction
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $m7 $x [$die yMin] $band_x0 [$die yMax]
  set x $band_x1
}
odb::dbObstruction_create $block $m7 $x [$die yMin] [$die xMax] [$die yMax]
puts "views: [llength $bands] M7 bands left open"

# Write the abstract. M8 and M9 keep the supply straps' own shapes.
write_abstract_lef $views/$design.lef
puts "views: abstract written"
