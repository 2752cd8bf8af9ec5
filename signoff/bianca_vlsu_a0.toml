include = "signoff/bianca_vlsu_a0.limits.toml"
design = "design.json"

# The RTL proof reads the whole flat design in Yosys, which took over 15 minutes here
patience = 3

[files]
synth = "build/flow/results/asap7/bianca_vlsu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bianca_vlsu/a0/6_final.odb"
gds = "build/flow/results/asap7/bianca_vlsu/a0/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's fakeregfile models have other ports than their LEF, so each has its own.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the chains are stitched after synthesis, by placement"

[power]
mode = "func"

# Bits that the interface specification defines but the block does not use
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are word-aligned, so the byte-offset bits of the AXI address are ignored"

[[allow]]
what = "unread_input"
names = ["axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]",
         "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "every writable field lies in bits 5:0 of byte lane 0, so the upper write data and strobes are ignored"

[[allow]]
what = "unread_input"
names = ["issue_op[121]", "issue_op[122]", "issue_op[123]", "issue_op[124]", "issue_op[125]", "issue_op[126]", "issue_op[127]"]
reason = "bits 127:121 of the operation word are reserved and must be zero"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the block answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

# Hand-off views, committed by make handoff, against those that make views has just built
[[rebuilt]]
committed = "handoff/a0/bianca_vlsu.lef"
built = "build/views/a0/bianca_vlsu.lef"

[[rebuilt]]
committed = "handoff/a0/bianca_vlsu_slow.lib"
built = "build/views/a0/bianca_vlsu_slow.lib"

[[rebuilt]]
committed = "handoff/a0/bianca_vlsu_fast.lib"
built = "build/views/a0/bianca_vlsu_fast.lib"
