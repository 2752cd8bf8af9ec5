# Scan flops in place of plain ones

source $::env(BIANCA_FLOW)/scan.tcl
scan_swap
