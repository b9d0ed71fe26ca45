# Compares the flow's placement estimate of each net's wire capacitance with
# a routed extraction (SPEF), in bins of estimated capacitance. The ratios
# set the capacitance scale in flow/layer_rc.tcl.
# Usage: COMPARE_SPEF=... make compare-rc FLOW_DIR=... (through the flow's run target)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set scene [sta::find_scene slow]

# ESTIMATE
estimate_parasitics -placement
set nets [get_nets -hierarchical *]
set estimates [dict create]
foreach net $nets {
  dict set estimates [get_full_name $net] [$net wire_capacitance $scene max]
}

# EXTRACTION
read_spef -corner slow $::env(COMPARE_SPEF)
set bins {0 5e-15 20e-15 50e-15 1}
set counts [dict create]
set sum_estimate [dict create]
set sum_extracted [dict create]
set ratios [dict create]
foreach net $nets {
  set estimate [dict get $estimates [get_full_name $net]]
  set extracted [$net wire_capacitance $scene max]
  for {set i 0} {$i < [llength $bins] - 1} {incr i} {
    if {$estimate >= [lindex $bins $i] && $estimate < [lindex $bins [expr {$i + 1}]]} {
      if {![dict exists $counts $i]} {
        dict set sum_estimate $i 0.0
        dict set sum_extracted $i 0.0
      }
      dict incr counts $i
      dict set sum_estimate $i [expr {[dict get $sum_estimate $i] + $estimate}]
      dict set sum_extracted $i [expr {[dict get $sum_extracted $i] + $extracted}]
      if {$estimate > 0} {
        dict lappend ratios $i [expr {$extracted / $estimate}]
      }
    }
  }
}

# RATIOS BY BIN
for {set i 0} {$i < [llength $bins] - 1} {incr i} {
  if {![dict exists $counts $i]} continue
  set sorted [lsort -real [dict get $ratios $i]]
  set count [llength $sorted]
  puts [format "RC COMPARE estimate %4.0f to %4.0f fF: %5d nets, estimated %7.1f pF, extracted %7.1f pF, ratio %.3f, median %.3f, 90th percentile %.3f" \
    [expr {[lindex $bins $i] * 1e15}] [expr {min([lindex $bins [expr {$i + 1}]] * 1e15, 9999)}] [dict get $counts $i] \
    [expr {[dict get $sum_estimate $i] * 1e12}] [expr {[dict get $sum_extracted $i] * 1e12}] \
    [expr {[dict get $sum_extracted $i] / [dict get $sum_estimate $i]}] \
    [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {int($count * 0.9)}]]]
}
