# PLACED LAYOUT
# Cells, macros, blockages and pins without the supply grid, then the grid,
# then the RUDY congestion estimate.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 2.0 $::env(REPORTS_DIR)/3_placed.png

gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -resolution 2.0 $::env(REPORTS_DIR)/3_placed_grid.png

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY rebuild
gui::set_heatmap RUDY ShowLegend 1
save_image -resolution 2.0 $::env(REPORTS_DIR)/3_placed_rudy.png
gui::dump_heatmap RUDY $::env(REPORTS_DIR)/3_placed_rudy.csv
