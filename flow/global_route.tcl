# This file is both PRE_GLOBAL_ROUTE_TCL and POST_GLOBAL_ROUTE_TCL: it sets
# the layers before the first route and reports once the routes exist.
if {![grt::have_routes]} {

  # ROUTING LAYERS
  # Signals on Metal2 to Metal5 with Metal2 and Metal3 kept clear for pin
  # access.
  source $::env(HOOKS_DIR)/route_layers.tcl

  # DIODES AT THE MACROS
  source $::env(HOOKS_DIR)/macro_diodes.tcl
  place_macro_diodes
  global_connect
  detailed_placement

} else {

  # TIMING AT GLOBAL ROUTE
  set report [open $::env(REPORTS_DIR)/5_global_route_corners.rpt w]
  foreach corner {slow fast} {
    set line [format "GRT %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts $line
    puts $report $line
  }

  # ANTENNAS LEFT
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_global_route_antennas.log]
  puts $report "GRT antenna nets left after repair: $violations"
  puts "GRT antenna nets left after repair: $violations"
  close $report
}
