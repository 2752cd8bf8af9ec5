# Bianca-VLSU B0 hold and transition ECO

# This stage keeps A0's clock nets, wires included. Its first route, after the hold and transition
# repairs, routes every signal net again around the held clock wires, and a later try routes the
# nets around its markers again. Where the first route then closes and setup holds on its
# extraction, the stage goes on from it. Otherwise a last repair on the routed parasitics follows,
# and a last route, which routes every signal net again around the held clock wires and moves the
# cells of the first route's markers against them. Where a route's tries end with violations,
# every signal net is routed again. The router's checker then reads the routed design, and the
# signal nets of its markers against clock wires are routed again: first those nets and the
# signal nets next to the blockages over the markers alone, and every signal net only where that
# route leaves violations.

set source_odb $::env(ECO_SOURCE)
set results $::env(ECO_RESULTS)
set ::env(STEPPING) B0
set session [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : "main"}]
set reports [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : $results}]

set source_spef $results/5_eco_source.spef
set repair_odb $results/5_eco_repair.odb
set repair_spef $results/5_eco_repair.spef
set routed_odb $results/5_eco_routed.odb
set routed_spef $results/5_eco_routed.spef
set route_spef $results/5_eco_route.spef
set figures_file $results/5_eco_figures.txt
set target_odb $results/5_route.odb
set target_sdc $results/5_route.sdc

# Margins of the first repair, on A0's wires and global-route estimates, and of the last one,
# on the extracted route. On the first repair's margin of 10 ps the first full route left 15
# transition misses at SS in run eco-b0-14, on estimates that differ more from the route than a
# route does. The last repair keeps that margin, which was set while the last route rerouted
# every signal net.
set hold_margin 5
set slew_margin 10
set last_slew_margin 10
# Margin of the output ports, buffered where they come within it of the transition limit. Between
# the first and the last full route of run eco-b0-15 no output port's transition rose by more than
# 3.4 ps (813 ports), while other pins rose by up to 8.8 ps from 85 to 90 ps.
set port_margin 5

# Setup slack at the slow corner under which an input port's hold delay cell is swapped (ps)
set setup_guard 60

# Tries of the held route, each in a session of its own, and the router's passes in each. In run
# eco-b0-6 the first held route fell from 21,573 violations to 149 by its tenth pass and stayed
# there to its seventeenth; from its eighteenth pass it rerouted the kept nets too, and stood at
# 423 after its twentieth, at three to four minutes a pass. So the router stops after ten passes,
# and a later try, in a new session, routes again the nets around the remaining markers.
set route_tries 4
# Tries of the first route in all. A later try costs 20 to 25 minutes, most of it the router's
# start on the whole design (run eco-b0-13), against 55 to 59 minutes for the last route, which
# also routes the first route's markers again.
set first_route_tries 2
# Routes of the signal nets of the checker's markers against clock wires, each followed by a check
set check_tries 3
# Rounds of the final repair (eco_size_drivers) after the checks, while the timing after them
# finds transition or capacitance misses at a corner
set final_rounds 2
# Margin of the final repair (%): the route of its own nets alone follows it
set final_margin 5
set route_passes 10

# Margin around each new or moved cell in which a window route frees the signal nets too (um)
set window_margin 1.0
# Cells that each route's repairs added, resized or moved, one name a line
set moved_file ""

# The incremental first route of runs eco-b0-6 and eco-b0-7 stalled at 149 violations, on
# end-of-line markers between clock wires and A0's wires and on M2 shorts on the nets of new
# cells, with its later rounds in the same session. A last route of the last repair's nets only,
# every other wire kept, did not close either: on run eco-b0-8's route 40 nets so routed had 321
# violations after the router's first pass, and in run eco-b0-14 about a hundred stood at 146
# violations from the fifth pass to the eighth. Runs eco-b0-8 to eco-b0-19 therefore rerouted
# every signal net in each route, at 55 to 59 minutes a route. A first route of the changed nets
# and the signal nets with M1 to M3 wires within 1 um of each new or moved cell (scope "window",
# run eco-b0-20) freed 27,207 signal nets around 2,153 cells, converged to 0 violations, took as
# long as a full route, and changed the wires of two held clock nets, which every full route had
# kept. So every route here still frees every signal net.
set eco_holding 0
set eco_cut_pins {}

source [file join [file dirname [file normalize [info script]]] eco_route.tcl]

# Load the design, Liberty of one corner and layer RC. A generated clock's latency mixes the
# corners when several are loaded, so every session times one corner only.
proc eco_load {odb corner} {
  if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
  }
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $odb
  source $::env(LAYER_PARASITICS_FILE)

  # Name the corner for the SDC's macro checks
  set ::env(SIGNOFF_ROLE) $corner
}

# Read the functional SDC of B0 on the built tree. scan_en is freed, so that its paths to the SE
# pins are repaired for hold as the shift mode times them. Their setup belongs to the shift
# mode's 10 ns period, so this session alone drops it.
proc eco_constrain {} {
  set ::clock_tree_built 1
  read_sdc $::env(BIANCA_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

proc eco_ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Nets of the clock tree, held with A0's wires
proc eco_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

# Logic cells and macros, without fill, decap and tap cells
proc eco_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
      incr count
    }
  }
  return $count
}

# Print the corner's figures and keep a line for the summary
proc eco_figures {label corner} {
  set setup [eco_ps [sta::worst_slack_cmd max]]
  set setup_fails [sta::endpoint_violation_count max]
  set hold [eco_ps [sta::worst_slack_cmd min]]
  set hold_tns [eco_ps [sta::total_negative_slack_cmd min]]
  set hold_fails [sta::endpoint_violation_count min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set cells [eco_cell_count]
  puts "eco: $label, $corner: setup $setup ps ($setup_fails failing), hold $hold ps ($hold_fails failing,\
      TNS $hold_tns ps), transition $slews, capacitance $caps, cells $cells"
  set out [open $::figures_file a]
  puts $out [list figures $label $corner $setup $setup_fails $hold $hold_fails $hold_tns $slews $caps $cells]
  close $out
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  if {$slews || $caps} {
    report_check_types -max_slew -max_capacitance -violators -max_count 20
  }
}

# Cell masters and places, and the pins on each net, to find what a repair changed
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Put a buffer on an output port's net, inside the core next to the port. repair_design leaves
# the wire from the last cell to the port alone.
proc eco_port_buffer {port suffix} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set inset [expr {2 * $dbu}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$bterm getNet] getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name [regsub -all {\W} $port _]_$suffix
  puts "eco: buffer inserted at the $port port"
}

# Output ports and hold buffers' outputs whose transition misses the limit
proc eco_slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -max_count 100000
  set report [utl::redirectStringEnd]
  set names {}
  foreach line [split $report "\n"] {
    if {[lindex $line end] eq "(VIOLATED)"} {
      lappend names [lindex $line 0]
    }
  }
  return $names
}

# Output ports whose transition is within the margin (percent) of the limit. A limit on the ports
# alone, tighter than the design's, finds them; the design's limit is then set on them again.
proc eco_slow_outputs {{margin 0}} {
  set outputs [all_outputs]
  set_max_transition [expr {$::max_transition * (1 - $margin / 100.0)}] $outputs
  set ports {}
  foreach name [eco_slew_violators] {
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "output"} {
      lappend ports $name
    }
  }
  set_max_transition $::max_transition $outputs
  return $ports
}

# Buffer each output port within the margin (percent) of the transition limit, next to the port.
# The flow's output buffers (BUFx2) drive the port's wire and its 10 fF load, which a full
# reroute lengthens or shortens by a few picoseconds of transition. This runs before any other
# change in a session: once replace_cell has run, insert_buffer stops with EST-0104 (inconsistent
# parasitics state).
proc eco_fix_outputs {margin suffix} {
  set ports [eco_slow_outputs $margin]
  foreach port $ports {
    eco_port_buffer $port $suffix
  }
  puts "eco: [llength $ports] output ports within $margin% of the transition limit buffered"
}

