set step $::env(VIEW_CHECK_STEP)
# Every path search repeats that the two asynchronous clocks have no common
# period.
suppress_msg 1010
set check_dir $::env(VIEW_CHECK_DIR)
set views $::env(VIEWS_DIR)
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set modes {func shift}
set tolerance_pct 2.0
set tolerance_ns 0.010

# PORT TIMING
# Figures in ns, keyed by port, kind, transition at the port and clock. An
# input's setup and hold are taken as write_timing_model takes them: the
# data delay from the port against the capture clock's latency, plus the
# check's own margin. An output's late and early figures are its arrival
# after the launching clock edge at the clock port.
proc launch_edge {path} {
  if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) clk_src} [$path tag] -> clock mark]} {
    error "unparsed path tag '[$path tag]'"
  }
  return [list $clock [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]]
}

proc keep {figures_name key value side} {
  upvar $figures_name figures
  if {![dict exists $figures $key]} {
    dict set figures $key $value
  } else {
    dict set figures $key [tcl::mathfunc::$side $value [dict get $figures $key]]
  }
}

proc port_timing {} {
  set figures [dict create]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end target_clk] eq "NULL"} continue
        set role [$end check_role]
        set path [$end path]
        set delay [expr {([$end data_arrival_time] - [[$path start_path] arrival]) * 1e9}]
        set latency [expr {[$end target_clk_delay] * 1e9}]
        set margin [expr {[$end margin] * 1e9}]
        set clock [get_name [$end target_clk]]
        switch $role {
          setup - recovery {
            keep figures [list $name setup $rf $clock] [expr {$delay - $latency + $margin}] max
          }
          hold - removal {
            keep figures [list $name hold $rf $clock] [expr {$latency - $delay + $margin}] max
          }
        }
      }
    }
  }

  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_to $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
        lassign [launch_edge [$end path]] clock edge_time
        set arrival [expr {([$end data_arrival_time] - $edge_time) * 1e9}]
        if {[$end min_max] eq "max"} {
          keep figures [list $name late $rf $clock] $arrival max
        } else {
          keep figures [list $name early $rf $clock] $arrival min
        }
      }
    }
  }
  return $figures
}

proc signal_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName] [$bterm getIoType]
    }
  }
  return [lsort -stride 2 $ports]
}

proc read_file {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts $channel $text
  close $channel
}

