# Clock arrival at the port registers

set report_path $::env(LAYOUT_REPORT)
set report [open $report_path.tmp w]
proc emit {line} {
  puts $::report $line
}

# Load the database and one corner
read_db $::env(LAYOUT_ODB)
foreach lib $::env(LAYOUT_LIBERTY) {
  read_liberty $lib
}
source $::env(LAYOUT_PARASITICS)
emit "corner $::env(LAYOUT_CORNER)"
if {$::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
  emit "parasitics spef $::env(LAYOUT_SPEF)"
} else {
  estimate_parasitics -placement
  emit "parasitics placement"
}

# Read the functional SDC as the flow does once the tree is built
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Read the arrivals as built, without the OCV derates of setup and hold
unset_timing_derate

# Flops only, since macros and clock gates are not port registers
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
    continue
  }
  dict set clock_pins [get_full_name $cell] $pin
}
puts "clock_arrival: [dict size $clock_pins] flops"

# A built tree leaves no flop on the clock port's own net
set root 0
set clk_net [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
foreach pin [get_pins -of_objects $clk_net] {
  if {[dict exists $clock_pins [get_full_name [get_cells -of_objects $pin]]]} {
    incr root
  }
}
emit "root $root"

# Flops that capture from an input port, through paths that case analysis leaves timed
set side [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs timing] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $clock_pins $name]} {
    dict set side $name in
  }
}

# Flops that launch to an output port
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs timing] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $clock_pins $name]} {
    continue
  }
  if {[dict exists $side $name] && [dict get $side $name] eq "in"} {
    dict set side $name both
  } else {
    dict set side $name out
  }
}
puts "clock_arrival: [dict size $side] port registers"

# Early and late rising arrival at each port register's clock pin. They differ by a few ps even
# without derates, because the Liberty pin capacitances are ranges.
set lines {}
foreach name [lsort [dict keys $side]] {
  set pin [dict get $clock_pins $name]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  lappend lines [format "%s %s %s %s %s" [join $clocks ,] [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise] [dict get $side $name] [get_full_name $pin]]
}

# Rising edge of each clock, known once the arrivals are timed
foreach clock [all_clocks] {
  emit [format "clock %s %.2f" [get_name $clock] [sta::time_sta_ui [$clock time rise]]]
}
emit "registers"
foreach line $lines {
  emit $line
}
emit "end [llength $lines]"

close $report
file rename -force $report_path.tmp $report_path
puts "clock_arrival: wrote $report_path"
