include = "signoff/bianca_vlsu_a0.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/bianca_vlsu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bianca_vlsu/base/6_final.odb"
gds = "build/flow/results/asap7/bianca_vlsu/base/6_final.gds"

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
