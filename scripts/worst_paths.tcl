source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_DB).odb $::env(PATHS_DB).sdc
set corner $::env(CORNERS)
set spef $::env(RESULTS_DIR)/$::env(PATHS_SPEF)_$corner.spef
read_spef $spef

# CONSTRAINTS ON THE EXTRACTED TREE
# The flow's configuration leaves scan_en free. Sign-off's functional mode
# holds it at 0, so the variable is cleared before the SDC is read.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)

# The SDC sets the port loads after the parasitics were read, and the timer
# keeps the reduced nets of the first read until the SPEF is read again.
read_spef $spef

# PATH FIGURES
set scene [sta::find_scene $corner]
set routed [grt::have_detailed_route [ord::get_db_block]]
set wire_file $::env(OBJECTS_DIR)/$::env(PATHS_DB)_worst_paths_wire_$corner.csv

# Every register and SRAM of the block launches on the rising edge
proc launch_arrival {pin min_max} {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set arrival ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set clock_vertex [lindex [[$edge from_pin] vertices] 0]
      set arrival [[sta::vertex_worst_arrival_path_rf $clock_vertex rise $min_max] arrival]
      break
    }
  }
  $edges finish
  return $arrival
}

# The router reports each net's length only to a file, so it is read back
suppress_message GRT 240
proc routed_length {nets} {
  report_wire_length -net $nets -detailed_route -file $::wire_file
  set length 0.0
  set file [open $::wire_file]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "drt:"} {
      set length [expr {$length + [lindex $line 2]}]
    }
  }
  close $file
  return $length
}

proc check_name {end} {
  set capture [get_name [get_property $end endpoint_clock]]
  if {[$end is_path_delay]} {
    return "[$end min_max] delay from [get_name [get_property $end startpoint_clock]] to $capture"
  }
  return "[$end check_role] at $capture"
}

proc path_block {label end} {
  set min_max [$end min_max]
  set points [get_property $end points]
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]

  # Each stage runs from the driver's input, or the launching clock pin, to
  # the next cell's input, so it holds the cell and the wire it drives.
  set launch [launch_arrival $start $min_max]
  set previous [expr {$launch eq "" ? [get_property [lindex $points 0] arrival] : $launch * 1e9}]
  set cells 0
  set nets {}
  set wire_capacitance 0.0
  set largest {-1}
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    set arrival [get_property [lindex $points $index] arrival]
    set port [$pin is_top_level_port]
    if {!$port && [get_property $pin direction] ne "output"} {
      set previous $arrival
      continue
    }
    set load_pin [expr {$port ? [get_property [lindex $points [expr {$index + 1}]] pin] : $pin}]
    set net [get_nets -of_objects $load_pin]
    lappend nets $net
    set wire_capacitance [expr {$wire_capacitance + [$net wire_capacitance $::scene $min_max]}]
    set stage [expr {[get_property [lindex $points [expr {$index + 1}]] arrival] - $previous}]
    if {$port} {
      set driver "port [get_full_name $pin]"
    } else {
      incr cells
      set instance [$pin instance]
      set driver "[get_full_name $instance] [get_property $instance ref_name]"
    }
    if {$stage > [lindex $largest 0]} {
      set largest [list $stage $driver [expr {[$net capacitance $::scene $min_max] * 1e15}]]
    }
  }

  if {[$start is_top_level_port]} {
    set from "[get_full_name $start] (port)"
  } else {
    set from [get_full_name $start]
  }
  if {$::routed} {
    set wire [format "wire %.1f um routed (%.1f fF extracted)" [routed_length $nets] [expr {$wire_capacitance * 1e15}]]
  } else {
    set wire [format "wire %.1f fF extracted, no routed length" [expr {$wire_capacitance * 1e15}]]
  }
  lassign $largest stage driver load
  return [join [list \
    [format "%s slack %+.3f ns, %s" $label [get_property $end slack] [check_name $end]] \
    "  from   $from" \
    "  to     [get_full_name $finish]" \
    "  cells  $cells, nets [llength $nets], $wire" \
    [format "  stage  %.3f ns largest, %s driving %.1f fF" $stage $driver $load]] \n]
}

set blocks {}

# SETUP AT THE SLOW CORNER
# Three worst endpoints overall, ports included, then the worst path of each
# unit that starts and ends at a register or an SRAM. Units are the first
# part of the endpoint's instance name.
if {$corner eq "slow"} {
  set ranked {}
  foreach end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end check_role] ne "setup"} continue
    set name [get_full_name [get_property $end endpoint]]
    if {$name in $ranked} continue
    lappend ranked $name
    lappend blocks [path_block "SETUP [llength $ranked]" $end]
    if {[llength $ranked] == 3} break
  }

  set endpoints [llength [all_registers -data_pins]]
  set units {}
  foreach end [find_timing_paths -path_delay max -from [all_registers] -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack] {
    if {[$end check_role] ne "setup"} continue
    set finish [get_property $end endpoint]
    if {[$finish is_top_level_port]} continue
    set unit [lindex [split [get_full_name $finish] /] 0]
    if {$unit in $units} continue
    lappend units $unit
    lappend blocks [path_block "UNIT $unit" $end]
  }
}

# HOLD AT THE FAST CORNER
if {$corner eq "fast"} {
  foreach end [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end check_role] ne "hold"} continue
    lappend blocks [path_block "HOLD" $end]
    break
  }
}

# REPORT
set report_file $::env(REPORTS_DIR)/$::env(PATHS_DB)_worst_paths_$corner.rpt
set report [open $report_file w]
set title "WORST PATHS $::env(PATHS_DB) $corner func, parasitics $::env(PATHS_SPEF)_$corner.spef, paths: [llength $blocks]"
puts $title
puts $report $title
foreach block $blocks {
  puts "$block\n"
  puts $report "$block\n"
}
close $report
