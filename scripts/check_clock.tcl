# Holds the routed clock trees to the clocking plan: insertion delay and
# spread over every register of each clock, and the SRAMs' advance on
# clk_core at the slow and fast corners, with the flow's extracted
# parasitics. Prints CLOCK CHECK PASS or CLOCK CHECK FAIL.
# Usage: make clock-check FLOW_DIR=... (through the flow's run target)
# Another stage (CLOCK_CHECK_STAGE=3_place) is read with placement estimates.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CLOCK_CHECK_STAGE)] ? $::env(CLOCK_CHECK_STAGE) : "6_final"}]
load_design $stage.odb $stage.sdc
source $::env(HOOKS_DIR)/clock_arrival.tcl
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# TARGETS
# Spread is the latest register arrival less the earliest. The advance is
# the mean register arrival less the mean SRAM clock pin arrival.
set spread_limit 0.5
set advance_range {slow {0.7 1.2} fast {0.25 0.6}}

# The chip's tree is balanced against release 1.1's insertion, the mean
# clk_core register arrival that this check read on that release's result,
# so the block keeps it within 0.15 ns at each corner.
set insertion_reference {slow 2.067 fast 0.916}
set insertion_tolerance 0.15
set failures {}

# SINKS BY CLOCK
set registers [dict create clk_core {} clk_fab {}]
set srams {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[string match *lgcp* [$master getName]]} continue
  if {[$master isBlock]} continue
  set clocked 0
  foreach clock {clk_core clk_fab} {
    if {[clock_arrival $pin slow $clock] ne ""} {
      dict lappend registers $clock $pin
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend failures "register clock pin [get_full_name $pin] has no clock arrival"
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match *CLK [[$iterm getMTerm] getName]]} {
      lappend srams [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set port_registers {}
set port_ends {}
foreach end [find_timing_paths -from [get_ports {smp_* cand_* bist_*}] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_ends [get_property $end endpoint]
}
foreach end [find_timing_paths -to [get_ports {smp_* cand_* bist_*}] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_ends [get_property $end startpoint]
}
foreach pin $port_ends {
  if {[$pin is_top_level_port]} continue
  set inst [$pin instance]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  set clock_pin [sta::find_pin "[get_full_name $inst]/CLK"]
  if {$clock_pin ne "NULL" && [lsearch -exact [dict get $registers clk_core] $clock_pin] >= 0} {
    lappend port_registers $clock_pin
  }
}
set port_registers [lsort -unique $port_registers]

puts "CLOCK CHECK [llength [dict get $registers clk_core]] clk_core registers, [llength [dict get $registers clk_fab]] clk_fab registers, [llength $srams] SRAM clock pins"

# INSERTION AND SPREAD
foreach corner {slow fast} {
  foreach clock {clk_core clk_fab} {
    set pins [dict get $registers $clock]
    if {![llength $pins]} {
      lappend failures "$clock has no registers"
      continue
    }
    lassign [arrival_spread $pins $corner $clock] mean earliest latest
    set spread [expr {$latest - $earliest}]
    puts [format "CLOCK CHECK %s %s: insertion %.3f ns mean, %.3f to %.3f ns, spread %.3f ns" \
      $corner $clock $mean $earliest $latest $spread]
    if {$spread > $spread_limit} {
      lappend failures [format "%s %s spread %.3f ns over %.2f ns" $corner $clock $spread $spread_limit]
    }
    set register_mean($corner,$clock) $mean
  }

  # INSERTION AGAINST RELEASE 1.1
  set reference [dict get $insertion_reference $corner]
  set shift [expr {$register_mean($corner,clk_core) - $reference}]
  puts [format "CLOCK CHECK %s clk_core insertion %.3f ns against %.3f ns of release 1.1, %+.3f ns (limit %.2f)" \
    $corner $register_mean($corner,clk_core) $reference $shift $insertion_tolerance]
  if {abs($shift) > $insertion_tolerance} {
    lappend failures [format "%s clk_core insertion %.3f ns is %+.3f ns from release 1.1" $corner $register_mean($corner,clk_core) $shift]
  }

  # PORT REGISTERS
  # Registers on clk_core port paths, against the mean register arrival
  set port_times {}
  foreach pin $port_registers {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend port_times [expr {$time - $register_mean($corner,clk_core)}]
    }
  }
  if {[llength $port_times]} {
    puts [format "CLOCK CHECK %s port registers: %d, %+.3f to %+.3f ns from the mean" $corner [llength $port_times] \
      [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times]]
  } else {
    lappend failures "no clk_core port register found at $corner"
  }

  # SRAM ADVANCE
  set sram_times {}
  foreach pin $srams {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      lappend failures "SRAM clock pin [get_full_name $pin] has no clk_core arrival at $corner"
      continue
    }
    lappend sram_times $time
  }
  if {![llength $sram_times]} {
    lappend failures "no SRAM clock pin has a clk_core arrival at $corner"
    continue
  }
  set sram_mean [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]
  set advance [expr {$register_mean($corner,clk_core) - $sram_mean}]
  lassign [dict get $advance_range $corner] low high
  puts [format "CLOCK CHECK %s SRAMs: insertion %.3f ns mean, %.3f to %.3f ns, advance %.3f ns (plan %.2f to %.2f)" \
    $corner $sram_mean [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] $advance $low $high]
  if {$advance < $low || $advance > $high} {
    lappend failures [format "%s SRAM advance %.3f ns outside %.2f to %.2f ns" $corner $advance $low $high]
  }
}

# VERDICT
foreach failure $failures {
  puts "CLOCK CHECK failure: $failure"
}
if {[llength $failures]} {
  puts "CLOCK CHECK FAIL [llength $failures] failures"
} else {
  puts "CLOCK CHECK PASS"
}