# The functional models are named by their corner alone
proc view_name {mode corner} {
  return [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
}

proc constraints {} {
  unset -nocomplain ::env(SCAN_ENABLE_FREE)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
}

switch $step {
  block {
    # BLOCK AT THE CORNER
    # The routed design with the corner's own libraries and SPEF
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    set corner $::env(VIEWS_CORNER)
    set view [view_name $::env(VIEWS_MODE) $corner]
    if {$::env(CORNERS) ne [lindex [split $corner _] 0]} {
      error "the block check at $corner needs its corner alone, not '$::env(CORNERS)'"
    }
    read_db $::env(RESULTS_DIR)/6_final.odb
    read_spef [file join $views acq_engine_$corner.spef]
    constraints

    # write_timing_model drops set_timing_derate, so the figures compared
    # are those without it. The share that the derate adds is kept apart.
    set derated [port_timing]
    unset_timing_derate
    set figures [port_timing]
    write_file [file join $check_dir ${view}_block.txt] \
      [list ports [signal_ports] timing $figures derated $derated]
    puts "VIEW CHECK $view block: [dict size $figures] figures"
  }

  model {
    # MODEL IN A TOP OF ITS OWN
    # The abstract and the corner's Liberty are read back, and the block is
    # instantiated in a top whose ports take the same constraints.
    set corner $::env(VIEWS_CORNER)
    set view [view_name $::env(VIEWS_MODE) $corner]
    set block_file [file join $check_dir ${view}_block.txt]
    set block [read_file $block_file]
    read_lef $::env(TECH_LEF)
    read_lef [file join $views acq_engine.lef]
    read_liberty [file join $views acq_engine_$view.lib]
    set master [[ord::get_db] findMaster acq_engine]
    if {$master eq "NULL"} {
      error "the abstract has no acq_engine"
    }

    # TOP NETLIST
    set buses [dict create]
    set directions [dict create]
    set lef_ports {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set name [$mterm getName]
      lappend lef_ports $name [$mterm getIoType]
      if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
      } else {
        dict set buses $name {}
      }
      dict set directions [lindex [split $name {[}] 0] [string tolower [$mterm getIoType]]
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
      set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
      lappend declarations "  [dict get $directions $base] $range$base;"
      lappend connections "    .$base\($base\)"
    }
    set netlist [file join $check_dir ${view}_top.v]
    write_file $netlist [join [list \
      "module view_check_top ([join [dict keys $buses] {, }]);" \
      {*}$declarations \
      "  acq_engine block (" \
      [join $connections ",\n"] \
      "  );" \
      "endmodule"] "\n"]
    read_verilog $netlist
    link_design view_check_top
    constraints
    unset_timing_derate

    # PORTS
    set failures {}
    set liberty_ports {}
    set cell [get_lib_cells */acq_engine]
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} continue
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend liberty_ports [get_name [$members next]]
        }
        $members finish
      } else {
        lappend liberty_ports [get_name $port]
      }
    }
    $iterator finish
    set block_ports [dict keys [dict get $block ports]]
    foreach {label names} [list LEF [dict keys $lef_ports] Liberty $liberty_ports] {
      foreach name $block_ports {
        if {$name ni $names} { lappend failures "$label has no port $name" }
      }
      foreach name $names {
        if {$name ni $block_ports} { lappend failures "$label port $name is not on the block" }
      }
    }
    dict for {name direction} $lef_ports {
      if {[dict exists $block ports $name] && [dict get $block ports $name] ne $direction} {
        lappend failures "LEF port $name is $direction, the block's is [dict get $block ports $name]"
      }
    }

    # COMPARISON
    set model [port_timing]
    set block_timing [dict get $block timing]
    set rows {}
    foreach key [lsort -unique [concat [dict keys $block_timing] [dict keys $model]]] {
      if {![dict exists $model $key]} {
        lappend failures "no model figure for $key"
        continue
      }
      if {![dict exists $block_timing $key]} {
        lappend failures "model figure for $key has no block path"
        continue
      }
      set expected [dict get $block_timing $key]
      set found [dict get $model $key]
      set difference [expr {$found - $expected}]
      set limit [expr {max($tolerance_pct / 100.0 * abs($expected), $tolerance_ns)}]
      lappend rows [list {*}$key $expected $found $difference $limit]
      if {abs($difference) > $limit} {
        lappend failures [format "%s %s %s %s: model %.3f ns, block %.3f ns" {*}$key $found $expected]
      }
    }
    set worst [dict create]
    foreach row $rows {
      set kind [lindex $row 1]
      if {![dict exists $worst $kind] || abs([lindex $row 6]) > abs([lindex [dict get $worst $kind] 6])} {
        dict set worst $kind $row
      }
    }

    # DERATE SHARE
    # By clock, the largest change that the block's own derate makes to an
    # input's setup or hold. A chip's derate covers the outputs' arcs.
    set ocv [dict create]
    dict for {key value} [dict get $block derated] {
      if {[lindex $key 1] ni {setup hold}} continue
      if {![dict exists $block_timing $key]} {
        lappend failures "derated block figure for $key has no plain one"
        continue
      }
      set share [expr {abs($value - [dict get $block_timing $key])}]
      set clock [lindex $key 3]
      if {![dict exists $ocv $clock] || $share > [lindex [dict get $ocv $clock] 0]} {
        dict set ocv $clock [list $share $key]
      }
    }

    # CLOCK INSERTION IN THE MODEL
    # The rising clock's earliest and latest arrival at the block's
    # registers and macros, from the clock pin's clock-tree-path arcs
    set liberty [read_file [file join $views acq_engine_$view.lib]]
    set insertion {}
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
      set start [string first "pin(\"$clock\")" $liberty]
      set next [string first "pin(\"" $liberty [expr {$start + 1}]]
      set text [string range $liberty $start [expr {$next < 0 ? "end" : $next}]]
      set range {}
      foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
        if {$start < 0 || ![regexp $pattern $text -> value]} {
          lappend failures "$clock has no ${side}_clock_tree_path in the model"
          set value nan
        }
        lappend range $value
      }
      lappend insertion $clock $range
    }

    # RESULT
    set lines {}
    foreach kind {setup hold late early} {
      if {[dict exists $worst $kind]} {
        lappend lines [dict get $worst $kind]
      } else {
        lappend failures "no $kind figure compared"
      }
    }
    set lines [linsert $lines 0 [list corner $view figures [llength $rows] ports [llength $block_ports] \
      ocv $ocv insertion $insertion failures $failures]]
    write_file [file join $check_dir ${view}_result.txt] [join $lines "\n"]
    puts "VIEW CHECK $view model: [llength $rows] figures, [llength $failures] failures"
  }

  verdict {
    # VERDICT
    proc report_corner {corner lines} {
      global tolerance_pct tolerance_ns
      set summary [lindex $lines 0]
      puts [format "VIEW CHECK %s: %d figures on %d ports, tolerance %.0f%% or %.0f ps" \
        $corner [dict get $summary figures] [dict get $summary ports] $tolerance_pct [expr {$tolerance_ns * 1000}]]
      puts [format "  %-16s %-6s %-5s %-9s %9s %9s %8s %7s" port kind edge clock "block ns" "model ns" "diff ps" "limit"]
      foreach row [lrange $lines 1 end] {
        lassign $row port kind rf clock expected found difference limit
        puts [format "  %-16s %-6s %-5s %-9s %9.3f %9.3f %8.1f %7.1f" \
          $port $kind $rf $clock $expected $found [expr {$difference * 1000}] [expr {$limit * 1000}]]
      }
      dict for {clock range} [dict get $summary insertion] {
        lassign [dict get $summary ocv $clock] share key
        puts [format "  %s: insertion %.3f to %.3f ns, input derate share up to %.0f ps (%s %s %s)" \
          $clock {*}$range [expr {$share * 1000}] {*}[lrange $key 0 2]]
      }
      set failures [dict get $summary failures]
      foreach failure [lrange $failures 0 9] {
        puts "VIEW CHECK $corner failure: $failure"
      }
      if {[llength $failures] > 10} {
        puts "VIEW CHECK $corner failure: [expr {[llength $failures] - 10}] more"
      }
      return [llength $failures]
    }

    set failed 0
    set names [concat {*}[lmap mode $modes { lmap corner $corners { view_name $mode $corner } }]]
    foreach view $names {
      set path [file join $check_dir ${view}_result.txt]
      if {[catch {report_corner $view [split [string trim [read_file $path]] "\n"]} count]} {
        puts "VIEW CHECK $view FAIL: no readable result in $path ($count)"
        incr failed
      } elseif {$count} {
        puts "VIEW CHECK $view FAIL: $count failures"
        incr failed
      }
    }
    if {$failed} {
      puts "VIEW CHECK FAIL: $failed of [llength $names] models"
      exit 1
    }
    puts "VIEW CHECK PASS"
  }

  default {
    error "unknown VIEW_CHECK_STEP '$step'"
  }
}
