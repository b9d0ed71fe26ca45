source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# TIMING AT THE SLOW CORNER
# Ideal clocks, with the SDC's derates and uncertainty
set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
puts [format "PLACED slow corner setup WNS %.3f ns TNS %.3f ns, fast corner hold WNS %.3f ns" $wns $tns $hold]
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/3_placed_setup_slow.rpt
report_checks -corner slow -path_delay max -through [get_pins */u_macro/*DOUT*] -group_path_count 4 \
  -format full_clock_expanded -digits 3 > $reports/3_placed_sram_read_slow.rpt
report_checks -corner slow -path_delay max -to [get_pins */u_macro/*] -group_path_count 4 \
  -format full_clock_expanded -digits 3 > $reports/3_placed_sram_input_slow.rpt
report_tns -digits 3 >> $reports/3_placed_setup_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_placed_electrical.rpt

# SIZE
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "PLACED %d cells, %.0f um2 of cells, %.0f um2 of macros, utilization %.1f%% of a %.0f um2 core" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]
report_design_area

# CONGESTION
# The route stays in this session; nothing is written back to the database.
source $::env(HOOKS_DIR)/route_layers.tcl
global_route -verbose -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/3_placed_congestion.rpt

# PICTURES
# The GUI takes over the log, so it comes last.
gui::show "source $::env(HOOKS_DIR)/placed_view.tcl" false
