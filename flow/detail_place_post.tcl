# After detailed placement

source $::env(FLOW_PLAN)
set block [ord::get_db_block]

# Hold the CSR clock gate where it was legalized, next to its pins
foreach inst [$block getInsts] {
  if {[string match [dict get $::floorplan_plan csr_gate_name] [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Connect the supply pins of every cell added since the grid was built
global_connect