# Swap each hold delay cell whose net misses the transition limit for a buffer of its threshold
# voltage, which drives the net within the limit. Hold repair then adds the delay it still needs
# ahead of the load pins, where a delay cell's load is small.
proc eco_swap_hold_cells {} {
  set block [ord::get_db_block]
  set swapped {}
  foreach name [eco_slew_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {![regexp {^HB\dxp67_ASAP7_75t_(\w+)$} $master - flavor] || [dict exists $swapped [get_name $inst]]} {
        continue
      }
      replace_cell $inst BUFx2_ASAP7_75t_$flavor
      dict set swapped [get_name $inst] $master
    }
  }
  puts "eco: [dict size $swapped] hold delay cells over the transition limit replaced by BUFx2"
  return [dict size $swapped]
}

# Swap each hold delay cell that an input port drives for a buffer of its threshold voltage where
# setup at the slow corner has less than the guard. The flow's hold repair puts these cells on the
# port, in front of the whole fan-out (95 ps on l1_req_ready in A0), and hold repair then adds the
# delay that the short paths still need at their own load pins.
proc eco_swap_port_hold_cells {guard} {
  set swapped 0
  set block [ord::get_db_block]
  foreach port [get_ports -filter "direction == input"] {
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      set master [get_property $inst ref_name]
      if {![regexp {^HB\dxp67_ASAP7_75t_(\w+)$} $master - flavor]} {
        continue
      }
      set slack [get_property $load slack_max]
      if {$slack eq "" || $slack >= $guard} {
        continue
      }
      replace_cell $inst BUFx2_ASAP7_75t_$flavor
      puts "eco: [get_name $inst] ($master) at port [get_name $port], setup slack [format %.1f $slack] ps, replaced by BUFx2"
      incr swapped
    }
  }
  puts "eco: $swapped hold delay cells at setup-critical input ports replaced by BUFx2"
}

# Legalize with every cell that the repair left alone held in place, so that only new and
# resized cells move
proc eco_legalize {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set status [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    error "eco: legalization around the held cells failed: $message"
  }
  check_placement
}

# Nets with an M1 shape or an M1 via over one of the cells, 0.1 um around it included
proc eco_nets_over_cells {names} {
  set block [ord::get_db_block]
  set margin [expr {[$block getDbUnitsPerMicron] / 10}]
  set bin [expr {[$block getDbUnitsPerMicron] * 2}]
  set boxes {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set cell [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set x [expr {[lindex $cell 0] / $bin}]} {$x <= [lindex $cell 2] / $bin} {incr x} {
      for {set y [expr {[lindex $cell 1] / $bin}]} {$y <= [lindex $cell 3] / $bin} {incr y} {
        dict lappend boxes $x,$y $cell
      }
    }
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[eco_shape_level $shape] != 1} {
          continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set x [expr {$x1 / $bin}]} {!$hit && $x <= $x2 / $bin} {incr x} {
          for {set y [expr {$y1 / $bin}]} {!$hit && $y <= $y2 / $bin} {incr y} {
            if {![dict exists $boxes $x,$y]} {
              continue
            }
            foreach cell [dict get $boxes $x,$y] {
              lassign $cell cx1 cy1 cx2 cy2
              if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Unroute every net whose pins changed or moved, route them globally, and record the changes.
# A clock net among them stops the stage, since B0 keeps A0's tree.
proc eco_release {cells pins label} {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set moved {}
  dict for {name state} [eco_cells] {
    if {![dict exists $cells $name]} {
      incr added
      lappend moved $name
    } elseif {[dict get $cells $name] ne $state} {
      if {[lindex [dict get $cells $name] 0] ne [lindex $state 0]} {
        incr resized
      }
      lappend moved $name
    }
  }
  set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]

  set nets {}
  dict for {net names} [eco_net_pins] {
    if {![dict exists $pins $net] || [dict get $pins $net] ne $names} {
      dict set nets $net 1
    }
  }
  foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  # Unroute the signal nets whose M1 wires or M1 vias cross a new or changed cell, where the
  # router would otherwise start from a short. A clock wire there stays and is counted.
  set crossed [eco_nets_over_cells $moved]
  set clock_crossings 0
  foreach name $crossed {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_crossings
    } else {
      dict set nets $name 1
    }
  }
  puts "eco: $label: [llength $crossed] nets cross new or changed cells, $clock_crossings of them clock nets"

  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      error "eco: $label changed clock net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -verbose
  if {$::moved_file ne ""} {
    set out [open $::moved_file a]
    foreach name $moved {
      puts $out $name
    }
    close $out
  }

  set moved_only [expr {[llength $moved] - $added - $resized}]
  puts "eco: $label: $added cells added, $removed removed, $resized resized, $moved_only moved, [dict size $nets] nets rerouted"
  set out [open $::figures_file a]
  puts $out [list changes $label $added $removed $resized $moved_only [dict size $nets]]
  close $out
}

# Route every net without wires. The router can stop at a pin that has no access point
# (DRT-1231). With the clock nets held, a clock wire can cover every access point of a pin next
# to it: that pin is cut from its net for the held route and joined again by route_cut_pins.
# Without held nets, the net is unrouted and routed again.
proc eco_detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    # With special nets in a database that holds access points already, the router stops with a
    # segmentation fault when it writes its own. Clear them, so that it finds them again.
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
      }
    }
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        $master clearPinAccess 0
      }
    }
    eco_set_guides_aside
    eco_check_guides
    utl::teeStringBegin
    set status [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    puts "eco: the global routes of [eco_restore_guides] routed nets given back"
    if {!$status} {
      return
    }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$attempt == 8 || [llength $pins] == 0} {
      error $message
    }
    foreach {- pin} $pins {
      set split [string last / $pin]
      set name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      set net [$iterm getNet]
      eco_unroute $net
      if {$::eco_holding} {
        lappend ::eco_cut_pins [list $iterm $net]
        $iterm disconnect
        puts "eco: pin $pin cut from [$net getName] for the held route, since it had no access point"
      } else {
        puts "eco: unrouted [$net getName], since its pin $pin had no access point"
      }
    }
  }
}

# Join the pins that the held route cut off and unroute their nets, and keep the clock nets'
# wires in a file, so that the session cut_pins can route those nets with the clock nets free and
# compare the clock wires after it. A second detailed route in the held route's session stopped
# with DRT-0626 (guide loading failed) in a trial on run eco-b0-11's database, so that route
# runs in a session of its own.
proc eco_join_cut_pins {label wires} {
  if {![llength $::eco_cut_pins]} {
    return
  }
  foreach item $::eco_cut_pins {
    lassign $item iterm net
    $iterm connect $net
    eco_unroute $net
  }
  puts "eco: $label: [llength $::eco_cut_pins] cut pins joined again, their nets left for the session cut_pins"
  set ::eco_cut_pins {}
  set out [open $::results/5_eco_cut_pins_$label.txt w]
  dict for {name data} $wires {
    puts $out [list $name [lindex $data 0]]
  }
  close $out
}

# Signal nets of the markers and of every cell within 1 um of one, which the next round may move
proc eco_marker_nets {markers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach name [lindex $markers 1] {
    dict set nets $name 1
  }
  set areas {}
  foreach {- x1 y1 x2 y2} [lindex $markers 2] {
    lappend areas [lmap value [list [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x2 + 1}] [expr {$y2 + 1}]] \
        {expr {round($value * $dbu)}}]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL"} {
            dict set nets [$net getName] 1
          }
        }
        break
      }
    }
  }
  set signal {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      lappend signal $net
    }
  }
  return $signal
}

