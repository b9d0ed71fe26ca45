# DECOUPLING
# Decap cells go into free row space after the last placement repair and
# before detailed routing, where the router sees their Metal1 and the kit's
# M1.b rule stays clean. Placed with the fillers after routing, they broke
# it beside some cells. The capacitance of each cell is that of an ngspice
# run of its kit netlist at typical (scripts/decap_capacitance.sh).
analyze_power_grid -net VDD
insert_decap -target_cap $::env(DECAP_TARGET_PF) -net VDD \
  -cells [list sg13g2_decap_8 $::env(DECAP_8_PF) sg13g2_decap_4 $::env(DECAP_4_PF)]
global_connect

set count 0
set capacitance 0.0
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_decap_8 { incr count; set capacitance [expr {$capacitance + $::env(DECAP_8_PF)}] }
    sg13g2_decap_4 { incr count; set capacitance [expr {$capacitance + $::env(DECAP_4_PF)}] }
  }
}
set line [format "DECAP %d cells, %.1f pF" $count $capacitance]
puts $line
set report [open $::env(REPORTS_DIR)/5_2_decap.rpt w]
puts $report $line
close $report
