# Bianca-VLSU power grid

source $::env(FLOW_PLAN)
lassign [dict get $::floorplan_plan core] core_x0 core_y0 core_x1 core_y1
set period [dict get $::floorplan_plan band_period]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, fed from the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps on M5 and M6
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Two M7 pairs in each period, one on each side of the top level's band, so that no power via
# lands on M7 inside a band. Straps under a band are fed through M6 from outside it. The second
# pairs also feed the free strip east of the last band, whose channel between the east macro
# column and the east pins was fed through M6 alone. M7 takes only the widths of its width
# table, up to 0.544 um, so the straps are doubled rather than widened.
set m7_span [expr {2 * 0.544 + 0.256}]
foreach position {1 5} {
  set m7_offset [expr {$period * $position / 6.0 - $m7_span / 2.0}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $period -offset $m7_offset
}

# Mesh on M8 and M9, with M8 at half the pitch of M9. M8 is at most 2 um wide.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0

# Vias. V6 and V8 arrays need wider cut pitches than pdngen's default to meet the rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: M5 straps over their M4 supply rails
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
