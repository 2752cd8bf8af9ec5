# Bianca-VLSU hold and transition ECO

set source_odb $::env(ECO_SOURCE)
set results $::env(ECO_RESULTS)
set stepping A0
if {[info exists ::env(STEPPING)] && $::env(STEPPING) ne ""} {
  set stepping $::env(STEPPING)
}
set ::env(STEPPING) $stepping
set session [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : "main"}]
set reports [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : $results}]

set source_spef $results/5_eco_source.spef
set design_odb $results/5_eco_design.odb
set design_spef $results/5_eco_design.spef
set route_spef $results/5_eco_route.spef
set figures_file $results/5_eco_figures.txt
set target_odb $results/5_route.odb
set target_sdc $results/5_route.sdc

set moved_file $results/5_eco_moved.txt

set hold_margin 5
set slew_margin 5

# Margin around each new or moved cell in which the ECO route frees the nets too (um), and the
# router's passes in that route before the full route takes over
set window_margin 1.0
set window_passes 20

source [file join [file dirname [file normalize [info script]]] eco_route.tcl]

# Design, Liberty of one corner and layer RC. A generated clock's latency mixes the corners
# when several are loaded, so every session times one corner only.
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

# Read the functional SDC of the stepping, on the built tree. scan_en is freed, so that its
# paths to the SE pins are repaired for hold as the shift mode times them. Their setup belongs
# to the shift mode's 10 ns period, so this session alone drops it.
proc eco_constrain {} {
  set ::clock_tree_built 1
  read_sdc $::env(BIANCA_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# Put a buffer on a port's net, inside the core next to the port
proc eco_port_buffer {port} {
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
      -buffer_name [regsub -all {\W} $port _]_port
  puts "eco: buffer inserted at the $port port"
}

# Whether only buffers and hold buffers load an input port
proc eco_port_buffered {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return 0
    }
  }
  return 1
}

# Output ports whose own pin misses its transition limit
proc eco_slow_outputs {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set ports {}
  foreach line [split $report "\n"] {
    if {[lindex $line end] eq "(VIOLATED)"} {
      set port [get_ports -quiet [lindex $line 0]]
      if {[llength $port] && [get_property $port direction] eq "output"} {
        lappend ports [lindex $line 0]
      }
    }
  }
  return $ports
}

proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

proc eco_ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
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

# Print the corner's figures, list what fails, and keep a line for the summary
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
  if {$label ne "after"} {
    return
  }
  if {$setup_fails} {
    report_checks -path_delay max -slack_max 0 -group_path_count 20 -format end
  }
  if {$hold_fails} {
    report_checks -path_delay min -slack_max 0 -group_path_count 20 -format end
  }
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

# Legalize with every cell that the repair left alone held in place, so that only new and
# resized cells move. Where that finds no room, every cell may move.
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
    puts "eco: legalization around held cells failed ($message), so every cell may move"
    detailed_placement
  }
  check_placement
}

# Unroute every net whose pins changed or moved, route them globally, and record the changes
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
  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion -verbose

  set out [open $::moved_file a]
  foreach name $moved {
    puts $out $name
  }
  close $out

  set moved_only [expr {[llength $moved] - $added - $resized}]
  puts "eco: $label: $added cells added, $removed removed, $resized resized, $moved_only moved, [dict size $nets] nets rerouted"
  set out [open $::figures_file a]
  puts $out [list changes $label $added $removed $resized $moved_only [dict size $nets]]
  close $out
}

# Route every net without wires, every other net keeping its wires. The router can stop at a
# pin that has no access point (DRT-1231) on a net that the repair never touched: unroute that
# net too and route again.
proc eco_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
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
    if {$attempt == 5 || [llength $pins] == 0} {
      error $message
    }
    foreach {- pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      eco_unroute $net
      puts "eco: unrouted [$net getName], since its pin $pin had no access point"
    }
  }
}

# Start a repair: no fill, global routes of the database, extracted parasitics where a net is
# routed and global-route estimates where it is not
proc eco_open {spef} {
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_spef $spef
  eco_constrain
  set_dont_use $::env(DONT_USE_CELLS)
}

