# Times an ECO round's routed result at one corner, from its own extraction,
# with only that corner's libraries loaded. Run with CORNERS set to the one
# corner and ECO_DB to the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB).odb $::env(ECO_DB).sdc
set corner $::env(CORNERS)
set spef $::env(RESULTS_DIR)/$::env(ECO_DB)_$corner.spef
read_spef $spef

# CONSTRAINTS ON THE EXTRACTED TREE
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)

# The SDC sets the port loads after the parasitics were read, and the timer
# keeps the reduced nets of the first read until the SPEF is read again.
read_spef $spef

# SLACK
set stem $::env(REPORTS_DIR)/$::env(ECO_DB)_timing_$corner
set report [open $stem.rpt w]
set line [format "ECO TIMING %s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $::env(ECO_DB) $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $line
puts $report $line
close $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $stem.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $stem.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > ${stem}_paths.rpt
