# Before repair of the placed design

# Free scan_en for repair. Held at 0 by case analysis, its net would be left unbuffered with
# a scan flop on every load.
unset_case_analysis [get_ports scan_en]
