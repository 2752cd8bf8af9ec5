# Clock tree

# Port budgets follow the built tree, so the SDC is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export BIANCA_SDC = $(BIANCA_PROJECT)/constraints/func.sdc
export PRE_CTS_TCL = $(BIANCA_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(BIANCA_FLOW)/cts_post.tcl

export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
