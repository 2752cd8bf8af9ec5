# Congestion view

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_heatmap Routing GridX 3
gui::set_heatmap Routing GridY 3
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 480 $::env(FLOW_IMAGE_PNG)
