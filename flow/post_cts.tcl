set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(HOOKS_DIR)/clock_arrival.tcl

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Buffer inputs and other loads below a clock net, through buffers only
proc clock_tree {net} {
  set buffers {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend buffers $iterm
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

source $::env(HOOKS_DIR)/register_branches.tcl

# REGISTER SINKS OF CLK_CORE
sta::worst_slack_cmd max
set registers {}
foreach pin [sta::all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
  if {[clock_arrival $pin slow] eq ""} continue
  lappend registers $pin
}
set register_mean [lindex [arrival_spread $registers slow] 0]
set macro_target [expr {$register_mean - $::env(MACRO_CLOCK_ADVANCE_SLOW_NS)}]
puts [format "CTS %d clk_core registers, mean arrival %.3f ns at slow, SRAM target %.3f ns" \
  [llength $registers] $register_mean $macro_target]

# TAPS ON THE UNGATED TREE
# Every clock buffer input between the clk_core port and the clock gates
set clock_port_net [[$block findBTerm clk_core] getNet]
set taps {}
foreach iterm [lindex [clock_tree $clock_port_net] 0] {
  lappend taps [list $iterm [clock_arrival [sta_pin $iterm] slow]]
}
puts "CTS [llength $taps] buffer inputs on the ungated clk_core tree"

# SRAM CLOCK PINS BY MACRO
set macro_pins [dict create]
foreach pin $::macro_clock_pins {
  lassign $pin inst_name mterm_name
  dict lappend macro_pins $inst_name [[$block findInst $inst_name] findITerm $mterm_name]
}

# TAP CHOICE
# Each SRAM hangs on the latest tap that leaves room for its own buffer,
# within 500 um of its clock pins where one exists.
set leaf_allowance 0.25
set macro_taps [dict create]
dict for {inst_name iterms} $macro_pins {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set pin_x [expr {$sum_x / [llength $iterms]}]
  set pin_y [expr {$sum_y / [llength $iterms]}]
  set best ""
  for {set radius 500} {$best eq "" && $radius <= 3000} {incr radius 250} {
    set best_arrival -1
    foreach tap $taps {
      lassign $tap iterm arrival
      if {$arrival eq "" || $arrival > $macro_target - $leaf_allowance || $arrival <= $best_arrival} continue
      if {[llength [[$iterm getNet] getITerms]] > 8} continue
      lassign [pin_location $iterm] x y
      if {(abs($x - $pin_x) + abs($y - $pin_y)) > $radius * $dbu} continue
      set best $iterm
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    utl::error FLW 912 "no tap on the clk_core tree for $inst_name"
  }
  foreach iterm $iterms {
    $iterm connect [$best getNet]
  }
  dict set macro_taps $inst_name [list $best]
  lassign [pin_location $best] x y
  puts [format "CTS %s taps %s at %.3f ns, %.0f um away" $inst_name [[$best getNet] getName] $best_arrival \
    [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
}
estimate_parasitics -placement

# SRAM CLOCK BUFFERS
# One buffer beside each tap drives the SRAM's clock pins. The tap net then
# carries no long stub, and the wire to the SRAM gets a strong driver.
dict for {inst_name iterms} $macro_pins {
  lassign [pin_location [lindex [dict get $macro_taps $inst_name] 0]] x y
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta_pin $iterm]
  }
  set name [string map {/ _} [file dirname $inst_name]]
  insert_buffer -net [[[lindex $iterms 0] getNet] getName] -load_pins $pins -buffer_cell sg13g2_buf_8 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_${name} -net_name clk_${name}
}

# SRAM CLOCK DELAY
# Delay cells go in front of each SRAM's buffer until the SRAM comes within
# 0.12 ns of its slow-corner target or within 0.06 ns of its fast-corner one,
# whichever is first. A cell that overshoots is swapped for a shorter one.
# Both targets follow the registers, which the new loads on the taps have
# moved a little.
set targets [dict create]
foreach corner {slow fast} {
  set advance $::env(MACRO_CLOCK_ADVANCE_[string toupper $corner]_NS)
  dict set targets $corner [expr {[lindex [arrival_spread $registers $corner] 0] - $advance}]
}
proc target_gaps {pin targets} {
  sta::worst_slack_cmd max
  return [list [expr {[dict get $targets slow] - [clock_arrival $pin slow]}] [expr {[dict get $targets fast] - [clock_arrival $pin fast]}]]
}
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
dict for {inst_name iterms} $macro_pins {
  set pin [sta_pin [lindex $iterms 0]]
  set leaf [driver_inst [[lindex $iterms 0] getNet]]
  lassign [$leaf getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set name [string map {/ _} [file dirname $inst_name]]
  for {set step 0} {$step < 12} {incr step} {
    lassign [target_gaps $pin $targets] slow_gap fast_gap
    if {$slow_gap < 0.12 || $fast_gap < 0.06} break
    set gap [expr {min($slow_gap, 2 * $fast_gap)}]
    if {$gap > 0.7} {
      set choice 0
    } elseif {$gap > 0.3} {
      set choice 1
    } else {
      set choice 2
    }
    set first [[driver_inst [[lindex $iterms 0] getNet]] findITerm A]
    insert_buffer -net [[$first getNet] getName] -load_pins [sta_pin $first] -buffer_cell [lindex $delay_cells $choice] \
      -location $location -buffer_name clkdly_${name} -net_name clk_${name}_delay
    set added [driver_inst [$first getNet]]
    lassign [target_gaps $pin $targets] slow_gap fast_gap
    while {($slow_gap < -0.06 || $fast_gap < -0.03) && $choice < [llength $delay_cells] - 1} {
      incr choice
      $added swapMaster [[ord::get_db] findMaster [lindex $delay_cells $choice]]
      lassign [target_gaps $pin $targets] slow_gap fast_gap
    }
  }
}
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK ADVANCE
set report [open $::env(REPORTS_DIR)/4_cts_macro_clock.rpt w]
foreach corner {slow fast} {
  set register_spread($corner) [arrival_spread $registers $corner]
}
set sram_pins {}
dict for {inst_name iterms} $macro_pins {
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta_pin $iterm]
  }
  lappend sram_pins {*}$pins
  set line [format "%-22s" $inst_name]
  foreach corner {slow fast} {
    set mean [lindex [arrival_spread $pins $corner] 0]
    append line [format "  %s %.3f ns, %.3f ns ahead" $corner $mean [expr {[lindex $register_spread($corner) 0] - $mean}]]
  }
  puts $report $line
}
foreach corner {slow fast} {
  lassign $register_spread($corner) register_mean register_min register_max
  lassign [arrival_spread $sram_pins $corner] sram_mean sram_min sram_max
  set line [format "CTS %s: registers %.3f ns (%.3f to %.3f), SRAMs %.3f ns (%.3f to %.3f), SRAM advance %.3f ns" \
    $corner $register_mean $register_min $register_max $sram_mean $sram_min $sram_max [expr {$register_mean - $sram_mean}]]
  puts $line
  puts $report $line
}

# GATED AND FREE BRANCHES
set gated [dict create]
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set pins {}
  foreach iterm [lindex [clock_tree [[$inst findITerm GCLK] getNet]] 1] {
    lappend pins [sta_pin $iterm]
    dict set gated [lindex $pins end] 1
  }
  set line [format "%-22s %4d registers" [$inst getName] [llength $pins]]
  foreach corner {slow fast} {
    append line [format "  %s %.3f ns (%.3f to %.3f)" $corner {*}[arrival_spread $pins $corner]]
  }
  puts $report $line
}
set free {}
foreach pin $registers {
  if {![dict exists $gated $pin]} {
    lappend free $pin
  }
}
set line [format "%-22s %4d registers" ungated [llength $free]]
foreach corner {slow fast} {
  append line [format "  %s %.3f ns (%.3f to %.3f)" $corner {*}[arrival_spread $free $corner]]
}
puts $report $line
close $report

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean register arrival of the built tree.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)

