# Synthesis

export VERILOG_FILES = $(BIANCA_PROJECT)/rtl/vlsu_pkg.sv \
    $(filter-out %/vlsu_pkg.sv,$(sort $(wildcard $(BIANCA_PROJECT)/rtl/*.sv)))
export SDC_FILE = $(BIANCA_PROJECT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# The transposer's selection loops unroll past slang's default limit of 4,000
export SYNTH_SLANG_ARGS = --unroll-limit=100000

TRANSPOSE_DEPTH ?= 4
export VERILOG_TOP_PARAMS = TRANSPOSE_DEPTH $(TRANSPOSE_DEPTH)

# Map for the slow corner. SLVT is loaded for repair but kept out of mapping (flow/dont_use.mk).
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Keep Yosys's own adders and skip its fine ABC pass: the stock FA/HA map is slow here
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Flat netlist, in which register names keep their module path
export SYNTH_HIERARCHICAL = 0

# The transposer's block buffers are flops, not memories
export SYNTH_MEMORY_MAX_BITS = 65536

# Macros: typical views only, read at both corners
SRAM_MASTERS = fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
