# Bianca-VLSU, stepping B0 (after the ECO): the specification's limits.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 48,000 cells.
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the IR-drop analysis: 1.5 mW per return-buffer macro, 1 mW per other macro.
[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeregfile_32x46 = 1.0

[timing]
max_slew_ns = 0.100

# Core clock, 850 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# CSR clock, 425 MHz, divided from the core clock.
[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.035]

# Scan shift clock, 100 MHz.
[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Register file ports, west edge.
[[timing.port]]
name = "rf_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# L1 data cache request, east edge.
[[timing.port]]
name = "l1_req_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# L1 data cache response, east edge.
[[timing.port]]
name = "l1_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# Issue and retire, north edge.
[[timing.port]]
name = "issue_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "retire_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# AXI4-Lite on the CSR clock, north edge.
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "csr_rst_n"
modes = ["func"]
input_ns = [0.0, 0.940]

# Scan ports in shift: 40% of the shift period on each side.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every other port: core reset, CSR clock enable, scan enable, and all ports in shift.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput on the workload of 8 fields x 64 bits. At TRANSPOSE_DEPTH 4, groups of
# 64-bit fields take two write beats, which halves the rate of one segment per cycle.
[[goal]]
figure = "bench_segs_per_kcycle"
min = 500

# Throughput of full blocks of 4 fields x 64 bits: one segment per cycle.
[[goal]]
figure = "bench_short_segs_per_kcycle_nf4"
min = 1000

# Replay window: first cache request at most 7 cycles after the first index beat.
[[goal]]
figure = "bench_idx_to_req_cycles"
max = 7

# Outline fixed at RTL freeze: 46% starting utilization, height 1.4 times the width.
[[goal]]
figure = "die_area_um2"
min = 22577
max = 22579
