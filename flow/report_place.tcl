# Bianca-VLSU timing and congestion at placement

set reports $::env(FLOW_REPORTS)
file mkdir $reports
read_db $::env(FLOW_RESULTS)/3_place.odb

# Slow corner only, with the functional SDC's derates and uncertainty
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_*.lib* $lib_dir/asap7sc7p5t_*_SLVT_SS_*.lib* \
                   $lib_dir/fakeregfile_*.lib]] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
set ::env(SIGNOFF_ROLE) slow
read_sdc $::env(FLOW_SDC_FUNC)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(BIANCA_FLOW)/parasitics.tcl
estimate_parasitics -placement

# Name a pin's module: the first level of its flattened name, or the port
proc module_of {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    regsub {\[.*} $name {} name
    return "port $name"
  }
  if {[regexp {^([A-Za-z0-9_]+)[.]} $name -> module]} {
    return $module
  }
  return "top"
}

set summary [open $reports/3_place_timing.rpt w]
proc say {line} {
  global summary
  puts $line
  puts $summary $line
}

say "Setup at placement, slow corner (SS, 0.63 V, 100 C), func mode"
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
say "WNS [ps [sta::worst_slack_cmd max]] ps, TNS [ps [sta::total_negative_slack_cmd max]] ps"
foreach clock {core_clk csr_clk} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock]]
  if {[llength $ends]} {
    say "worst slack to $clock: [ps [[lindex $ends 0] slack]] ps"
  }
}

# The 20 worst endpoints, by start and end module
say ""
say [format "%8s %6s  %-22s %-22s %s" "slack ps" levels "start module" "end module" endpoint]
set ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 19]
foreach path_end $ends {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set end [$path_end pin]
  set pins [$path pins]
  set cells {}
  foreach pin [lrange $pins 0 [lsearch -exact $pins $start]] {
    if {![$pin is_top_level_port]} {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  set levels [expr {max(0, [dict size $cells] - 2)}]
  say [format "%8s %6d  %-22s %-22s %s" [ps [$path_end slack]] $levels \
    [module_of $start] [module_of $end] [get_full_name $end]]
}

# Count failing endpoints by module pair
say ""
set pairs {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set path [$path_end path]
  dict incr pairs "[module_of [[$path start_path] pin]] -> [module_of [$path_end pin]]"
}
say "Failing endpoints by start and end module"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
  say [format "%6d  %s" $count $pair]
}
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/3_place_paths.rpt

# Utilization and the Vt mix
report_design_area
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr total
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts "cells $total, SLVT $slvt ([format %.1f [expr {100.0 * $slvt / $total}]]%)"
