# ROUTED LAYOUT
# Macros, cells and signal wires up to Metal4, with the supply grid, Metal5
# and fill left out
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/Metal5" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 2.0 $::env(REPORTS_DIR)/6_routed.png
exit
