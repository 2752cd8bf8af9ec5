# Bianca-VLSU mode constraints

source $::env(PLATFORM_TCL)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_OUTPUT)
set mode $::env(VIEWS_MODE)

# Load both sign-off corners, so that the register that each port budget counts from lies
# near the mean clock arrival at both
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $views/$design.spef
}
puts "views: read $::env(VIEWS_ODB) and its parasitics"

# Read the mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
puts "views: read $::env(VIEWS_SDC), stepping $::env(STEPPING)"

# Write the constraints as read, with every reference register named
write_sdc -no_timestamp $views/${design}_$mode.sdc
puts "views: $mode constraints written"