# Cells that the router can reach only across a held clock wire. In run eco-b0-9 the first held
# route ended its ten passes at one M2 short between clock net clknet_leaf_714_clk and the output
# of slew buffer load_slew21338, which the slow-corner repair had placed under that clock's M2
# wire next to a flop's clock pin: the router cannot move the held wire, so rerouting the nets
# around the marker cannot mend it. Each marker between a held clock net and a signal net moves
# the signal net's logic cells within 0.5 um of it: placement blockages over their places (and
# over every place that an earlier round left), every other cell locked, the detailed placer
# legalizes them elsewhere, and their nets get new global routes. Cells on a clock net (flops,
# clock gates, clock buffers) never move. Returns the nets to route again.
set eco_clock_blocks {}
proc eco_move_off_clocks {drc label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![file exists $drc]} {
    return {}
  }
  set fin [open $drc]
  set text [read $fin]
  close $fin
  set cells {}
  foreach {- srcs x1 y1 x2 y2} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set held 0
    set signal {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $srcs] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set held 1
      } elseif {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        lappend signal $net
      }
    }
    if {!$held} {
      continue
    }
    lassign [lmap value [list [expr {$x1 - 0.5}] [expr {$y1 - 0.5}] [expr {$x2 + 0.5}] [expr {$y2 + 0.5}]] \
        {expr {round($value * $dbu)}}] ax1 ay1 ax2 ay2
    foreach net $signal {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
          continue
        }
        set clocked 0
        foreach pin [$inst getITerms] {
          set pin_net [$pin getNet]
          if {$pin_net ne "NULL" && [$pin_net getSigType] eq "CLOCK"} {
            set clocked 1
          }
        }
        set box [$inst getBBox]
        if {!$clocked && [$box xMax] >= $ax1 && [$box xMin] <= $ax2 && [$box yMax] >= $ay1 && [$box yMin] <= $ay2} {
          dict set cells [$inst getName] $inst
        }
      }
    }
  }
  if {![dict size $cells]} {
    return {}
  }

  global_route -start_incremental
  dict for {name inst} $cells {
    set box [$inst getBBox]
    lappend ::eco_clock_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set blockages {}
  foreach box $::eco_clock_blocks {
    lappend blockages [odb::dbBlockage_create $block {*}$box]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set status [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  if {$status} {
    error "eco: moving cells off held clock wires failed: $message"
  }
  # check_placement waits for eco_write, which runs it once the held route is over

  set nets {}
  dict for {name inst} $cells {
    lassign [$inst getLocation] x y
    puts "eco: $label: $name ([[$inst getMaster] getName]) moved off a held clock wire, to\
        ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  # The global router writes guides for the held clock nets too, with which the detailed router
  # would route them again
  foreach net [eco_clock_nets] {
    $net clearGuides
  }
  set out [open $::figures_file a]
  puts $out [list changes "$label route" 0 0 0 [dict size $cells] [dict size $nets]]
  close $out
  return [dict values $nets]
}

# Raw data of a net's wire, to compare a held net before and after the route
proc eco_wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

# Hold a clock net with its wires. A clock net without a non-default rule is held as an ordinary
# net without a global route: the detailed router keeps such a net's wires and routes the other
# nets around them under every rule of the layer. Runs eco-b0-9 to eco-b0-16 held every clock
# net as special wires instead, which the router keeps as well, but then keeps no corner-spacing
# or end-of-line rule against them: run signoff-b0-4 found 147 corner-spacing and 11 end-of-line
# markers between new signal wires and held clock wires on a route whose own count was 0, none
# of them on a root net. The six root nets, which carry the tree's double-spacing rule, stay
# special wires: held as ordinary nets in run eco-b0-17, the router applied their rule against
# the supply rails at their drivers and against the blockages beside them (eco_rule_bands), stood
# at 397 markers on them from its fourth pass to its tenth, and changed their wires, while the
# other 865 clock nets kept theirs. Returns the wire set aside, or NULL.
proc eco_hold_net {net} {
  $net clearGuides
  if {[$net getNonDefaultRule] eq "NULL"} {
    return NULL
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net setSpecial
  return $wire
}

proc eco_release_held {net wire} {
  if {$wire eq "NULL"} {
    return
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

# Shapes of a net's wire that are not vias, as {layer x1 y1 x2 y2}
proc eco_wire_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# Keep the spacing of the clock nets' non-default rules around their held wires. The tree's root
# nets carry a rule of twice the layer's spacing, which the router keeps while it routes them.
# Held as special wires, the rule no longer applies, and signal wires then come to the layer's
# spacing: in run eco-b0-15 the extracted capacitance of these root nets was 13 to 27% above A0's
# while that of the other clock nets was 2% below it, and the clock reached the port registers
# 7.8 ps (core_clk) and 11.4 ps (csr_clk) later. A blockage along each side of a held segment, as
# thick as the rule's spacing less the layer's, keeps signal wires where the rule kept them: a
# signal wire keeps the layer's spacing from the blockage. The blockage is no thicker than the
# layer's wire width, so that no wide-metal spacing applies to it. Only M4 and above, where the
# root nets run; on M2 and M3 they are short stubs to the cells' pins, where a blockage could
# cover a pin's access. A blockage that would come within the layer's spacing of a macro or
# port pin is left out, so that no pin loses its access.
proc eco_rule_bands {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set box [$iterm getBBox]
      lappend pins [list * [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set bands {}
  set skipped 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach box [eco_wire_boxes $net] {
      lassign $box layer x1 y1 x2 y2
      if {[$layer getRoutingLevel] < 4} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        continue
      }
      set spacing [$layer getSpacing]
      set thickness [expr {[$layer_rule getSpacing] - $spacing}]
      if {$thickness <= 0} {
        continue
      }
      if {$thickness > [$layer getWidth]} {
        error "eco: the rule [$rule getName] on [$layer getName] needs a band of $thickness, wider than the layer's wire"
      }
      if {$x2 - $x1 >= $y2 - $y1} {
        set sides [list [list $x1 [expr {$y1 - $thickness}] $x2 $y1] [list $x1 $y2 $x2 [expr {$y2 + $thickness}]]]
      } else {
        set sides [list [list [expr {$x1 - $thickness}] $y1 $x1 $y2] [list $x2 $y1 [expr {$x2 + $thickness}] $y2]]
      }
      foreach side $sides {
        lassign $side bx1 by1 bx2 by2
        set clear 1
        foreach pin $pins {
          lassign $pin pin_layer px1 py1 px2 py2
          if {($pin_layer eq "*" || $pin_layer eq [$layer getName])
              && $bx1 < $px2 + $spacing && $px1 - $spacing < $bx2 && $by1 < $py2 + $spacing && $py1 - $spacing < $by2} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          incr skipped
          continue
        }
        lappend bands [odb::dbObstruction_create $block $layer $bx1 $by1 $bx2 $by2]
      }
    }
  }
  puts "eco: [llength $bands] blockages keep the spacing of the clock nets' non-default rules,\
      $skipped left out next to pins"
  return $bands
}

proc eco_remove_bands {bands} {
  foreach band $bands {
    odb::dbObstruction_destroy $band
  }
}

# Markers of a checker report between a clock net and a signal net, as {layer x1 y1 x2 y2
# signal-nets}
proc eco_clock_markers {report} {
  set block [ord::get_db_block]
  set fin [open $report]
  set text [read $fin]
  close $fin
  set found {}
  foreach {- srcs x1 y1 x2 y2 layer} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set clock 0
    set signal {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $srcs] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name of a marker in $report"
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
      } elseif {[$net getSigType] eq "SIGNAL"} {
        lappend signal $name
      }
    }
    if {$clock && [llength $signal]} {
      lappend found [list $layer $x1 $y1 $x2 $y2 $signal]
    }
  }
  return $found
}

# The shapes of a via on a layer, the via placed with its outline's lower left corner at (x, y),
# as {x1 y1 x2 y2}
proc eco_via_boxes {via x y layer} {
  set outline [$via getBBox]
  set dx [expr {$x - [$outline xMin]}]
  set dy [expr {$y - [$outline yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    set box_layer [$box getTechLayer]
    if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
      lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $boxes
}

# Shapes of a held clock net on a layer, its vias' shapes on the layer included, as {x1 y1 x2 y2}: from its
# wire, or from its special wires when it is held as one
proc eco_clock_boxes {net layer} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend boxes {*}[eco_via_boxes $via [$shape xMin] [$shape yMin] $layer]
        } elseif {[[$shape getTechLayer] getName] eq $layer} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend boxes {*}[eco_via_boxes $via [$sbox xMin] [$sbox yMin] $layer]
      } elseif {[[$sbox getTechLayer] getName] eq $layer} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# A box less the boxes that overlap it, as a list of boxes: each overlap splits a box into the
# parts left, right, below and above it
proc eco_box_minus {box cuts} {
  set pieces [list $box]
  foreach cut $cuts {
    lassign $cut cx1 cy1 cx2 cy2
    set next {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$cx2 <= $x1 || $cx1 >= $x2 || $cy2 <= $y1 || $cy1 >= $y2} {
        lappend next $piece
        continue
      }
      set ox1 [expr {max($x1, $cx1)}]
      set ox2 [expr {min($x2, $cx2)}]
      foreach part [list [list $x1 $y1 $ox1 $y2] [list $ox2 $y1 $x2 $y2] \
          [list $ox1 $y1 $ox2 [expr {max($y1, $cy1)}]] [list $ox1 [expr {min($y2, $cy2)}] $ox2 $y2]] {
        lassign $part px1 py1 px2 py2
        if {$px2 > $px1 && $py2 > $py1} {
          lappend next $part
        }
      }
    }
    set pieces $next
  }
  return $pieces
}

# Blockages around the markers between held clock wires and signal wires, on the marker's layer,
# for the route of their signal nets again. A marker spans only the gap between the two wires,
# often as a line of no width: the end-of-line marker of run eco-b0-18's second check lay on
# the top edge of a clock net's M3 line end, between it and the next track, and a blockage
# one grid thick there (as in that run's first clean-up route) left the next track open, so that
# the route put another signal net's wire on it at the same place. The blockage now covers the
# marker grown by the layer's pitch on every side, which holds the layer's end-of-line keep-out
# (31 nm on M2 and M3) and its corner spacing (20 nm), less the shapes of the held clock nets on
# that layer, which the blockage must not overlap. Every marker of every check so far gets
# blockages, so that a later try doesn't bring a wire back where an earlier one was. Returns
# {blockages nets}.
proc eco_marker_blocks {reports} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set clocks [eco_clock_nets]
  set clock_boxes {}
  set blocks {}
  set nets {}
  foreach report $reports {
    foreach marker [eco_clock_markers $report] {
      lassign $marker layer x1 y1 x2 y2 signal
      set tech_layer [$tech findLayer $layer]
      set grow [$tech_layer getPitch]
      lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] bx1 by1 bx2 by2
      set box [list [expr {$bx1 - $grow}] [expr {$by1 - $grow}] [expr {$bx2 + $grow}] [expr {$by2 + $grow}]]
      if {![dict exists $clock_boxes $layer]} {
        set boxes {}
        foreach net $clocks {
          lappend boxes {*}[eco_clock_boxes $net $layer]
        }
        dict set clock_boxes $layer $boxes
      }
      set cuts {}
      foreach clock_box [dict get $clock_boxes $layer] {
        lassign $clock_box cx1 cy1 cx2 cy2
        if {$cx2 > [lindex $box 0] && $cx1 < [lindex $box 2] && $cy2 > [lindex $box 1] && $cy1 < [lindex $box 3]} {
          lappend cuts $clock_box
        }
      }
      foreach piece [eco_box_minus $box $cuts] {
        lappend blocks [odb::dbObstruction_create $block $tech_layer {*}$piece]
      }
      foreach name $signal {
        dict set nets $name [$block findNet $name]
      }
    }
  }
  return [list $blocks [dict values $nets]]
}

# Signal nets to free for a clean-up route of the marked nets only: the signal nets given, and
# every signal net with a wire or via shape within the layer's pitch of a blockage over a marker,
# on the blockage's layer. In a trial on run eco-b0-21's first route, a route of the 4 signal nets
# of its check's markers alone ended at 23 violations, each between a blockage and the kept wire
# of another signal net. Nets with a non-default rule, the clock tree's root nets, keep their wires.
proc eco_block_nets {blocks nets} {
  set block [ord::get_db_block]
  set boxes {}
  foreach obstruction $blocks {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    set grow [$layer getPitch]
    dict lappend boxes [$layer getName] [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  set found {}
  foreach net $nets {
    dict set found [$net getName] $net
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"
        || [dict exists $found [$net getName]]} {
      continue
    }
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
          if {![dict exists $boxes $layer]} {
            continue
          }
          foreach box [dict get $boxes $layer] {
            lassign $box x1 y1 x2 y2
            if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
              set hit 1
              break
            }
          }
        }
      }
    }
    if {$hit} {
      dict set found [$net getName] $net
    }
  }
  return [dict values $found]
}

