# Bianca-VLSU scan insertion

# Swap every plain flop for its scan twin. ASAP7's SDFH has only QN, as DFFHQN has, so a
# swapped flop keeps its function and the chains invert from flop to flop.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "no scan_en net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_$flavour]
    set name [$inst getName]
    $inst rename "${name}__plain"
    set scan [odb::dbInst_create $block $twin $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  }

  # Fail on any register that would be left out of the chains
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DH|DL)} $master]} {
      utl::error FLW 911 "[$inst getName] ($master) has no scan twin"
    }
  }
  utl::info FLW 912 "scan: $swapped flops swapped for scan flops"
}

# Flops that take a reset port through buffers only: the first stages of the reset synchronizers
proc scan_reset_entries {} {
  set block [ord::get_db_block]
  set entries {}
  foreach port {rst_n csr_rst_n} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend entries $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  if {[llength $entries] == 0} {
    utl::error FLW 915 "no reset synchronizer found"
  }
  return $entries
}

# Stitch the scan flops into chains by location: equal stripes from west to east, each
# running down its western half and back up its eastern half, so that both ends of a
# chain lie at the north edge above its stripe
proc scan_stitch {chains} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total < $chains} {
    utl::error FLW 913 "only $total scan flops for $chains chains"
  }

  set entries [scan_reset_entries]
  set buffer [$db findMaster BUFx2_ASAP7_75t_L]
  set longest 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $stripe $half end]]
    set order [lmap entry [concat $down $up] {lindex $entry 2}]

    # Keep the synchronizers' first stages off the chain ends
    if {[lindex $order 0] in $entries} {
      utl::info FLW 916 "scan: [[lindex $order 0] getName] moved off the head of chain $chain"
      set order [lreplace $order 0 1 [lindex $order 1] [lindex $order 0]]
    }
    if {[lindex $order end] in $entries} {
      utl::info FLW 916 "scan: [[lindex $order end] getName] moved off the tail of chain $chain"
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    set longest [expr {max($longest, [llength $order])}]

    # Chain input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $source
    }

    foreach inst $order {
      [$inst findITerm SI] connect $source
      set output [$inst findITerm QN]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]__scan_qn"]
        $output connect $source
      }
    }

    # Chain output: a buffer from the last flop takes over the port from its tie
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    set tail [odb::dbInst_create $block $buffer "scan_tail_$chain"]
    [$tail findITerm A] connect $source
    [$tail findITerm Y] connect $port_net
    lassign [[lindex $order end] getLocation] x y
    $tail setLocation $x $y
    $tail setPlacementStatus PLACED
  }

  # Remove the ties that drove the scan outputs
  eliminate_dead_logic
  utl::info FLW 914 "scan: $total flops in $chains chains, longest $longest"
}
