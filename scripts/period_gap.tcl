# The routed database's own SDC has the period it was built for, so only the
# sign-off SDC given as TREE_SDC_FILE is read.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PATHS_DB).odb
source $::env(LAYER_PARASITICS_FILE)
set corner $::env(CORNERS)

# A placed database (PATHS_SPEF empty) is timed with ideal clocks and the
# placement estimates instead
proc read_parasitics {} {
  if {$::env(PATHS_SPEF) eq ""} {
    estimate_parasitics -placement
  } else {
    read_spef $::env(RESULTS_DIR)/$::env(PATHS_SPEF)_$::corner.spef
  }
}
read_parasitics

# CONSTRAINTS ON THE EXTRACTED TREE
# Sign-off's functional mode holds scan_en at 0, so the flow's variable is
# cleared before the SDC is read.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built [expr {$::env(PATHS_SPEF) ne ""}]
source $::env(TREE_SDC_FILE)

# The SDC sets the port loads after the parasitics were read, and the timer
# keeps the reduced nets of the first read until they are read again.
read_parasitics

# ENDPOINT CLASSES
# port: a port at either end. SRAM read: launched by a macro. SRAM write:
# captured at a macro input. loop: the candidate insertion and noise-floor
# registers of u_list, which stay in one cycle. unit: any other register
# path, by the unit of its endpoint. crossing: a bound between the clocks.
proc is_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc path_class {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set name [get_full_name $finish]
  if {[$end is_path_delay]} {
    return crossing
  }
  if {[$start is_top_level_port] || [$finish is_top_level_port]} {
    return port
  }
  if {[is_macro $start]} {
    return sram_read
  }
  if {[is_macro $finish]} {
    return sram_write
  }
  if {[string match "u_list/entry_*" $name] || [string match "u_list/noise_sum*" $name]} {
    return loop
  }
  return "unit [lindex [split $name /] 0]"
}

set report_file $::env(REPORTS_DIR)/$::env(PATHS_DB)_period_gap_$corner.rpt
set report [open $report_file w]
proc say {line} {
  puts $line
  puts $::report $line
}

set period [get_property [get_clocks clk_core] period]
set source [expr {$::env(PATHS_SPEF) eq "" ? "placement estimates, ideal clocks" : "parasitics $::env(PATHS_SPEF)_$corner.spef"}]
say "PERIOD GAP $::env(PATHS_DB) $corner func, clk_core [format %.3f $period] ns, $source"
say [format "setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# Every endpoint within 1 ns of failing is classed, once, at its worst path
set endpoints [expr {[llength [all_registers -data_pins]] + [llength [all_outputs]] + 4000}]
foreach min_max {max min} {
  set check [expr {$min_max eq "max" ? "setup" : "hold"}]
  array unset count
  array unset failing
  array unset worst
  array unset total
  set ends [find_timing_paths -path_delay $min_max -group_path_count $endpoints -endpoint_path_count 1 -slack_max 1.0 -sort_by_slack]
  foreach end $ends {
    set class [path_class $end]
    set slack [get_property $end slack]
    if {![info exists count($class)]} {
      set count($class) 0
      set failing($class) 0
      set worst($class) $slack
      set total($class) 0.0
    }
    incr count($class)
    if {$slack < $worst($class)} {
      set worst($class) $slack
    }
    if {$slack < 0} {
      incr failing($class)
      set total($class) [expr {$total($class) + $slack}]
    }
  }

  say ""
  say "[string toupper $check] BY CLASS (endpoints within 1 ns)"
  say [format "%-28s %9s %9s %10s %11s" class endpoints failing "WNS (ns)" "TNS (ns)"]
  set rows {}
  foreach class [array names count] {
    lappend rows [list $class $worst($class)]
  }
  foreach row [lsort -real -index 1 $rows] {
    set class [lindex $row 0]
    say [format "%-28s %9d %9d %+10.3f %+11.3f" $class $count($class) $failing($class) $worst($class) $total($class)]
  }

  say ""
  say "TWENTY WORST [string toupper $check] ENDPOINTS"
  set listed 0
  foreach end $ends {
    if {$listed == 20} break
    incr listed
    set start [get_property $end startpoint]
    say [format "%2d %+.3f %-12s %s -> %s" $listed [get_property $end slack] [lindex [path_class $end] 0] \
      [get_full_name $start] [get_full_name [get_property $end endpoint]]]
  }
}
close $report

# Full paths of the five worst setup endpoints
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 3 \
  > $::env(REPORTS_DIR)/$::env(PATHS_DB)_period_gap_${corner}_paths.rpt