# The router's markers between the clean-up route's blockages over checker markers and held clock
# wires: a blockage of eco_marker_blocks abuts the clock wire whose marker it covers, and the
# router counts that as a short or an end-of-line marker between the blockage and the clock net
# (30 of the 30 markers after run eco-b0-18's second clean-up route, at commit 24816f7). Neither
# shape is the route's, and the blockages are removed after it, so such a marker is left out of
# the route's report and count, and the later check reads the design without them. A marker stays
# when any of its sources is a signal net, or when no blockage of the list touches it. Rewrites
# the report and returns the number left out.
proc eco_drop_block_markers {report blocks} {
  if {![file exists $report]} {
    return 0
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach blockage $blocks {
    set box [$blockage getBBox]
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set fin [open $report]
  set text [read $fin]
  close $fin
  set found [regexp -all -line {^violation type} $text]
  set markers [regexp -all -inline \
      {(violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)[^\n]*\n?)} $text]
  if {[llength $markers] != 8 * $found} {
    error "eco: [expr {$found - [llength $markers] / 8}] markers of $report could not be read"
  }
  set kept {}
  set dropped 0
  foreach {- marker srcs x1 y1 x2 y2 layer} $markers {
    set held 1
    foreach {- name} [regexp -all -inline {net:(\S+)} $srcs] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        set held 0
      }
    }
    set touched 0
    if {$held} {
      lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] mx1 my1 mx2 my2
      foreach box $boxes {
        lassign $box box_layer bx1 by1 bx2 by2
        if {$box_layer eq $layer && $mx1 <= $bx2 && $bx1 <= $mx2 && $my1 <= $by2 && $by1 <= $my2} {
          set touched 1
          break
        }
      }
    }
    if {$held && $touched} {
      incr dropped
    } else {
      append kept $marker
    }
  }
  set out [open $report w]
  puts -nonewline $out $kept
  close $out
  puts "eco: $dropped markers between blockages over checker markers and held clock wires left out of\
      [file tail $report]"
  return $dropped
}

