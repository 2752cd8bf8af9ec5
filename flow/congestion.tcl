# Bianca-VLSU congestion at placement

# Route the placed design globally for its congestion report only; nothing is saved. It
# takes a quarter of an hour at this size, so it is a target of its own.
read_db $::env(FLOW_RESULTS)/3_place.odb
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $::env(FLOW_REPORTS)/3_place_congestion.rpt -verbose
