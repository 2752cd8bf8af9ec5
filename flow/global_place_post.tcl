# After global placement

source $::env(FLOW_PLAN)
source $::env(BIANCA_FLOW)/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the CSR clock gate next to the clk and csr_clk_en pins, for the detailed placer to legalize
set gates {}
foreach inst [$block getInsts] {
  if {[string match [dict get $::floorplan_plan csr_gate_name] [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  utl::error FLW 920 "[llength $gates] instances match the CSR clock gate"
}
lassign [dict get $::floorplan_plan csr_gate] x y
[lindex $gates 0] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

scan_stitch 16

# The detailed placer takes partial blockages as hard ones and trips on the taps inside
# them, so drop the hold-buffer strips once global placement has left them half empty
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
