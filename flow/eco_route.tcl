# Bianca-VLSU ECO routing

# Global routes set aside while the router runs, by net name
set eco_guides {}

# The router routes every net that has a global route, and would route all of them again. Set
# aside the global routes of each net that keeps its wire, so that only the nets without wires
# are routed, and give a net its global route back when it is unrouted.
proc eco_set_guides_aside {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set guides [$net getGuides]
    if {![llength $guides]} {
      continue
    }
    set saved {}
    foreach guide $guides {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend saved [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] \
          [$guide isConnectedToTerm]]
    }
    dict set ::eco_guides [$net getName] $saved
    $net clearGuides
  }
}

# Give back the global routes set aside, once the router has run, so that a database written
# after a held route keeps every net's global route for the later tries in sessions of their own.
# The trial of the first later try on run eco-b0-11's database wrote a database whose wired nets
# had none (the in-session rounds of that run had set them aside), and the next session found a
# net without wires and without a global route (DRT-0626, guide loading failed).
proc eco_restore_guides {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set count 0
  dict for {name saved} $::eco_guides {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getGuides]]} {
      continue
    }
    foreach item $saved {
      lassign $item layer via x1 y1 x2 y2 congested jumper term
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] \
          [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}] [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
    incr count
  }
  set ::eco_guides {}
  return $count
}

# Nets that the router would have to route but cannot: no wires and no global route. Stops the
# stage before the router does, with the nets named.
proc eco_check_guides {} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]
        || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    error "eco: [llength $missing] nets have neither wires nor a global route, among them\
        [lrange $missing 0 4]"
  }
}

proc eco_unroute {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] || ![dict exists $::eco_guides [$net getName]]} {
    return
  }
  set tech [[ord::get_db] getTech]
  foreach item [dict get $::eco_guides [$net getName]] {
    lassign $item layer via x1 y1 x2 y2 congested jumper term
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}] \
        [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

# Markers of the router's report, as {count nets boxes}
proc eco_markers {report} {
  if {![file exists $report]} {
    return {0 {} {}}
  }
  set fin [open $report]
  set text [read $fin]
  close $fin
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    dict set nets $name 1
  }
  set boxes [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
  return [list [regexp -all -line {^violation type} $text] [dict keys $nets] $boxes]
}

# Routing level of a wire shape, a via's being that of its bottom layer
proc eco_shape_level {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [[$via getBottomLayer] getRoutingLevel]
  }
  return [[$shape getTechLayer] getRoutingLevel]
}

# Whether a box overlaps one of the windows, kept in bins of the given size
proc eco_in_window {windows bin x1 y1 x2 y2} {
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {![dict exists $windows $x,$y]} {
        continue
      }
      foreach window [dict get $windows $x,$y] {
        lassign $window wx1 wy1 wx2 wy2
        if {$x1 < $wx2 && $wx1 < $x2 && $y1 < $wy2 && $wy1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

# Outlines of the cells named, as {x1 y1 x2 y2}
proc eco_cell_boxes {names} {
  set block [ord::get_db_block]
  set boxes {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Nets of the given signal types with a wire shape on M1 to M3 within the margin (um) of the
# boxes given. An ECO route frees these as well as the nets that the repair changed, so that the
# router has room at the pins of the new and moved cells. Nets with a non-default rule, the clock
# tree's root nets, keep their wires, as B0 holds them. All nets of the cells within 2 um of a
# cell were about 160 nets a cell in a trial on the globally routed design, too many for a route
# that is meant to be small.
proc eco_window_nets {boxes margin {types SIGNAL}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round($margin * $dbu)}]
  set bin [expr {4 * $dbu}]
  set windows {}
  set found {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set window [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    for {set x [expr {[lindex $window 0] / $bin}]} {$x <= [lindex $window 2] / $bin} {incr x} {
      for {set y [expr {[lindex $window 1] / $bin}]} {$y <= [lindex $window 3] / $bin} {incr y} {
        dict lappend windows $x,$y $window
      }
    }
  }

  # Nets whose wires cross the windows
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] ni $types || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[eco_shape_level $shape] <= 3} {
          set hit [eco_in_window $windows $bin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    if {$hit} {
      dict set found [$net getName] $net
    }
  }

  set nets {}
  dict for {name net} $found {
    lappend nets $net
  }
  return $nets
}

# The router's checker on the routed design, every net an ordinary one. The router kept no
# corner-spacing or end-of-line rule against clock wires held as special wires: run signoff-b0-4
# found 147 corner-spacing and 11 end-of-line markers, each between a new signal wire and a held
# clock wire, on a route whose own count was 0, and this checker found the same 158 on that
# database. The stage now holds the clock nets other than the root nets as ordinary nets
# (eco_hold_net), and this check shows whether the router kept those rules. The checker runs in windows of the die, each with a margin around it that it
# reads but does not report from, since one call on the whole die took 46 GB (run eco-b0-16's
# database); a window of 34 by 46 um took 8.6 GB and 20 s. A marker belongs to the window that
# holds its centre. Writes the markers in the router's report format and returns their count.
proc eco_check_routes {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set columns 4
  set rows 4
  set margin [expr {2 * $dbu}]
  set width [expr {([$die xMax] - [$die xMin] + $columns - 1) / $columns}]
  set height [expr {([$die yMax] - [$die yMin] + $rows - 1) / $rows}]
  set out [open $report w]
  set count 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x1 [expr {[$die xMin] + $column * $width}]
      set y1 [expr {[$die yMin] + $row * $height}]
      set x2 [expr {min($x1 + $width, [$die xMax])}]
      set y2 [expr {min($y1 + $height, [$die yMax])}]
      set window $report.window
      file delete -force $window
      drt::check_drc -box [list [expr {max($x1 - $margin, [$die xMin])}] [expr {max($y1 - $margin, [$die yMin])}] \
          [expr {min($x2 + $margin, [$die xMax])}] [expr {min($y2 + $margin, [$die yMax])}]] -output_file $window
      if {![file exists $window]} {
        error "eco: the router's checker wrote no report for the window ($x1 $y1 $x2 $y2)"
      }
      set fin [open $window]
      set text [read $fin]
      close $fin
      set found [regexp -all -line {^violation type} $text]
      set markers [regexp -all -inline \
          {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text]
      if {[llength $markers] != 8 * $found} {
        error "eco: [expr {$found - [llength $markers] / 8}] markers of the router's checker could not be read"
      }
      foreach {- type srcs mx1 my1 mx2 my2 layer} $markers {
        set cx [expr {($mx1 + $mx2) / 2.0 * $dbu}]
        set cy [expr {($my1 + $my2) / 2.0 * $dbu}]
        if {$cx < $x1 || $cx >= $x2 || $cy < $y1 || $cy >= $y2} {
          continue
        }
        puts $out "violation type: $type\n\tsrcs: $srcs\n\tbbox = ($mx1, $my1) - ($mx2, $my2) on Layer $layer"
        incr count
      }
    }
  }
  close $out
  file delete -force $report.window
  return $count
}