# Route with the clock nets held (eco_hold_net): "changed", the nets that the repairs unrouted;
# "window", those and the signal nets within the window margin of the cells that the repairs of
# this route added, resized or moved; "all", every signal net; "markers", none besides those
# below; "clean", every signal net, around blockages over the markers against clock wires in the
# checker reports listed in $markers_file; "marked", around the same blockages, only the signal
# nets of those markers and the signal nets next to the blockages (eco_block_nets).
# A trial route of the 146 signal nets of such markers alone, on run eco-b0-16's database, stood
# at 281 violations from its sixth pass to its tenth, nearly all against the kept wires of other
# signal nets, while the full routes of that run ended at 0. With a router report in $markers_file for the other scopes, the signal nets
# around its markers and the nets of the cells moved off held clock wires are routed too. Every
# route of this kind runs in a session of its own, since the detailed router keeps its view of
# the design from one call to the next in a session: in runs eco-b0-9 to eco-b0-11 a marker stayed
# at the same place through four rounds in one session, while the cell whose pin it was on had
# moved away in the database after the first.
proc eco_held_route {label scope passes try {markers_file ""}} {
  set block [ord::get_db_block]
  set held [eco_clock_nets]
  # The blockages come from the wires before the root nets become special wires
  set bands [eco_rule_bands]
  set wires {}
  set special 0
  foreach net $held {
    dict set wires [$net getName] [list [eco_wire_data $net] [set wire [eco_hold_net $net]]]
    if {$wire ne "NULL"} {
      incr special
    }
  }
  puts "eco: $label: [llength $held] clock nets held, $special of them as special wires"
  set ::eco_holding 1
  if {$scope in {all clean}} {
    set count 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      eco_unroute $net
      incr count
    }
    puts "eco: $label: the wires of $count more signal nets removed, so that every signal net is routed again"
  }
  if {$scope eq "window"} {
    set moved {}
    if {[file exists $::moved_file]} {
      set fin [open $::moved_file]
      set moved [lsort -unique [split [string trim [read $fin]] "\n"]]
      close $fin
    }
    set window [eco_window_nets [eco_cell_boxes $moved] $::window_margin]
    foreach net $window {
      eco_unroute $net
    }
    puts "eco: $label: [llength $moved] cells new or moved, [llength $window] signal nets within\
        $::window_margin um of them unrouted"
  }
  set blocks {}
  if {$scope in {clean marked}} {
    lassign [eco_marker_blocks $markers_file] blocks nets
    puts "eco: $label, try $try: [llength $nets] signal nets of markers against held clock wires among them,\
        [llength $blocks] blockages over the markers of [llength $markers_file] checks"
    if {$scope eq "marked"} {
      set nets [eco_block_nets $blocks $nets]
      foreach net $nets {
        eco_unroute $net
      }
      puts "eco: $label, try $try: [llength $nets] signal nets of the markers and next to their blockages unrouted"
    }
  } elseif {$markers_file ne ""} {
    set nets [eco_marker_nets [eco_markers $markers_file]]
    set moved [eco_move_off_clocks $markers_file $label]
    foreach net [concat $nets $moved] {
      eco_unroute $net
    }
    puts "eco: $label, try $try: [llength $nets] signal nets around the markers of\
        [file tail $markers_file] and the [llength $moved] nets of cells moved off held clock wires unrouted"
  }

  set drc $::reports/5_eco_${label}_drc.rpt
  file delete -force $drc
  # Write the markers after every pass too, so that a route that does not converge can be read
  set route_args [list -output_drc $drc -drc_report_iter_step 1 -droute_end_iter $passes -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_ARGS)] && $::env(DETAILED_ROUTE_ARGS) ne ""} {
    lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
  }
  eco_detailed_route {*}$route_args
  if {[llength $blocks]} {
    eco_drop_block_markers $drc $blocks
  }
  set markers [eco_markers $drc]
  puts "eco: $label, try $try, $scope nets: [lindex $markers 0] routing violations"
  set out [open $::figures_file a]
  puts $out [list routing $label "try $try, $scope nets" [lindex $markers 0]]
  close $out
  if {[file exists $drc]} {
    file copy -force $drc $::reports/5_eco_${label}_try${try}_drc.rpt
  }

  set ::eco_holding 0
  eco_remove_bands [concat $bands $blocks]
  foreach net $held {
    eco_release_held $net [lindex [dict get $wires [$net getName]] 1]
  }
  eco_join_cut_pins $label $wires

  set changed 0
  foreach net $held {
    set data [lindex [dict get $wires [$net getName]] 0]
    if {[eco_wire_data $net] ne $data} {
      puts "eco: the wires of clock net [$net getName] changed"
      incr changed
    }
  }
  if {$changed} {
    error "eco: $label changed the wires of $changed clock nets"
  }
  puts "eco: $label: the wires of all [llength $held] clock nets are as before"
  if {![file exists $::results/5_eco_cut_pins_$label.txt] && ![design_is_routed]} {
    design_is_routed -verbose
    error "eco: $label left unrouted nets"
  }
  return [lindex $markers 0]
}

# Whether a cell is on the flow's don't-use list
proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The pins and ports of a net over a transition limit tighter than the constraints', or over
# their capacitance limit
proc eco_net_misses {net limit} {
  set names {}
  foreach pin [get_pins -of_objects $net] {
    dict set names [get_full_name $pin] 1
  }
  foreach port [get_ports -quiet -of_objects $net] {
    dict set names [get_full_name $port] 1
  }
  set_max_transition $limit [current_design]
  set_max_transition $limit [all_outputs]
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators -max_count 100000
  set report [utl::redirectStringEnd]
  set_max_transition $::max_transition [current_design]
  set_max_transition $::max_transition [all_outputs]
  set count 0
  foreach line [split $report "\n"] {
    if {[lindex $line end] eq "(VIOLATED)" && [dict exists $names [lindex $line 0]]} {
      incr count
    }
  }
  return $count
}

# Drive strength of an ASAP7 cell's size field: 2 for x2, 1.5 for x1p5, 0.67 for xp67
proc eco_drive {field} {
  set value [string map {p .} $field]
  if {[string index $value 0] eq "."} {
    set value 0$value
  }
  return $value
}

