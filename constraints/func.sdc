# Bianca-VLSU functional mode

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

# Core clock, 850 MHz
create_clock -name core_clk -period 1176 [get_ports clk]

# CSR clock, 425 MHz, from the CSR clock gate, which passes every second core pulse
create_generated_clock -name csr_clk -source [get_ports clk] -master_clock core_clk \
    -edges {1 2 5} [get_pins {u_clock_reset.u_csr_gate.u_icg/GCLK}]

# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Scan enable is low in functional operation and at-speed capture
set_case_analysis 0 [get_ports scan_en]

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
set core_side [at_mean_arrival core_clk]
set csr_side [at_mean_arrival csr_clk]

# Register file, west edge
set rf_in [get_ports -filter "direction == input" rf_*]
set rf_out [get_ports -filter "direction == output" rf_*]
set_input_delay {*}$core_side -max 470 $rf_in
set_input_delay {*}$core_side -min 0 $rf_in
set_output_delay {*}$core_side -max 470 $rf_out
set_output_delay {*}$core_side -min 0 $rf_out

# L1 data cache request, east edge
set l1_req_in [get_ports -filter "direction == input" l1_req_*]
set l1_req_out [get_ports -filter "direction == output" l1_req_*]
set_input_delay {*}$core_side -max 530 $l1_req_in
set_input_delay {*}$core_side -min 0 $l1_req_in
set_output_delay {*}$core_side -max 530 $l1_req_out
set_output_delay {*}$core_side -min 0 $l1_req_out

# L1 data cache response, east edge
set l1_rsp_in [get_ports l1_rsp_*]
set_input_delay {*}$core_side -max 590 $l1_rsp_in
set_input_delay {*}$core_side -min 0 $l1_rsp_in

# Issue and retire, north edge
set north_in [get_ports -filter "direction == input" {issue_* retire_*}]
set north_out [get_ports -filter "direction == output" {issue_* retire_*}]
set_input_delay {*}$core_side -max 530 $north_in
set_input_delay {*}$core_side -min 0 $north_in
set_output_delay {*}$core_side -max 530 $north_out
set_output_delay {*}$core_side -min 0 $north_out

# Core reset, CSR clock enable and scan ports on the core clock
set control_in [get_ports {rst_n csr_clk_en scan_en scan_in*}]
set_input_delay {*}$core_side -max 530 $control_in
set_input_delay {*}$core_side -min 0 $control_in
set_output_delay {*}$core_side -max 530 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]

# AXI4-Lite and CSR reset on the CSR clock, north edge
set axil_in [get_ports -filter "direction == input" {axil_* csr_rst_n}]
set axil_out [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$csr_side -max 940 $axil_in
set_input_delay {*}$csr_side -min 0 $axil_in
set_output_delay {*}$csr_side -max 940 $axil_out
set_output_delay {*}$csr_side -min 0 $axil_out
