# Bianca-VLSU stage checks

set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
set database [dict get {floorplan 2_floorplan.odb place_global 3_3_place_gp.odb place 3_place.odb cts 4_cts.odb} $stage]
puts "check: $stage, mode $mode, $database"

set failures 0
proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

# Load the stage's database and the slow corner
read_db $::env(FLOW_RESULTS)/$database
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_*.lib* $lib_dir/asap7sc7p5t_*_SLVT_SS_*.lib* \
                   $lib_dir/fakeregfile_*.lib]] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
set block [ord::get_db_block]

# Read the mode's SDC, with the slow corner's macro checks. Any warning, such as a name that
# matches nothing, fails.
set ::env(SIGNOFF_ROLE) slow
set sdc $::env(FLOW_SDC_[string toupper $mode])
utl::redirectStringBegin
set status [catch {read_sdc $sdc} message]
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
if {$status} {
  fail "$sdc: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR|not found} $line]} {
    fail "$sdc: $line"
  }
}

# Every endpoint constrained, every register clocked, no loop or bad generated clock
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set setup_log [string trim [utl::redirectStringEnd]]

# Before placement the scan inputs are open, since the chains are stitched by location
if {$stage eq "floorplan"} {
  set lines {}
  foreach line [split $setup_log "\n"] {
    if {![regexp {/SI$} $line] && ![regexp {There are [0-9]+ unconstrained endpoints} $line]} {
      lappend lines $line
    }
  }
  set setup_log [string trim [join $lines "\n"]]
}
if {$setup_log ne ""} {
  puts $setup_log
  fail "check_setup in $mode reports the lines above"
}

if {$mode eq "func"} {
  # Macros inside the core, on the placement grid, apart from each other and held in place
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 16} {
    fail "[llength $macros] macros, expected 16"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      fail "macro $name is off the placement grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
  }

  # Every supply pin on its net, and each grid whole. Cells added by global placement are
  # connected by the database's rules only after detailed placement, so apply them here first.
  if {$stage eq "place_global"} {
    global_connect
  }
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
        if {$open_supplies <= 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$open_supplies > 10} {
    fail "$open_supplies supply pins are unconnected in all"
  }
  # Before detailed placement only the fixed instances count, since the cells are off their rows
  set floorplanning [expr {$stage in {floorplan place_global} ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$floorplanning} message]} {
      fail "power grid $net: $message"
    }
  }

  # Placement legal once cells are placed
  if {$stage ne "floorplan"} {
    set unplaced 0
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        incr unplaced
      }
    }
    if {$unplaced} {
      fail "$unplaced instances are not placed"
    }
    # Cells are legalized by detailed placement, so after global placement only the macros are held to it
    if {$stage ne "place_global" && [catch {check_placement -verbose} message]} {
      fail "check_placement: $message"
    }
  }
}

if {$failures} {
  puts "check: $stage $mode failed $failures checks"
  exit 1
}
puts "check: $stage $mode passed"
