set step $::env(HANDOFF_CHECK_STEP)
# Every path search repeats that the two asynchronous clocks have no common
# period.
suppress_msg 1010
set check_dir $::env(HANDOFF_CHECK_DIR)
set tolerance_ns 0.001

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

# Worst slack in ns of the paths that the arguments select, over all path
# groups, or "" where no constrained path is found
proc worst_slack {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [expr {[$end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

switch $step {
  session {
    # NETLIST, LIBRARIES AND SPEF OF ONE CORNER
    # Only the hand-off netlist and SPEF, with the kit's cells and macros.
    # OpenROAD needs their LEF to link a netlist.
    set corner $::env(VIEWS_CORNER)
    set mode $::env(VIEWS_MODE)
    set side $::env(HANDOFF_CHECK_SIDE)
    set views $::env(VIEWS_DIR)
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    set scene [string toupper [lindex [split $corner _] 0]]
    foreach lib $::env(${scene}_LIB_FILES) {
      read_liberty $lib
    }
    read_verilog [file join $views acq_engine.v]
    link_design acq_engine
    set spef [file join $views acq_engine_$corner.spef]

    # CONSTRAINTS
    # The sign-off SDC is read as sign-off reads it: the tree built, scan_en
    # held, the SPEF read before and again after, since the helper times the
    # design before the last loads are set. The hand-off SDC is read plainly.
    set sdc $::env(HANDOFF_CHECK_SDC)
    set reference [dict create]
    if {$side eq "signoff"} {
      unset -nocomplain ::env(SCAN_ENABLE_FREE)
      set ::clock_tree_built 1
      read_spef $spef
      read_sdc $sdc
      read_spef $spef
      foreach key [array names ::clock_arrival::chosen] {
        regexp {^([^,]+),(.+)$} $key -> clock pin
        dict set reference $clock $pin
      }
    } else {
      read_spef $spef
      read_sdc $sdc
      foreach {-> clock pin} [regexp -all -inline -- {-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} [read_file $sdc]] {
        dict lappend reference $clock $pin
      }
      dict for {clock pins} $reference {
        dict set reference $clock [lsort -unique $pins]
      }
    }

    # SLACK AT EVERY PORT
    # Inputs from the worst path that starts at the port, outputs from the
    # worst path that ends there
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set slacks [dict create]
    set unconstrained {}
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      set direction [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
      set found 0
      foreach {check side_of_check} {setup max hold min} {
        set slack [worst_slack $side_of_check $direction $port]
        if {$slack ne ""} {
          dict set slacks [list $name $check] $slack
          set found 1
        }
      }
      if {!$found} {
        lappend unconstrained $name
      }
    }

    # SIGN-OFF'S OWN FIGURES
    # Sign-off lists the worst path to every endpoint. The reference session
    # must give the same slack at each output port, and at the worst endpoint
    # of each path from an input port, and pick the same reference pins.
    set against {}
    if {$side eq "signoff"} {
      set facts [file join $::env(SIGNOFF_DIR) timing $mode $corner sta.tsv]
      set ports [dict create]
      foreach port [concat [all_inputs] [all_outputs]] {
        dict set ports [get_full_name $port] 1
      }
      set endpoint_worst [dict create]
      set from_port [dict create]
      set signoff_reference [dict create]
      foreach line [split [read_file $facts] "\n"] {
        set fields [split $line "\t"]
        switch [lindex $fields 0] {
          slack {
            lassign $fields -> path_side role at_port slack endpoint startpoint
            set key [list $endpoint $path_side]
            if {![dict exists $endpoint_worst $key] || $slack < [dict get $endpoint_worst $key]} {
              dict set endpoint_worst $key $slack
            }
            if {!$at_port && [dict exists $ports $startpoint]} {
              set key [list $startpoint $path_side]
              if {![dict exists $from_port $key] || $slack < [lindex [dict get $from_port $key] 0]} {
                dict set from_port $key [list $slack $endpoint]
              }
            }
          }
          reference {
            dict set signoff_reference [lindex $fields 1] [lindex $fields 2]
          }
        }
      }
      dict for {key worst} $endpoint_worst {
        lassign $key endpoint path_side
        if {[dict exists $ports $endpoint]} {
          set found [worst_slack $path_side -to [get_ports [list $endpoint]]]
          lappend against [list port $endpoint $path_side $worst $found]
        }
      }
      dict for {key figure} $from_port {
        lassign $key port path_side
        set endpoint [lindex $figure 1]
        set worst [dict get $endpoint_worst [list $endpoint $path_side]]
        set found [worst_slack $path_side -to [get_pins [list $endpoint]]]
        lappend against [list endpoint "$port to $endpoint" $path_side $worst $found]
      }
      dict for {clock pin} $signoff_reference {
        set found [expr {[dict exists $reference $clock] ? [dict get $reference $clock] : ""}]
        lappend against [list reference $clock $pin $found]
      }
    }

    write_file [file join $check_dir ${mode}_${corner}_$side.txt] \
      [list slacks $slacks unconstrained $unconstrained reference $reference against $against]
    puts "HANDOFF SDC $mode $corner $side: [dict size $slacks] figures, [llength $unconstrained] ports without a path"
  }

  verdict {
    # COMPARISON
    set rows {}
    set failures {}
    set summary {}
    foreach mode $::env(VIEW_MODES) {
      foreach corner $::env(VIEW_CORNERS) {
        set label "$mode $corner"
        if {[catch {
          set signoff [read_file [file join $check_dir ${mode}_${corner}_signoff.txt]]
          set handoff [read_file [file join $check_dir ${mode}_${corner}_handoff.txt]]
        } message]} {
          lappend failures "$label: no result ($message)"
          continue
        }
        set signoff_slacks [dict get $signoff slacks]
        set handoff_slacks [dict get $handoff slacks]
        if {![dict size $signoff_slacks]} {
          lappend failures "$label: no port timed"
        }
        set worst 0.0
        set worst_key {}
        set ports {}
        foreach key [lsort -unique [concat [dict keys $signoff_slacks] [dict keys $handoff_slacks]]] {
          lassign $key port check
          lappend ports $port
          set expected [expr {[dict exists $signoff_slacks $key] ? [dict get $signoff_slacks $key] : ""}]
          set found [expr {[dict exists $handoff_slacks $key] ? [dict get $handoff_slacks $key] : ""}]
          if {$expected eq "" || $found eq ""} {
            lappend rows [list $port $mode $corner $check $expected $found ""]
            lappend failures "$label: $port $check timed with one SDC only"
            continue
          }
          set difference [expr {$found - $expected}]
          lappend rows [list $port $mode $corner $check [format %.6f $expected] [format %.6f $found] [format %.6f $difference]]
          if {abs($difference) > $tolerance_ns} {
            lappend failures [format "%s: %s %s differs by %.1f ps" $label $port $check [expr {$difference * 1000}]]
          }
          if {$worst_key eq "" || abs($difference) > abs($worst)} {
            set worst $difference
            set worst_key $key
          }
        }
        set signoff_free [lsort [dict get $signoff unconstrained]]
        set handoff_free [lsort [dict get $handoff unconstrained]]
        if {$signoff_free ne $handoff_free} {
          lappend failures "$label: ports without a path differ, sign-off SDC {$signoff_free}, hand-off SDC {$handoff_free}"
        }

        # REFERENCE SESSION AGAINST SIGN-OFF
        set agreed 0
        set against_worst 0.0
        foreach item [dict get $signoff against] {
          if {[lindex $item 0] eq "reference"} {
            lassign $item -> clock pin found
            if {$pin ne $found} {
              lappend failures "$label: sign-off picked $pin for $clock, the reference session $found"
            }
            continue
          }
          lassign $item kind what path_side expected found
          if {$found eq "" || abs($found - $expected) > $tolerance_ns} {
            lappend failures "$label: $kind $what $path_side is $expected ns in sign-off, '$found' in the reference session"
            continue
          }
          set against_worst [expr {max($against_worst, abs($found - $expected))}]
          incr agreed
        }
        if {!$agreed} {
          lappend failures "$label: no sign-off figure compared"
        }

        set pins {}
        dict for {clock pin} [dict get $signoff reference] {
          set handoff_pin [expr {[dict exists $handoff reference $clock] ? [join [dict get $handoff reference $clock] ", "] : "none"}]
          lappend pins "$clock $pin[expr {$handoff_pin eq $pin ? "" : " (hand-off SDC: $handoff_pin)"}]"
        }
        lappend summary [format "HANDOFF SDC %s %s: %d ports, %d figures, worst difference %.3f ps (%s), the sign-off SDC's session equal to sign-off's own %d figures within %.3f ps" \
          $mode $corner [llength [lsort -unique $ports]] [dict size $signoff_slacks] \
          [expr {$worst * 1000}] [join $worst_key " "] $agreed [expr {$against_worst * 1000}]]
        lappend summary "  reference pins: [join $pins {; }]"
      }
    }

    # RESULT
    set table [list "port,mode,corner,check,slack_signoff_sdc_ns,slack_handoff_sdc_ns,difference_ns"]
    foreach row $rows {
      lappend table [join $row ,]
    }
    write_file $::env(HANDOFF_CHECK_CSV) [join $table "\n"]
    puts [join $summary "\n"]
    foreach failure [lrange $failures 0 19] {
      puts "HANDOFF SDC failure: $failure"
    }
    if {[llength $failures] > 20} {
      puts "HANDOFF SDC failure: [expr {[llength $failures] - 20}] more"
    }
    if {[llength $failures]} {
      puts "HANDOFF SDC FAIL: [llength $failures] failures, first: [lindex $failures 0]"
      exit 1
    }
    puts "HANDOFF SDC PASS: [llength $::env(VIEW_MODES)] modes, [llength $::env(VIEW_CORNERS)] corners, [llength $rows] figures within [expr {$tolerance_ns * 1000}] ps"
  }

  default {
    error "unknown HANDOFF_CHECK_STEP '$step'"
  }
}
