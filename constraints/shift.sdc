# Bianca-VLSU scan shift mode

# Times in ps and loads in fF, as in the ASAP7 Liberty

# Stepping A0 unless STEPPING names another. B0 follows the hold and transition ECO.
set stepping A0
if {[info exists ::env(STEPPING)] && $::env(STEPPING) ne ""} {
    set stepping $::env(STEPPING)
}
if {$stepping ni {A0 B0}} {
    error "STEPPING is $stepping, not A0 or B0"
}
set hold_uncertainty [dict get {A0 5 B0 10} $stepping]
set max_transition [dict get {A0 150 B0 100} $stepping]

# Shift clock, 100 MHz. Every clock gate passes it while scan_en is high, the CSR gate too.
create_clock -name shift_clk -period 10000 [get_ports clk]

# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only. scripts/sram_derate.py gives the mean SS/TT and FF/TT delay
# ratios of LVT flop and buffer arcs (40 ps, 5.76 fF) as 1.377 and 0.761. An instance derate replaces
# the global one, so their delays take the ratios with the 5% OCV on top: late 1.45, early 0.72.
set sram_macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
set_timing_derate -late 1.45 -cell_delay $sram_macros
set_timing_derate -early 0.72 -cell_delay $sram_macros

# Scale the macros' setup times by the SS/TT ratio at every corner, since only the slow corner binds
# setup. Scale their hold times too where the corner is the slow one: sign-off names it in
# SIGNOFF_ROLE, and the flow's one-corner sessions set it. The flow's two-corner sessions repair hold
# at the fast corner, for which the typical hold time stands.
set_timing_derate -late 1.38 -cell_check $sram_macros
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "slow"} {
    set_timing_derate -early 1.38 -cell_check $sram_macros
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Transition limits
set_max_transition $max_transition [current_design]
set_max_transition -clock_path 100 [all_clocks]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift_side [at_mean_arrival shift_clk]

# Scan ports at the DFT budget, 40% of the shift period on each side. scan_en is left free
# so that its change from shift into capture is timed.
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$shift_side -max 4000 $scan_in
set_input_delay {*}$shift_side -min 0 $scan_in
set_output_delay {*}$shift_side -max 4000 [get_ports scan_out*]
set_output_delay {*}$shift_side -min 0 [get_ports scan_out*]

# Every functional port at the default budget
set functional_in [get_ports -filter "direction == input" {rf_* l1_* issue_* retire_* axil_* rst_n csr_rst_n csr_clk_en}]
set functional_out [get_ports -filter "direction == output" {rf_* l1_* issue_* retire_* axil_*}]
set_input_delay {*}$shift_side -max 530 $functional_in
set_input_delay {*}$shift_side -min 0 $functional_in
set_output_delay {*}$shift_side -max 530 $functional_out
set_output_delay {*}$shift_side -min 0 $functional_out
