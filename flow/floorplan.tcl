# Bianca-VLSU pins, macros and keep-outs

source $::env(FLOW_PLAN)
set ::block [ord::get_db_block]
set ::tech [[ord::get_db] getTech]
set ::dbu [$::block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Return the ports of a bus, lowest bit first
proc bus_ports {bus} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      lappend found [list 0 $name]
    } elseif {[regexp "^${bus}\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
      lappend found [list $bit $name]
    }
  }
  if {![llength $found]} {
    utl::error FLW 901 "no port matches bus $bus"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Return the track coordinates of a layer across the edge's direction
proc edge_tracks {layer_name edge} {
  global track_cache
  if {![info exists track_cache($layer_name,$edge)]} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
    set track_cache($layer_name,$edge) [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  }
  return $track_cache($layer_name,$edge)
}

# Take the free track nearest to a coordinate
proc claim_track {layer_name edge position} {
  global tracks_used
  set tracks [edge_tracks $layer_name $edge]
  set target [um $position]
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $target} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    foreach index [list [expr {$low - $step}] [expr {$low + $step}]] {
      if {$index < 0 || $index >= [llength $tracks]} {
        continue
      }
      set key "$layer_name,$edge,$index"
      # Keep one free track between pins on a layer
      if {[info exists tracks_used($key)]} {
        continue
      }
      set tracks_used($key) 1
      set tracks_used($layer_name,$edge,[expr {$index - 1}]) 1
      set tracks_used($layer_name,$edge,[expr {$index + 1}]) 1
      return [expr {double([lindex $tracks $index]) / $::dbu}]
    }
  }
  utl::error FLW 902 "no free $layer_name track on the $edge edge near $position"
}

proc place_edge_pin {name layer_name edge position} {
  lassign [dict get $::floorplan_plan die] die_x0 die_y0 die_x1 die_y1
  set layer [$::tech findLayer $layer_name]
  set width [expr {double([$layer getWidth]) / $::dbu}]
  set length [expr {max(0.2, [$layer getArea] / $width)}]
  set track [claim_track $layer_name $edge $position]
  switch $edge {
    west  { set location [list [expr {$die_x0 + $length / 2}] $track]; set size [list $length $width] }
    east  { set location [list [expr {$die_x1 - $length / 2}] $track]; set size [list $length $width] }
    north { set location [list $track [expr {$die_y1 - $length / 2}]]; set size [list $width $length] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
}

# Place the scan ports above their chains' stripes first
foreach entry [dict get $::floorplan_plan scan] {
  lassign $entry name position
  place_edge_pin $name M5 north $position
}

# Spread each segment's buses evenly, in bit order, alternating its layers
foreach segment [dict get $::floorplan_plan pins] {
  set names {}
  foreach bus [dict get $segment buses] {
    lappend names {*}[bus_ports $bus]
  }
  set start [dict get $segment from]
  set span [expr {[dict get $segment to] - $start}]
  set layers [dict get $segment layers]
  set count [llength $names]
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {$start + ($i + 0.5) * $span / $count}]
    set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
    place_edge_pin [lindex $names $i] $layer_name [dict get $segment edge] $position
  }
}

# Fail on a port that no segment placed, so that the south edge stays empty
foreach bterm [$::block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 903 "port [$bterm getName] has no place in the floorplan plan"
  }
}

# Place each macro group on its slots, in bank order
foreach group [dict get $::floorplan_plan macros] {
  set master [dict get $group master]
  set instances {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend instances [$inst getName]
    }
  }
  set instances [lsort -dictionary $instances]
  set slots [dict get $group slots]
  if {[llength $instances] != [llength $slots]} {
    utl::error FLW 904 "[llength $instances] instances of $master for [llength $slots] slots"
  }
  foreach name $instances slot $slots {
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    utl::info FLW 905 "[dict get $group group]: $name at $x $y $orientation"
  }
}

# Keep M7 inside the top level's bands free of this block's signals
lassign [dict get $::floorplan_plan core] core_x0 core_y0 core_x1 core_y1
set m7 [$::tech findLayer M7]
foreach band [dict get $::floorplan_plan bands] {
  lassign $band x0 x1
  odb::dbObstruction_create $::block $m7 [um $x0] [um $core_y0] [um $x1] [um $core_y1]
}

# Leave half of the space in front of each macro's pins for hold buffers
foreach strip [dict get $::floorplan_plan blockages] {
  lassign $strip x0 y0 x1 y1 density
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density
}
