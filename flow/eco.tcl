# Repairs the slew and capacitance limits that the routed design still
# breaks once extracted. Only new and resized cells move, and only the nets
# on their pins are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_input.odb 6_0_eco_input.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# From eco_extract.tcl, in a session of its own, because extraction drops the
# router's patches from the database that it runs on.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_input.spef
}

# Limits broken at the flow's corners, as report_check_types lists them
proc report_limits {stage} {
  set file $::env(REPORTS_DIR)/6_0_eco_limits_$stage.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set count [llength [regexp -all -inline {VIOLATED} [read [set channel [open $file]]]]]
  close $channel
  puts "ECO $stage: $count pins over their slew, capacitance or fanout limits ($file)"
}
report_limits before

# REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
source $::env(HOOKS_DIR)/route_layers.tcl
global_route -start_incremental
repair_design -cap_margin 15 -slew_margin 15 -verbose

# PLACEMENT OF NEW AND RESIZED CELLS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO [llength $changed] new or resized cells"

# ROUTING OF THEIR NETS
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [dict size $nets] nets routed again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
# New nets are estimated here; the sign-off extraction judges them.
report_limits after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
