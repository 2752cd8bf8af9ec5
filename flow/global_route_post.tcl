# After global routing

# Free scan_en, so that its paths to the SE pins and the shift paths into the SI pins are
# repaired for hold as the shift mode times them. Their setup belongs to the shift mode's 10 ns
# period, so it is dropped here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

global_route -start_incremental
estimate_parasitics -global_routing

# Buffer scan_en at its port, unless repair has done so already
set ::bianca_block [ord::get_db_block]
set ::bianca_dbu [$::bianca_block getDbUnitsPerMicron]
set ::bianca_core [$::bianca_block getCoreArea]

proc bianca_port_buffer {port} {
  set bterm [$::bianca_block findBTerm $port]
  set box [$bterm getBBox]
  set inset [expr {2 * $::bianca_dbu}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$::bianca_core xMin] + $inset), [$::bianca_core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$::bianca_core yMin] + $inset), [$::bianca_core yMax] - $inset)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$bterm getNet] getName] \
      -location [list [expr {double($x) / $::bianca_dbu}] [expr {double($y) / $::bianca_dbu}]] \
      -buffer_name [regsub -all {\W} $port _]_port
  puts "route: buffer inserted at the $port port"
}

set scan_en_loads {}
foreach iterm [[[$::bianca_block findBTerm scan_en] getNet] getITerms] {
  lappend scan_en_loads [[[$iterm getInst] getMaster] getName]
}
if {[llength [lsearch -all -inline -not -regexp $scan_en_loads {^(BUF|HB)}]]} {
  bianca_port_buffer scan_en
}

# Buffer each output port whose own pin misses its transition limit. repair_design leaves the
# wire from the last cell to the port alone.
utl::redirectStringBegin
report_check_types -max_slew -violators
set report [utl::redirectStringEnd]
foreach line [split $report "\n"] {
  if {[lindex $line end] eq "(VIOLATED)"} {
    set port [get_ports -quiet [lindex $line 0]]
    if {[llength $port] && [get_property $port direction] eq "output"} {
      bianca_port_buffer [lindex $line 0]
    }
  }
}

# Repair transitions, then hold in both modes
estimate_parasitics -global_routing
repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
global_connect

# Report the repaired figures
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -max_count 20

# Hold scan_en again for the stages after, and write the new global routes
set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -setup -from [get_ports scan_en]
write_guides $::env(RESULTS_DIR)/route.guide
