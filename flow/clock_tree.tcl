# Bianca-VLSU clock tree helpers, sourced by flow/cts_pre.tcl and flow/cts_post.tcl

# The tree builder puts every clock gate on a tree of its own beside the register tree
# (clocked two levels ahead of the flops in the first run), and balances the CSR gate's branch
# with delay buffers that matched at one corner only. So the gates come off clk before the
# tree is built and are hung on the register tree afterwards, each at the level at which its
# sinks' arrival matches the flops'.
proc bianca_detach_gates {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clk [$block findNet clk]
  set strong [$db findMaster ICGx8DC_ASAP7_75t_L]
  set ::bianca_gates {}
  set macros 0
  foreach iterm [$clk getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }

    # Drive each macro's 25 fF clock pin within the clock-pin slew limit
    set gclk [[$inst findITerm GCLK] getNet]
    foreach load [$gclk getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        $inst swapMaster $strong
        incr macros
        break
      }
    }
    $iterm disconnect
    lappend ::bianca_gates [$inst getName]
  }
  if {$macros != 32 || [llength $::bianca_gates] != 33} {
    utl::error FLW 930 "$macros macro clock gates of [llength $::bianca_gates], 32 of 33 expected"
  }
  utl::info FLW 931 "clock tree: [llength $::bianca_gates] clock gates taken off clk"
}

# Register-tree buffers that drive flop clock pins
proc bianca_leaf_buffers {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf* $name] || [string match *csr_clk $name]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    foreach load [$out getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 932 "no leaf buffers of the register tree found"
  }
  return $leaves
}

# Buffers from a leaf up to the root, each with its input net
proc bianca_tree_path {leaf} {
  set path {}
  set inst $leaf
  while {$inst ne "NULL"} {
    set net [[$inst findITerm A] getNet]
    lappend path [list $inst $net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *buf* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
  }
  return $path
}

proc bianca_nearest {inst leaves} {
  lassign [$inst getLocation] gx gy
  set best {}
  set best_distance -1
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  return $best
}

# Clock arrival at a pin, late at the slow corner and early at the fast one
proc bianca_arrival {pin} {
  set pin [get_pins $pin]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc bianca_mean_arrival {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    lassign [bianca_arrival $pin] max min
    set late [expr {$late + $max}]
    set early [expr {$early + $min}]
  }
  set count [llength $pins]
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# Hang every gate first on the input of its nearest leaf buffer, then move it up the tree to
# the net that brings its sinks closest to the flops' mean arrival. Only the slow corner is
# read: with both corners loaded, the CSR clock's early arrival carries the slow latency up to
# its gate.
proc bianca_attach_gates {} {
  set block [ord::get_db_block]
  set leaves [bianca_leaf_buffers]
  set paths {}
  foreach name $::bianca_gates {
    set inst [$block findInst $name]
    set path [bianca_tree_path [bianca_nearest $inst $leaves]]
    [$inst findITerm CLK] connect [lindex $path 0 1]
    dict set paths $name $path
  }
  estimate_parasitics -placement

  # Flops' mean arrival
  set flop_pins {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flop_pins "[$inst getName]/CLK"
    }
  }
  lassign [bianca_mean_arrival $flop_pins] target_late target_early

  foreach name $::bianca_gates {
    set inst [$block findInst $name]
    set sinks {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] || [$load getSigType] eq "CLOCK"} {
        lappend sinks "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }

    # A gate with a tree of its own below it counts to that tree's sinks
    if {[llength $sinks] == 1 && ![string match *u_macro* [lindex $sinks 0]]} {
      set tree_pins {}
      foreach sink_inst [$block getInsts] {
        if {[string match SDFH* [[$sink_inst getMaster] getName]]} {
          set clock_net [[$sink_inst findITerm CLK] getNet]
          if {[string match *csr_clk* [$clock_net getName]]} {
            lappend tree_pins "[$sink_inst getName]/CLK"
          }
        }
      }
      set sinks $tree_pins
    }
    lassign [bianca_arrival "$name/CLK"] gate_late gate_early
    lassign [bianca_mean_arrival $sinks] sink_late sink_early
    set below_late [expr {$sink_late - $gate_late}]

    set best {}
    set best_error -1
    foreach step [dict get $paths $name] {
      lassign $step buffer net
      lassign [bianca_arrival "[$buffer getName]/A"] late early
      set error [expr {abs($late + $below_late - $target_late)}]
      if {$best_error < 0 || $error < $best_error} {
        set best_error $error
        set best $step
      }
    }
    lassign $best buffer net
    set clk_pin [$inst findITerm CLK]
    $clk_pin disconnect
    $clk_pin connect $net
    utl::info FLW 933 [format "clock tree: %s on %s, %d sinks, %.0f ps below the gate, %.0f ps off" \
        $name [$net getName] [llength $sinks] $below_late $best_error]
  }
  estimate_parasitics -placement
}