switch $session {
  main {
    set script [file normalize [info script]]
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
    puts "eco: stepping $stepping, from $source_odb into $results"
    if {![file exists $source_odb]} {
      error "eco: no source database $source_odb"
    }
    file mkdir $results
    foreach name [list $target_odb $target_sdc $figures_file $moved_file $source_spef $design_odb $design_spef $route_spef \
        $reports/5_eco_route_drc.rpt] {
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
    eco_session before
    eco_session design
    eco_session extract
    eco_session route
    eco_session after

    # Summary
    puts "eco: stepping $stepping, figures in ps; failing endpoints or pins in parentheses"
    puts [format "eco: %-7s %-5s %18s %18s %10s %11s %11s %7s" stage corner setup hold "hold TNS" transition capacitance cells]
    set fin [open $figures_file]
    set cells {}
    set changes {0 0 0 0 0}
    foreach line [split [read $fin] "\n"] {
      if {[lindex $line 0] eq "figures"} {
        lassign $line - label corner setup setup_fails hold hold_fails hold_tns slews caps count
        puts [format "eco: %-7s %-5s %18s %18s %10s %11d %11d %7d" $label $corner "$setup ($setup_fails)" \
            "$hold ($hold_fails)" $hold_tns $slews $caps $count]
        dict set cells $label $count
      } elseif {[lindex $line 0] eq "changes"} {
        set changes [lmap total $changes count [lrange $line 2 end] {expr {$total + $count}}]
      } elseif {[lindex $line 0] eq "routing"} {
        set markers [lindex $line 1]
      } elseif {[lindex $line 0] eq "route"} {
        lassign $line - mode route_cells route_nets route_markers
        puts "eco: $mode route: $route_cells cells new or moved, $route_nets more nets unrouted,\
            $route_markers routing violations"
      }
    }
    close $fin
    lassign $changes added removed resized moved nets
    puts "eco: $added cells added, $removed removed, $resized resized, $moved moved, $nets nets rerouted;\
        cells [dict get $cells before] before, [dict get $cells after] after; $markers routing violations"
    set seconds [expr {[clock seconds] - $start}]
    puts [format "eco: done in %d:%02d" [expr {$seconds / 60}] [expr {$seconds % 60}]]
    if {$markers} {
      error "eco: the route ended with $markers routing violations"
    }
  }

  before {
    # Extract the source and time its fast corner
    eco_load $source_odb fast
    eco_extract $source_spef
    read_spef $source_spef
    eco_constrain
    eco_figures before fast
  }

  design {
    # Repair transitions, capacitance and hold at the slow corner
    eco_load $source_odb slow
    eco_open $source_spef
    eco_figures before slow
    set cells [eco_cells]
    set pins [eco_net_pins]

    # Buffer scan_en at its port, which buffer_ports skipped in the flow because the flow holds
    # it by case analysis. Buffer each output port that misses its transition limit there too,
    # since repair_design leaves the wire from the last cell to the port alone. insert_buffer
    # stops with a floating-point exception (in dpl::Opendp::pointOffMacro) until the detailed
    # placer has read the rows, so check_placement runs first.
    check_placement
    if {![eco_port_buffered scan_en]} {
      eco_port_buffer scan_en
    }
    foreach port [eco_slow_outputs] {
      eco_port_buffer $port
    }
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose
    eco_legalize $cells
    eco_release $cells $pins "slow corner repair"
    write_db $design_odb
  }

  extract {
    # Extract the repaired design. Nets left unrouted keep no parasitics here.
    read_db $design_odb
    eco_extract $design_spef
  }

  route {
    # Repair hold at the fast corner
    eco_load $design_odb fast
    eco_open $design_spef
    eco_figures design fast
    set cells [eco_cells]
    set pins [eco_net_pins]
    repair_timing -hold -hold_margin $hold_margin -verbose
    eco_legalize $cells
    eco_release $cells $pins "fast corner repair"

    # Route the nets that the repairs changed, and the signal nets around the new and moved cells,
    # every other wire kept. An incremental route of only the changed nets (run eco-a0-1) stayed
    # at 66 shorts for 60 iterations around the new slew buffers, in space that the router could
    # not open while every other wire stayed. Where this route still ends with violations, every
    # net is routed again from its global route, as the flow's route converged.
    set route_args [list -output_drc $reports/5_eco_route_drc.rpt -verbose 1]
    if {[info exists ::env(DETAILED_ROUTE_ARGS)] && $::env(DETAILED_ROUTE_ARGS) ne ""} {
      lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
    }
    set moved {}
    if {[file exists $moved_file]} {
      set fin [open $moved_file]
      set moved [lsort -unique [split [string trim [read $fin]] "\n"]]
      close $fin
    }
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}
          && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unrouted
      }
    }
    set route_mode none
    if {$unrouted || [llength $moved]} {
      # A0 keeps no clock wire, so clock nets are freed as well, and the clock tree's root nets
      # always. The window routes of runs eco-a0-6 and eco-a0-7 kept the root nets' wires, without
      # their global routes, and stood at 19 and 18 spacing violations on M1 and M2 from the fourth
      # pass on. The 18 of run eco-a0-7 each lie between a root net and a supply rail or a signal
      # net. The router's checker finds no marker on a root net in the full route of the same
      # design, where the router routes the root nets with their rule.
      set window [eco_window_nets [eco_cell_boxes $moved] $window_margin {SIGNAL CLOCK}]
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
          lappend window $net
        }
      }
      foreach net $window {
        eco_unroute $net
      }
      puts "eco: [llength $moved] cells new or moved, $unrouted nets changed, [llength $window] signal and clock\
          nets within $window_margin um of the cells and root nets unrouted too"
      set route_mode window
      eco_route {*}$route_args -drc_report_iter_step 1 -droute_end_iter $window_passes
      set markers [lindex [eco_markers $reports/5_eco_route_drc.rpt] 0]
      puts "eco: window route: $markers routing violations"
      set out [open $figures_file a]
      puts $out [list route window [llength $moved] [llength $window] $markers]
      close $out
      if {$markers} {
        set route_mode full
        set count 0
        foreach net [[ord::get_db_block] getNets] {
          if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
          }
        }
        puts "eco: the window route ended with $markers violations, so the wires of all $count nets are removed\
            for a full route"
        eco_route {*}$route_args
        set out [open $figures_file a]
        puts $out [list route full 0 $count [lindex [eco_markers $reports/5_eco_route_drc.rpt] 0]]
        close $out
      }
    } else {
      puts "eco: the repairs changed no cell and no net, so every wire stays"
    }
    set iterations [expr {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 5}]
    for {set iteration 0} {$iteration < $iterations && [check_antennas]} {incr iteration} {
      set cells [eco_cells]
      repair_antennas
      foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $cells [$inst getName]]} {
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
              eco_unroute [$iterm getNet]
            }
          }
        }
      }
      eco_route {*}$route_args
    }
    check_antennas -report_file $reports/5_eco_antennas.log
    if {![design_is_routed]} {
      puts "eco: the design has unrouted nets"
      design_is_routed -verbose
    }
    set markers 0
    if {[file exists $reports/5_eco_route_drc.rpt]} {
      set fin [open $reports/5_eco_route_drc.rpt]
      set markers [regexp -all -line {^violation type} [read $fin]]
      close $fin
    }
    puts "eco: $markers routing violations"
    set out [open $figures_file a]
    puts $out [list routing $markers]
    close $out

    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    write_db $target_odb

    # Extraction changes the database's wires, so it comes after the write
    eco_extract $route_spef
    read_spef $route_spef
    eco_figures after fast

    # Write the SDC as the flow reads it, with scan_en held again
    set_case_analysis 0 [get_ports scan_en]
    unset_path_exceptions -setup -from [get_ports scan_en]
    write_sdc -no_timestamp $target_sdc
  }

  after {
    # Time the routed result at the slow corner
    eco_load $target_odb slow
    read_spef $route_spef
    eco_constrain
    eco_figures after slow
  }

  default {
    error "eco: unknown session $session"
  }
}
