{
  "top": "bianca_vlsu",
  "files": [
    "rtl/vlsu_pkg.sv",
    "rtl/vlsu_clock_gate.sv",
    "rtl/vlsu_sram_2p.sv",
    "rtl/vlsu_clock_reset.sv",
    "rtl/vlsu_issue_queue.sv",
    "rtl/vlsu_index_fetch.sv",
    "rtl/vlsu_index_queue.sv",
    "rtl/vlsu_address_unit.sv",
    "rtl/vlsu_tag_tracker.sv",
    "rtl/vlsu_return_buffer.sv",
    "rtl/vlsu_transposer.sv",
    "rtl/vlsu_write_packer.sv",
    "rtl/vlsu_retire.sv",
    "rtl/vlsu_csr.sv",
    "rtl/bianca_vlsu.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "csr_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "bianca_vlsu_tb",
    "files": [
      "tb/vlsu_tb_pkg.sv",
      "tb/vlsu_tb_l1.sv",
      "tb/vlsu_tb_regfile.sv",
      "tb/vlsu_tb_axil.sv",
      "tb/bianca_vlsu_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=short +seed=2",
      "+test=width_change +seed=12",
      "+test=layout +seed=3",
      "+test=faults +seed=4",
      "+test=flush +seed=5",
      "+test=stall +seed=6",
      "+test=resets +seed=7",
      "+test=csr +seed=8",
      "+test=hazards +seed=9",
      "+test=cases",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vlsu_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
