# Bianca-VLSU timing model

source $::env(PLATFORM_TCL)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_OUTPUT)
set corner $::env(VIEWS_CORNER)

# Load this corner alone. With several corners loaded, a model can take another corner's
# clock latency.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
puts "views: read $::env(VIEWS_ODB), $corner corner"

# Copy the functional constraints without port drivers. write_timing_model counts a
# driver's delay into its port's arcs, and the clock's into every arc (4 to 24 ps on the
# inputs' setup and hold of the base layout), which the top level would then count a second time.
#
# Time the CSR ports against core_clk. write_timing_model writes arcs only against clocks
# defined on a port, so with csr_clk the axil_* and csr_rst_n ports get none. Without it,
# core_clk reaches the CSR registers through the clock gate with the same latency. Liberty
# arcs carry no cycle relation, so the CSR clock's two-cycle window is set at the top level.
set written [open $views/${design}_func.sdc]
set model_sdc $::env(VIEWS_RUN)/${design}_model_$corner.sdc
set copy [open $model_sdc w]
set clock_drivers 0
set csr_clocks 0
set csr_budgets 0
foreach line [split [read $written] "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    if {[string match {*\[get_ports {clk}\]} $line]} {
      incr clock_drivers
    }
    continue
  }
  if {[string match "create_generated_clock -name csr_clk *" $line]} {
    incr csr_clocks
    continue
  }
  if {[regexp {^set_(clock_uncertainty|propagated_clock|max_transition) .*\mcsr_clk\M} $line]} {
    continue
  }
  if {[regexp {^set_(input|output)_delay } $line]} {
    incr csr_budgets [regsub -all {\[get_clocks \{csr_clk\}\]} $line {[get_clocks {core_clk}]} line]
  }
  if {[regexp {\mcsr_clk\M} $line]} {
    error "no rule to move csr_clk onto core_clk in: $line"
  }
  puts $copy $line
}
close $written
close $copy
if {$clock_drivers != 1} {
  error "$clock_drivers driving cells found on clk in ${design}_func.sdc, expected one"
}
if {$csr_clocks != 1} {
  error "$csr_clocks definitions of csr_clk found in ${design}_func.sdc, expected one"
}
puts "views: csr_clk dropped, $csr_budgets CSR port budgets moved onto core_clk"

# Read the constraints, then the parasitics
read_sdc $model_sdc
read_spef $views/$design.spef
puts "views: read $model_sdc and the parasitics"

# Write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: $corner timing model written"
