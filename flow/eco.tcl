# Repairs the slew and capacitance limits that the routed design still
# breaks once extracted, and its hold margin. Only new and resized cells
# move, and only the nets on their pins are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB).odb $::env(ECO_DB).sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# From eco_extract.tcl at each corner's capacitance, in a session of its
# own, because extraction drops the router's patches from the database that
# it runs on.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_DB)_$corner.spef
}

# CONSTRAINTS ON THE EXTRACTED TREE
# The design comes with the placed design's constraints, and the port budgets
# are set again here from the extracted clock arrivals, as sign-off sets
# them. Those of the routed design name a reference register chosen from
# estimated arrivals, which left the fast corner's port hold 40 ps better
# than sign-off found it.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)

proc report_hold {stage} {
  foreach corner {slow fast} {
    puts [format "ECO %s: %s hold WNS %.3f ns, setup WNS %.3f ns" $stage $corner \
      [sta::worst_slack -min -corner $corner] [sta::worst_slack -max -corner $corner]]
  }
}
report_hold before

# Limits broken at the flow's corners, as report_check_types lists them.
# Fanout is left out: the flow counts antenna diodes as loads, and sign-off
# counts them as capacitance only.
proc report_limits {stage} {
  set file $::env(REPORTS_DIR)/$::env(ECO_OUT)_limits_$stage.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set count [llength [regexp -all -inline {VIOLATED} [read [set channel [open $file]]]]]
  close $channel
  puts "ECO $stage: $count pins over their slew or capacitance limits ($file)"
}
report_limits before

# NOTHING TO MEND
# A later round whose extraction shows no pin over its limits and hold
# above the target passes the stage on as it is.
set hold_target $::env(ECO_HOLD_TARGET_NS)
set report [open $::env(REPORTS_DIR)/$::env(ECO_OUT)_limits_before.rpt]
set over [llength [regexp -all -inline {VIOLATED} [read $report]]]
close $report
set hold_worst [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
if {$over == 0 && $hold_worst >= $hold_target} {
  puts [format "ECO nothing to mend: no pin over its limits, hold WNS %.3f ns" $hold_worst]
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
  orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
  exit
}

# REPAIR
# Each pin that the extraction puts over its slew or capacitance limit is
# mended where it is. A cell that drives such a pin is swapped for the next
# two drive strengths up, and an SRAM output pin, which has no drive of its
# own to change, gets a buffer outside the halo in front of it. repair_design
# is not used here: with some nets extracted and new ones estimated it put a
# buf_1 in front of a 900 um BIST net that the slow corner then read at 2 ns.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# Only the plain fillers come out. Decap cells stay where they are, since
# they were placed before detailed routing and are clean there.
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}
source $::env(HOOKS_DIR)/route_layers.tcl
global_route -start_incremental

set report [open $::env(REPORTS_DIR)/$::env(ECO_OUT)_limits_before.rpt]
set pins {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
    lappend pins $pin_name
  }
}
close $report

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set upsized {}
set buffered 0
foreach pin_name [lsort -unique $pins] {
  # The report gives the timer's names, without the database's escapes
  # (rdata[33] for rdata\[33\]), so the pin is found through the timer.
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "ECO no pin $pin_name in the design"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]

  # SRAM OUTPUT
  if {[[$driver_inst getMaster] isBlock]} {
    set loads {}
    foreach load [[$driver getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    lassign [$driver getAvgXY] found x y
    set box [$driver_inst getBBox]
    if {$y < ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMin] - $halo - 2 * $dbu}]
    } else {
      set y [expr {[$box yMax] + $halo + 2 * $dbu}]
    }
    insert_buffer -net [[$driver getNet] getName] -load_pins $loads -buffer_cell sg13g2_buf_4 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr buffered
    continue
  }

  # STRONGER DRIVER
  set name [$driver_inst getName]
  if {[lsearch -exact $upsized $name] >= 0} continue
  if {![regexp {^(.*_)(\d+)$} [[$driver_inst getMaster] getName] -> family strength]} continue
  set choice ""
  set steps 0
  foreach size {1 2 4 8 16} {
    if {$size <= $strength || $steps == 2} continue
    if {[[ord::get_db] findMaster $family$size] ne "NULL"} {
      set choice $family$size
      incr steps
    }
  }
  if {$choice eq ""} {
    puts "ECO $name ([[$driver_inst getMaster] getName]) has no stronger size, left as it is"
    continue
  }
  replace_cell $name $choice
  lappend upsized $name
}
puts "ECO [llength $upsized] drivers upsized, $buffered SRAM output pins buffered"

# HOLD FROM THE EXTRACTION
# repair_timing estimates again the parasitics of the nets it examines, and
# its estimate read the worst hold path 21 ps more hopeful than the
# extraction, so it stopped short of the target. Each endpoint under the
# target at either corner is first given a delay cell in front of its pin,
# chosen from the extracted slack, where setup leaves room for it.
set endpoints [dict create]
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e9}]
    if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
      dict set endpoints $pin $slack
    }
  }
}
set hold_cells 0
dict for {pin_name slack} $endpoints {
  set pin [get_pins $pin_name]
  set deficit [expr {$hold_target - $slack}]
  set cell [expr {$deficit > 0.06 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
  set room [get_property $pin slack_max]
  if {$room < 0.5} {
    puts [format "ECO %s hold %.3f ns left, setup %.3f ns too close" $pin_name $slack $room]
    continue
  }
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -net [[$iterm getNet] getName] -load_pins $pin -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_$::env(ECO_OUT)_$hold_cells -net_name eco_hold_net_$::env(ECO_OUT)_$hold_cells
  incr hold_cells
}
puts "ECO [dict size $endpoints] endpoints under the hold target, $hold_cells delay cells inserted"

# HOLD BY REPAIR
# Then repair_timing, for what the cells above did not reach. The new
# buffers' nets are estimated until the next round's extraction.
repair_timing -hold -hold_margin $hold_target -verbose
report_hold "after repair"

# DIODES AT THE MACROS
# A buffer that the repair put on a macro net leaves its gate without one.
source $::env(HOOKS_DIR)/macro_diodes.tcl
place_macro_diodes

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
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUT)_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
# New nets are estimated here; the sign-off extraction judges them.
report_limits after
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
