# Bianca-VLSU router checker markers

source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
set output $::env(MARKERS_OUTPUT)
set samples 3

read_db $::env(MARKERS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "markers: read $::env(MARKERS_ODB)"

# Run the checker in windows of the die, unless its report is to be read again
file mkdir $output
set report $output/markers.rpt
if {[info exists ::env(MARKERS_REUSE)] && [file exists $report]} {
  set fin [open $report]
  set count [regexp -all -line {^violation type} [read $fin]]
  close $fin
  puts "markers: $count markers read again from $report"
} else {
  set count [eco_check_routes $report]
  puts "markers: $count markers of the router's checker"
}

# Name the kind of each source of a marker
proc marker_source {token} {
  set block [ord::get_db_block]
  if {[regexp {^net:(.+)$} $token - name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "markers: no net $name"
    }
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      return supply
    }
    if {$type eq "CLOCK"} {
      return [expr {[$net getNonDefaultRule] eq "NULL" ? "clock" : "clock-root"}]
    }
    return signal
  }
  if {[regexp {^inst:(.+)$} $token - name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "markers: no instance $name"
    }
    return [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  }
  if {[regexp {^obs:} $token]} {
    return blockage
  }
  error "markers: unknown source $token"
}

# Cells under a box (um), as name:master
proc marker_cells {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] >= $x1 * $dbu && [$box xMin] <= $x2 * $dbu && [$box yMax] >= $y1 * $dbu && [$box yMin] <= $y2 * $dbu} {
      lappend found [$inst getName]:[[$inst getMaster] getName]
    }
  }
  return $found
}

# Wire shapes of the nets named, and supply shapes, on a layer within 0.1 um of a box (um), as
# net layer x1 y1 x2 y2 in um
proc marker_shapes {tokens layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grow 0.1
  set bx1 [expr {round(($x1 - $grow) * $dbu)}]
  set by1 [expr {round(($y1 - $grow) * $dbu)}]
  set bx2 [expr {round(($x2 + $grow) * $dbu)}]
  set by2 [expr {round(($y2 + $grow) * $dbu)}]
  set found {}
  foreach token $tokens {
    if {![regexp {^net:(.+)$} $token - name]} {
      continue
    }
    set net [$block findNet $name]
    set boxes {}
    if {[$net getWire] ne "NULL"} {
      set paths [odb::new_dbWirePathItr]
      set path [odb::new_dbWirePath]
      set path_shape [odb::new_dbWirePathShape]
      $paths begin [$net getWire]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {![$shape isVia]} {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    foreach box $boxes {
      lassign $box box_layer sx1 sy1 sx2 sy2
      if {$box_layer eq $layer && $sx2 >= $bx1 && $sx1 <= $bx2 && $sy2 >= $by1 && $sy1 <= $by2} {
        lappend found [format "%s %s %.3f %.3f %.3f %.3f" $name $box_layer [expr {double($sx1) / $dbu}] \
            [expr {double($sy1) / $dbu}] [expr {double($sx2) / $dbu}] [expr {double($sy2) / $dbu}]]
      }
    }
  }
  return $found
}

# Class each marker by rule, layer and the kinds of its sources
set fin [open $report]
set text [read $fin]
close $fin
set markers [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text]
if {[llength $markers] != 8 * $count} {
  error "markers: [expr {$count - [llength $markers] / 8}] markers could not be read"
}
set classes {}
foreach {- type srcs x1 y1 x2 y2 layer} $markers {
  set kinds [lsort [lmap token [split [string trim $srcs]] {marker_source $token}]]
  set key [list $type $layer [join $kinds +]]
  dict lappend classes $key [list $srcs $x1 $y1 $x2 $y2 $layer]
}

# Write the classes, largest first, with the first markers of each and the cells under them
set out [open $output/classes.txt w]
set rows {}
dict for {key items} $classes {
  lappend rows [list [llength $items] {*}$key]
}
puts $out [format "%6s  %-28s %-6s %s" markers rule layer sources]
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts $out [format "%6d  %-28s %-6s %s" {*}$row]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  lassign $row number type layer kinds
  puts $out "\n$type on $layer between $kinds: $number markers"
  foreach item [lrange [dict get $classes [list $type $layer $kinds]] 0 [expr {$samples - 1}]] {
    lassign $item srcs x1 y1 x2 y2 layer
    puts $out "  ($x1, $y1) - ($x2, $y2): $srcs"
    puts $out "    cells: [marker_cells $x1 $y1 $x2 $y2]"
    foreach shape [marker_shapes [split [string trim $srcs]] $layer $x1 $y1 $x2 $y2] {
      puts $out "    wire: $shape"
    }
  }
}
close $out
puts "markers: [dict size $classes] classes written to $output/classes.txt"
