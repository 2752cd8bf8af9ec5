# Bianca-VLSU congestion picture of the routed design

# Route the tree's database globally again, as the route stage does, and draw the congestion map
read_db $::env(FLOW_RESULTS)/4_cts.odb
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -congestion_report_file $::env(FLOW_REPORTS)/route_congestion.rpt
gui::show "source $::env(BIANCA_FLOW)/congestion_view.tcl" false
