# Timing of the ECO's own paths at one corner, from the ECO's extraction:
# into and out of the new flip-flops, through the STATUS read and through
# the split buffers of the grid and correlator read data.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set corner $::env(CORNERS)
set spef $::env(RESULTS_DIR)/6_1_fill_$corner.spef
read_spef $spef
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
read_spef $spef
unset -nocomplain ::env(SCAN_ENABLE_FREE)

set flops {u_doppler/power_clipped$_DFF_P_ u_grid/saturated$_DFFE_PN0P_ u_fab_regs/grid_saturated$_DFFE_PN0P_ u_fab_regs/hrdata[7]$_DFF_PN0_}
set file $::env(REPORTS_DIR)/6_1_fill_eco_paths_$corner.rpt
file delete $file
foreach flop $flops {
  foreach delay {max min} {
    report_checks -to [get_pins $flop/D] -path_delay $delay -format end >> $file
    report_checks -from [get_pins $flop/CLK] -path_delay $delay -format end >> $file
  }
}
foreach split {eco_rdata_13_split eco_corr0_rdata_33_split eco_grid1_rdata_46_split} {
  foreach delay {max min} {
    report_checks -through [get_pins $split/X] -path_delay $delay -format end >> $file
  }
  report_checks -through [get_pins $split/X] -path_delay max -format full_clock_expanded -digits 3 >> $file
}
puts "ECO PATHS $corner written"