# The final repair: each transition or capacitance miss of the routed design is mended by sizing
# its net's driver up within its family (the same function, as BUF, INV or AO32, and the same
# threshold voltage), to the smallest size that keeps every pin of the net within the margin (%)
# of its limit on the loaded parasitics. Only the sized cells may move. A net whose driver has no
# larger size that mends it keeps its driver, and a buffer at its loads' centre drives the loads.
# A miss left after that stops the stage. Run eco-b0-22's first final
# repair stopped at an AO32x1 driver, when only buffers and inverters were sized, and run
# eco-b0-23's at an OR3x4, the largest OR3, whose net missed at SS by up to 2.3 ps.
proc eco_size_drivers {margin} {
  set limit [expr {$::max_transition * (1 - $margin / 100.0)}]
  set nets {}
  foreach name [eco_slew_violators] {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -of_objects $pin]
    } else {
      set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
    }
    dict set nets [get_full_name $net] $net
  }
  utl::redirectStringBegin
  report_check_types -max_capacitance -violators -max_count 100000
  set report [utl::redirectStringEnd]
  foreach line [split $report "\n"] {
    if {[lindex $line end] eq "(VIOLATED)"} {
      set pin [get_pins -quiet [lindex $line 0]]
      if {[llength $pin]} {
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
      }
    }
  }
  set sized 0
  set buffer {}
  dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "eco: final repair: net $name has [llength $driver] driver pins"
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![regexp {^([A-Z0-9]+)x(p?[0-9]+(?:p[0-9]+)?)f?_ASAP7_75t_(\w+)$} $master - kind size vt]} {
      error "eco: final repair: the driver [get_full_name $inst] of net $name is a $master, whose size is not read"
    }
    set candidates {}
    foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
      set cell_name [get_name $cell]
      if {[regexp {^[A-Z0-9]+x(p?[0-9]+(?:p[0-9]+)?)f?_} $cell_name - cell_size]
          && [eco_drive $cell_size] > [eco_drive $size] && ![eco_dont_use $cell_name]} {
        lappend candidates [list [eco_drive $cell_size] $cell_name]
      }
    }
    set done 0
    foreach candidate [lsort -real -index 0 $candidates] {
      replace_cell $inst [lindex $candidate 1]
      if {![eco_net_misses $net $limit]} {
        puts "eco: final repair: [get_full_name $inst] $master to [lindex $candidate 1], net $name within $limit ps"
        set done 1
        incr sized
        break
      }
    }
    if {!$done} {
      replace_cell $inst $master
      dict set buffer $name $net
    }
  }

  # Buffer the loads of each net that no size of its driver mends, at their centre, with the
  # smallest buffer from BUFx4 up that mends both nets. The resizer stops on extracted
  # parasitics read over estimates (EST-0104), so the buffers are chosen on placement estimates.
  if {[dict size $buffer]} {
    estimate_parasitics -placement
  }
  set block [ord::get_db_block]
  set buffers {}
  foreach cell [get_lib_cells */BUFx*_ASAP7_75t_L] {
    set cell_name [get_name $cell]
    if {[regexp {^BUFx(p?[0-9]+(?:p[0-9]+)?)f?_} $cell_name - cell_size] && [eco_drive $cell_size] >= 4
        && ![eco_dont_use $cell_name]} {
      lappend buffers [list [eco_drive $cell_size] $cell_name]
    }
  }
  set index 0
  dict for {name net} $buffer {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set x 0
    set y 0
    foreach load $loads {
      lassign [[[$block findITerm [get_full_name $load]] getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set micron [$block getDbUnitsPerMicron]
    set location [list [expr {$x / double([llength $loads]) / $micron}] \
        [expr {$y / double([llength $loads]) / $micron}]]
    incr index
    set candidates [lsort -real -index 0 $buffers]
    insert_buffer -net $net -load_pins $loads -buffer_cell [lindex $candidates 0 1] -location $location \
        -buffer_name final_buffer$index -net_name final_net$index
    set load_net [get_nets -of_objects [lindex $loads 0]]
    set inst [get_cells -of_objects [get_pins -of_objects $load_net -filter "direction == output"]]
    set done 0
    foreach candidate $candidates {
      replace_cell $inst [lindex $candidate 1]
      if {![eco_net_misses $net $limit] && ![eco_net_misses $load_net $limit]} {
        puts "eco: final repair: net $name buffered by [get_full_name $inst], a [lindex $candidate 1], at\
            [format "%.1f %.1f" {*}$location] um"
        set done 1
        break
      }
    }
    if {!$done} {
      error "eco: final repair: no buffer at the loads' centre mends net $name"
    }
  }
  puts "eco: final repair: [dict size $nets] nets with misses, $sized drivers sized, [dict size $buffer] nets\
      buffered"
}

# Repair transitions and capacitance with buffers only. Left free, repair_design buffered with
# HB1xp67 delay cells: two of them after a transposer flop took 89.5 ps and the path's setup
# slack at SS to -3.2 ps on the held full reroute of run eco-b0-8. Hold repair keeps them.
proc eco_repair_design {margin} {
  set delay_cells [get_lib_cells */HB*]
  set_dont_use $delay_cells
  repair_design -slew_margin $margin -cap_margin $margin -verbose
  unset_dont_use $delay_cells
}

# Start a repair: no fill, global routes of the database, extracted parasitics where a net is
# routed and global-route estimates where it is not
proc eco_open {spef} {
  remove_fillers
  global_route -start_incremental
  eco_parasitics $spef
  eco_constrain
  set_dont_use $::env(DONT_USE_CELLS)
}

# Parasitics: extracted where a net is routed, global-route estimates where it is not
proc eco_parasitics {spef} {
  # Once every net is detail-routed, the global router keeps no routes and the estimate stops
  # with EST-0005 (run eco-b0-8's routed database). Every net then has extracted parasitics,
  # and the nets that the repair adds are estimated from placement.
  if {[catch {estimate_parasitics -global_routing} message]} {
    if {![string match "*EST-0005*" $message]} {
      error $message
    }
    puts "eco: no global routes to estimate from, so new nets are estimated from placement"
    estimate_parasitics -placement
  }
  read_spef $spef
}

# Fill, connect the supplies and write the database
proc eco_write {odb} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $odb
}

switch $session {
  main {
    set script [file normalize [info script]]
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    # Thread count pinned, so that the router's passes repeat exactly: 14 of the machine's 15
    # cores, as the flow's own route, which peaked at 23.3 GB (run route-a0-3). The stage runs alone.
    set threads 14
    puts "eco: stepping B0, from $source_odb into $results"
    if {![file exists $source_odb]} {
      error "eco: no source database $source_odb"
    }
    file mkdir $results
    # ECO_RESUME=repair_fast starts the stage after the session repair_fast, from the database and
    # figures that the sessions up to it wrote, once a later session or the stage's own process
    # has stopped and before any later try of the first route has rewritten that database. The
    # stage's script must not change while a session runs: openroad reads it as
    # it goes, and the session repair_fast of run eco-b0-22 wrote its database and then stopped on
    # the edited file's text. ECO_RESUME=repair_final starts it at the first final repair, from the
    # database, parasitics and figures of the checks and the timing after them, where that repair
    # stopped without writing (run eco-b0-22, at a driver that it could not size then).
    set resume [expr {[info exists ::env(ECO_RESUME)] ? $::env(ECO_RESUME) : ""}]
    set earlier [list $source_spef $repair_odb $repair_spef $routed_odb $figures_file \
        $results/5_eco_moved_first.txt]
    set later [list $target_odb $target_sdc $routed_spef $route_spef $results/5_eco_cut_pins_last.txt \
        $results/5_eco_moved_last.txt {*}[glob -nocomplain $reports/5_eco_check_try*.rpt]]
    if {$resume eq ""} {
      lappend later {*}$earlier $results/5_eco_cut_pins_first.txt
    } elseif {$resume eq "repair_fast"} {
      foreach name $earlier {
        if {![file exists $name]} {
          error "eco: no [file tail $name] to resume after the session repair_fast"
        }
      }
      set fin [open $figures_file]
      set text [read $fin]
      close $fin
      # The figures of the sessions up to repair_fast stay, those of any later session go
      set kept {}
      foreach line [split $text "\n"] {
        lappend kept $line
        if {[regexp {^routing first \{try 1, all nets\} \d+$} $line]} {
          break
        }
      }
      if {![regexp {^routing first } [lindex $kept end]]} {
        error "eco: no first route in [file tail $figures_file] to resume after the session repair_fast"
      }
      set out [open $figures_file w]
      puts $out [join $kept "\n"]
      close $out
      puts "eco: resumed after the session repair_fast, from [file tail $routed_odb] and [file tail $figures_file]"
    } elseif {$resume eq "repair_final"} {
      foreach name [list $target_odb $target_sdc $route_spef $figures_file] {
        if {![file exists $name]} {
          error "eco: no [file tail $name] to resume at the first final repair"
        }
      }
      set fin [open $figures_file]
      set text [read $fin]
      close $fin
      if {![regexp -line {^figures after slow } $text] || ![regexp -line {^figures after fast } $text]} {
        error "eco: no timing after the checks in [file tail $figures_file] to resume at the first final repair"
      }
      if {[regexp -line {^changes \{final repair} $text]} {
        error "eco: [file tail $figures_file] holds a final repair already, so the stage cannot resume before it"
      }
      set resume_checks [regexp -all -line {^check \{try \d+\}} $text]
      if {!$resume_checks} {
        error "eco: no check in [file tail $figures_file] to resume at the first final repair"
      }
      set later {}
      puts "eco: resumed at the first final repair, after $resume_checks checks, from [file tail $target_odb]"
    } else {
      error "eco: ECO_RESUME $resume is neither repair_fast nor repair_final"
    }
    foreach name $later {
      file delete -force $name
    }

    # Run each session as its own openroad process
    proc eco_session {name} {
      set ::env(ECO_SESSION) $name
      puts "eco: session $name"
      set start [clock seconds]
      exec $::openroad -no_init -no_splash -threads $::threads -exit $::script >@ stdout 2>@ stderr
      set seconds [expr {[clock seconds] - $start}]
      puts [format "eco: session %s took %d:%02d" $name [expr {$seconds / 60}] [expr {$seconds % 60}]]
    }

    set start [clock seconds]
    # The markers against clock wires that a check found, from the figures file
    proc eco_check_markers {try} {
      set fin [open $::figures_file]
      set text [read $fin]
      close $fin
      foreach line [split $text "\n"] {
        if {[lindex $line 0] eq "check" && [lindex $line 1] eq "try $try"} {
          return [lindex $line 3]
        }
      }
      error "eco: no check try $try in $::figures_file"
    }

    # Transition and capacitance misses of the last timing after the routes, both corners
    proc eco_after_misses {} {
      set fin [open $::figures_file]
      set text [read $fin]
      close $fin
      set misses {}
      foreach line [split $text "\n"] {
        if {[lindex $line 0] eq "figures" && [lindex $line 1] eq "after"} {
          dict set misses [lindex $line 2] [expr {[lindex $line 8] + [lindex $line 9]}]
        }
      }
      if {[dict size $misses] != 2} {
        error "eco: no timing after the routes at both corners in $::figures_file"
      }
      return [tcl::mathop::+ {*}[dict values $misses]]
    }

    # The violations that the last try of a held route left, from the figures file
    proc eco_route_markers {label} {
      set markers ""
      set fin [open $::figures_file]
      foreach line [split [read $fin] "\n"] {
        if {[lindex $line 0] eq "routing" && [lindex $line 1] eq $label} {
          set markers [lindex $line 3]
        }
      }
      close $fin
      if {$markers eq ""} {
        error "eco: no route $label in $::figures_file"
      }
      return $markers
    }

    # The nets of pins that a held route cut off, routed in a session of its own
    proc eco_cut_pins {label} {
      if {[file exists $::results/5_eco_cut_pins_$label.txt]} {
        set ::env(ECO_ROUTE_LABEL) $label
        eco_session cut_pins
      }
    }

    # Later tries of a held route, each in a session of its own, while markers remain
    proc eco_reroute {label {tries ""}} {
      if {$tries eq ""} {
        set tries $::route_tries
      }
      eco_cut_pins $label
      for {set try 2} {$try <= $tries && [eco_route_markers $label]} {incr try} {
        set ::env(ECO_ROUTE_LABEL) $label
        set ::env(ECO_ROUTE_TRY) $try
        eco_session reroute
        eco_cut_pins $label
      }
    }

    # The setup slack at the slow corner on the first route's extraction, from the figures file
    proc eco_routed_setup {} {
      set fin [open $::figures_file]
      set text [read $fin]
      close $fin
      foreach line [split $text "\n"] {
        if {[lindex $line 0] eq "figures" && [lindex $line 1] eq "routed" && [lindex $line 2] eq "slow"} {
          return [lindex $line 3]
        }
      }
      error "eco: no timing of the first route at the slow corner in $::figures_file"
    }

    if {$resume eq ""} {
      foreach name {before repair_slow extract_repair repair_fast} {
        eco_session $name
      }
    }
    if {$resume ne "repair_final"} {
      # One later try of the first route, on the nets around its markers, with the cells of its
      # markers against held clock wires moved, and the route of its cut pins. Runs eco-b0-18 and
      # eco-b0-19 ended their first route with one violation each, and their last route moved one
      # slew buffer off a held clock wire.
      eco_reroute first $first_route_tries
      foreach name {extract_routed routed} {
        eco_session $name
      }
      # The last repair and the last route follow only where the first route has violations left or
      # misses setup at the slow corner. Otherwise the final repair after the checks sizes the
      # drivers of any transition or capacitance miss in place and routes their nets alone. In run
      # eco-b0-19 the first route left 2 transition misses at SS, and the last route took 57 minutes.
      set first_markers [eco_route_markers first]
      set routed_setup [eco_routed_setup]
      if {$first_markers || $routed_setup < 0} {
        puts "eco: first route: $first_markers routing violations, setup $routed_setup ps at SS, so the last\
            repair and the last route follow"
        eco_session repair_last
        eco_reroute last
        # Where the last route's later tries leave violations, every signal net is routed once more
        # before the stage gives up
        if {[eco_route_markers last]} {
          puts "eco: last route: [eco_route_markers last] routing violations after $route_tries tries, so every\
              signal net is routed again"
          set ::env(ECO_ROUTE_LABEL) last
          set ::env(ECO_ROUTE_TRY) full
          set ::env(ECO_ROUTE_SCOPE) all
          eco_session reroute
          unset ::env(ECO_ROUTE_SCOPE)
          eco_reroute last
        }
      } else {
        puts "eco: first route: 0 routing violations, setup $routed_setup ps at SS, so the stage goes on from it\
            without the last repair and route"
        file copy -force $routed_odb $target_odb
      }
    }
    # The router's checker with the clock nets ordinary again, and routes of the signal nets of
    # its markers against clock wires, until none is left
    # The clean-up routes reroute every signal net after the last repair, so the timing after
    # them is checked, and a final repair sizes the drivers of any transition miss in place and
    # routes their nets alone, followed by the checks again: run eco-b0-18 ended its second
    # clean-up route with output port l1_req_addr[45] at 100.39 ps at SS, where the last route
    # had left it under 95 ps.
    set check_try [expr {$resume eq "repair_final" ? $resume_checks : 0}]
    for {set round 0} {1} {incr round} {
      # A resume at the first final repair has its checks and timing after them
      if {$resume ne "repair_final" || $round > 0} {
        for {set tries 1} {1} {incr tries} {
          incr check_try
          set ::env(ECO_CHECK_TRY) $check_try
          eco_session check
          if {![eco_check_markers $check_try] || $tries > $check_tries} {
            break
          }
          # The clean-up route frees the signal nets of the markers and those next to the
          # blockages over them only. Each full clean-up route of run eco-b0-21 took 58 minutes.
          # A trial of this route on that run's first route and first check freed 15 signal nets
          # and ended at 0 violations, in 40 minutes on 8 threads beside another stage's full
          # route on 14; the same trial with the 4 signal nets of the markers alone ended at 23
          # violations, each between a blockage and another signal net's kept wire.
          # Where it leaves violations, every signal net is routed again around the same
          # blockages, in a session of its own.
          set ::env(ECO_CLEAN_SCOPE) marked
          eco_session clean
          if {[eco_route_markers last]} {
            puts "eco: clean-up route of the marked nets: [eco_route_markers last] routing violations, so every\
                signal net is routed again"
            set ::env(ECO_CLEAN_SCOPE) clean
            eco_session clean
          }
          unset ::env(ECO_CLEAN_SCOPE)
          eco_reroute last
        }
        foreach name {after_fast after_slow} {
          eco_session $name
        }
      }
      if {![eco_after_misses] || $round >= $final_rounds} {
        break
      }
      set ::env(ECO_FINAL_ROUND) [expr {$round + 1}]
      eco_session repair_final
      eco_reroute last
    }

    # Summary
    puts "eco: stepping B0, figures in ps; failing endpoints or pins in parentheses"
    puts [format "eco: %-7s %-5s %18s %18s %10s %11s %11s %7s" stage corner setup hold "hold TNS" transition capacitance cells]
    set fin [open $figures_file]
    set cells {}
    set changes {0 0 0 0 0}
    set routing {}
    foreach line [split [read $fin] "\n"] {
      if {[lindex $line 0] eq "figures"} {
        lassign $line - label corner setup setup_fails hold hold_fails hold_tns slews caps count
        puts [format "eco: %-7s %-5s %18s %18s %10s %11d %11d %7d" $label $corner "$setup ($setup_fails)" \
            "$hold ($hold_fails)" $hold_tns $slews $caps $count]
        dict set cells $label $count
      } elseif {[lindex $line 0] eq "changes"} {
        puts "eco: [lindex $line 1]: [lindex $line 2] added, [lindex $line 3] removed, [lindex $line 4] resized,\
            [lindex $line 5] moved, [lindex $line 6] nets rerouted"
        set changes [lmap total $changes count [lrange $line 2 end] {expr {$total + $count}}]
      } elseif {[lindex $line 0] eq "routing"} {
        puts "eco: route [lindex $line 1], [lindex $line 2]: [lindex $line 3] routing violations"
        dict set routing [lindex $line 1] [lindex $line 3]
      } elseif {[lindex $line 0] eq "check"} {
        puts "eco: check, [lindex $line 1]: [lindex $line 2] markers of the router's checker,\
            [lindex $line 3] of them against clock wires"
        set check_markers [lindex $line 3]
      }
    }
    close $fin
    lassign $changes added removed resized moved nets
    puts "eco: $added cells added, $removed removed, $resized resized, $moved moved, $nets nets rerouted;\
        cells [dict get $cells before] before, [dict get $cells after] after"
    set seconds [expr {[clock seconds] - $start}]
    puts [format "eco: done in %d:%02d" [expr {$seconds / 60}] [expr {$seconds % 60}]]
    # The routes after the first one (the last route, the clean-up routes and the final repair's
    # route) route its result again, so the latest of them gives the stage's count. The first
    # route's count is the stage's only where none of them ran, which needs it to have closed.
    set final_route [expr {[dict exists $routing last] ? "last" : "first"}]
    if {![dict exists $routing $final_route]} {
      error "eco: no count of the routes' routing violations"
    }
    if {[dict get $routing $final_route]} {
      error "eco: route $final_route ended with [dict get $routing $final_route] routing violations"
    }
    if {![info exists check_markers]} {
      error "eco: no count of the router's checker"
    }
    if {$check_markers} {
      error "eco: the router's checker found $check_markers markers against clock wires after the last clean route"
    }
    if {[set misses [eco_after_misses]]} {
      error "eco: $misses transition or capacitance misses remain after the final repair"
    }
  }

  before {
    # Extract A0 and time its fast corner
    eco_load $source_odb fast
    eco_extract $source_spef
    read_spef $source_spef
    eco_constrain
    eco_figures before fast
  }

  repair_slow {
    # Repair transitions, capacitance and hold at the slow corner
    set moved_file $results/5_eco_moved_first.txt
    eco_load $source_odb slow
    eco_open $source_spef
    eco_figures before slow
    set cells [eco_cells]
    set pins [eco_net_pins]

    # insert_buffer stops with a floating-point exception (in dpl::Opendp::pointOffMacro) until
    # the detailed placer has read the rows, so check_placement runs first
    check_placement
    eco_fix_outputs $port_margin port
    eco_swap_hold_cells
    eco_swap_port_hold_cells $setup_guard
    eco_repair_design $slew_margin
    repair_timing -hold -hold_margin $hold_margin -verbose
    eco_repair_design $slew_margin
    eco_legalize $cells
    eco_release $cells $pins "slow corner repair"
    write_db $repair_odb
  }

  extract_repair {
    # Extract the repaired design. Nets left unrouted keep no parasitics here.
    read_db $repair_odb
    eco_extract $repair_spef
  }

  repair_fast {
    # Repair hold at the fast corner, then route what both repairs changed
    set moved_file $results/5_eco_moved_first.txt
    eco_load $repair_odb fast
    eco_open $repair_spef
    eco_figures repair fast
    set cells [eco_cells]
    set pins [eco_net_pins]
    repair_timing -hold -hold_margin $hold_margin -verbose
    eco_legalize $cells
    eco_release $cells $pins "fast corner repair"
    eco_held_route first all $route_passes 1
    eco_write $routed_odb
  }

  extract_routed {
    read_db $routed_odb
    eco_extract $routed_spef
  }

  routed {
    # Time the first route on its extraction at the slow corner
    eco_load $routed_odb slow
    read_spef $routed_spef
    eco_constrain
    eco_figures routed slow
  }

  repair_last {
    # Repair transitions on the extracted route, and route the nets of that repair
    set moved_file $results/5_eco_moved_last.txt
    eco_load $routed_odb slow
    eco_open $routed_spef
    set cells [eco_cells]
    set pins [eco_net_pins]
    check_placement
    eco_fix_outputs $port_margin port_last
    eco_swap_hold_cells
    eco_repair_design $last_slew_margin
    # Setup at the slow corner, on the routed parasitics, only where it fails. Buffer removal
    # stays off, since it would take out hold buffers.
    if {[sta::worst_slack_cmd max] < 0} {
      puts "eco: setup fails at the slow corner, so the last repair repairs it too"
      repair_timing -setup -setup_margin 2 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
      eco_figures "setup repair" slow
    }
    eco_legalize $cells
    eco_release $cells $pins "last repair"
    # The last route routes every signal net again too. In run eco-b0-14 the route of the last
    # repair's nets and of those around the first route's marker, every other wire kept, stood at
    # 146 violations between signal nets from its fifth to its eighth pass, in one call, while the
    # first route of every signal net fell to one marker. The first route's report still moves
    # the cells of its markers against held clocks.
    eco_held_route last all $route_passes 1 $reports/5_eco_first_drc.rpt
    eco_write $target_odb
  }

  reroute {
    # A later try of a held route, on the nets around the markers of the try before, or on every
    # signal net
    set label $::env(ECO_ROUTE_LABEL)
    set scope [expr {[info exists ::env(ECO_ROUTE_SCOPE)] ? $::env(ECO_ROUTE_SCOPE) : "markers"}]
    set odb [expr {$label eq "first" ? $routed_odb : $target_odb}]
    read_db $odb
    remove_fillers
    eco_held_route $label $scope $route_passes $::env(ECO_ROUTE_TRY) $reports/5_eco_${label}_drc.rpt
    eco_write $odb
  }

  check {
    # The router's checker on the routed design, the clock nets ordinary ones
    set try $::env(ECO_CHECK_TRY)
    read_db $target_odb
    set report $reports/5_eco_check_try$try.rpt
    set count [eco_check_routes $report]
    set clock [llength [eco_clock_markers $report]]
    puts "eco: check, try $try: $count markers of the router's checker, $clock of them between a clock wire and\
        a signal wire"
    set out [open $figures_file a]
    puts $out [list check "try $try" $count $clock]
    close $out
  }

  repair_final {
    # Size the drivers of the transition and capacitance misses of the routed design in place, and
    # route their nets alone, the clock nets held
    eco_load $target_odb slow
    eco_open $route_spef
    set cells [eco_cells]
    set pins [eco_net_pins]
    eco_size_drivers $final_margin
    eco_legalize $cells
    eco_release $cells $pins "final repair $::env(ECO_FINAL_ROUND)"
    eco_held_route last changed $route_passes final$::env(ECO_FINAL_ROUND)
    eco_write $target_odb
  }

  clean {
    # Route the signal nets of the checks' markers against clock wires again, the clock nets held,
    # with blockages over every marker of the checks so far: the marked nets only (scope "marked")
    # or every signal net (scope "clean")
    set try $::env(ECO_CHECK_TRY)
    set scope $::env(ECO_CLEAN_SCOPE)
    read_db $target_odb
    remove_fillers
    set checks {}
    for {set index 1} {$index <= $try} {incr index} {
      lappend checks $reports/5_eco_check_try$index.rpt
    }
    eco_held_route last $scope $route_passes $scope$try $checks
    eco_write $target_odb
  }

  cut_pins {
    # Route the nets of the pins that the held route cut off, with the clock nets free, and check
    # that the clock wires are those of the file that the held route wrote
    set label $::env(ECO_ROUTE_LABEL)
    set odb [expr {$label eq "first" ? $routed_odb : $target_odb}]
    set wires_file $results/5_eco_cut_pins_$label.txt
    read_db $odb
    set block [ord::get_db_block]
    set drc $reports/5_eco_${label}_drc.rpt
    file delete -force $drc
    eco_detailed_route -output_drc $drc -verbose 1
    set markers [eco_markers $drc]
    puts "eco: $label, cut pins: [lindex $markers 0] routing violations"
    set out [open $figures_file a]
    puts $out [list routing $label "cut pins" [lindex $markers 0]]
    close $out
    set fin [open $wires_file]
    set changed 0
    set count 0
    foreach line [split [read $fin] "\n"] {
      if {$line eq ""} {
        continue
      }
      incr count
      if {[eco_wire_data [$block findNet [lindex $line 0]]] ne [lindex $line 1]} {
        puts "eco: the wires of clock net [lindex $line 0] changed"
        incr changed
      }
    }
    close $fin
    if {$changed} {
      error "eco: the route of the cut pins' nets changed the wires of $changed clock nets"
    }
    puts "eco: $label, cut pins: the wires of all $count clock nets are as before"
    if {![design_is_routed]} {
      design_is_routed -verbose
      error "eco: the route of the cut pins' nets left unrouted nets"
    }
    global_connect
    write_db $odb
    file delete $wires_file
  }

  after_fast {
    # Time the result at the fast corner, and write the SDC as the flow reads it, with scan_en
    # held again. Extraction changes the database's wires, so it runs on a copy in memory only.
    eco_load $target_odb fast
    eco_extract $route_spef
    read_spef $route_spef
    eco_constrain
    eco_figures after fast
    set_case_analysis 0 [get_ports scan_en]
    unset_path_exceptions -setup -from [get_ports scan_en]
    write_sdc -no_timestamp $target_sdc
  }

  after_slow {
    eco_load $target_odb slow
    read_spef $route_spef
    eco_constrain
    eco_figures after slow
  }

  default {
    error "eco: unknown session $session"
  }
}