# TIMING REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# SRAM INPUT DRIVERS
# A cell of drive 1 or 2 that drives an SRAM input over more than 150 um is
# swapped for drive 4. The estimates here passed a buf_1 on such a net, and
# its extracted 70 fF gave the DIN pin 0.59 ns of slew at the slow corner,
# against the SRAM's limit of 0.595 ns.
set upsized 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [driver_inst $net]
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
    if {![regexp {^(sg13g2_.*_)([12])$} [[$driver getMaster] getName] -> family strength]} continue
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set master [[ord::get_db] findMaster ${family}4]
    if {$length > 150 && $master ne "NULL"} {
      $driver swapMaster $master
      incr upsized
    }
  }
}
puts "CTS $upsized SRAM input drivers taken to drive 4"
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# HOLD BUFFERS
# A hold buffer counts for an SRAM input when it lies on the chain of new
# buffers that ends at one of the SRAM's data or control pins.
proc is_new_hold_buffer {inst before} {
  return [expr {$inst ne "NULL" && ![dict exists $before [$inst getName]] && [regexp {(^|/)hold\d+$} [$inst getName]]}]
}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[is_new_hold_buffer $inst $before]} {
    incr hold_buffers
  }
}
set macro_hold_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_inst [$iterm getNet]]
    while {[is_new_hold_buffer $driver $before]} {
      lappend macro_hold_buffers [$driver getName]
      set driver [driver_inst [[$driver findITerm A] getNet]]
    }
  }
}
set macro_hold_buffers [llength [lsort -unique $macro_hold_buffers]]

# TIMING AFTER REPAIR
set report [open $::env(REPORTS_DIR)/4_cts_macro_clock.rpt a]
set line "CTS hold buffers: $hold_buffers in all, $macro_hold_buffers on SRAM inputs"
puts $line
puts $report $line
foreach corner {slow fast} {
  set line [format "CTS %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  puts $line
  puts $report $line
}
close $report

report_checks -corner slow -path_delay max -through [get_pins */u_macro/*DOUT*] -group_path_count 3 \
  -format full_clock_expanded -digits 3 > $::env(REPORTS_DIR)/4_cts_sram_read_slow.rpt
report_checks -corner slow -path_delay min -to [get_pins */u_macro/*] -group_path_count 3 \
  -format full_clock_expanded -digits 3 > $::env(REPORTS_DIR)/4_cts_sram_hold_slow.rpt
report_checks -corner fast -path_delay min -to [get_pins */u_macro/*] -group_path_count 3 \
  -format full_clock_expanded -digits 3 > $::env(REPORTS_DIR)/4_cts_sram_hold_fast.rpt
report_clock_skew -setup -digits 3 > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_clock_skew -hold -digits 3 >> $::env(REPORTS_DIR)/4_cts_skew.rpt
