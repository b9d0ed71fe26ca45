# Electrical margin of a routed ECO round's result at the slow corner:
# every driver pin's capacitance and every pin's slew against its limit,
# from the round's own extraction, with only the slow libraries loaded.
# Sign-off checks the limits themselves; this target asks for 5% below them.
# Run with CORNERS=slow and ECO_DB set to the stage. The report lists each
# pin at or above 95% of its limit and ends in one ELECTRICAL MARGIN line.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB).odb $::env(ECO_DB).sdc
set corner $::env(CORNERS)
set spef $::env(RESULTS_DIR)/$::env(ECO_DB)_$corner.spef
read_spef $spef
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
# The SDC sets the port loads after the parasitics were read
read_spef $spef

set margin 0.05
set stem $::env(REPORTS_DIR)/$::env(ECO_DB)_margin_$corner

# Every checked pin, in the verbose form of report_check_types:
#   Pin NAME
#   max capacitance|max slew   LIMIT
#   capacitance|slew           VALUE
proc pin_checks {kind file} {
  report_check_types -max_$kind -max_count 10000000 -verbose -digits 4 > $file
  set pins {}
  set pin ""
  set limit ""
  set in [open $file]
  while {[gets $in line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "Pin"} {
      set pin [lindex $words 1]
      set limit ""
    } elseif {[lrange $words 0 1] eq [list max $kind] && [llength $words] == 3} {
      set limit [lindex $words 2]
    } elseif {[lindex $words 0] eq $kind && [llength $words] == 2} {
      if {$pin eq "" || $limit eq ""} {
        utl::error FLW 941 "$file: $kind value without pin or limit: $line"
      }
      lappend pins [list $pin $limit [lindex $words 1]]
      set pin ""
      set limit ""
    }
  }
  close $in
  return $pins
}

set report [open $stem.rpt w]
set failed 0
set summary {}
foreach {kind unit} {capacitance pF slew ns} {
  set pins [pin_checks $kind $stem.$kind.txt]
  if {[llength $pins] < 1000} {
    utl::error FLW 942 "only [llength $pins] $kind checks read from $stem.$kind.txt"
  }
  set worst_ratio 0
  set worst_pin ""
  set close 0
  foreach check $pins {
    lassign $check pin limit value
    if {$limit <= 0} {
      utl::error FLW 943 "$pin has a $kind limit of $limit"
    }
    set ratio [expr {$value / $limit}]
    if {$ratio > $worst_ratio} {
      set worst_ratio $ratio
      set worst_pin $pin
    }
    if {$ratio >= 1 - $margin} {
      incr close
      puts $report [format "WITHIN %d%% %s %s: %.4f of %.4f %s (%.1f%%)" \
        [expr {round($margin * 100)}] $kind $pin $value $limit $unit [expr {100 * $ratio}]]
    }
  }
  if {$close} {
    set failed 1
  }
  lappend summary [format "%s %d pins, worst %.1f%% at %s, %d within %d%%" \
    $kind [llength $pins] [expr {100 * $worst_ratio}] $worst_pin $close [expr {round($margin * 100)}]]
}
set line "ELECTRICAL MARGIN [expr {$failed ? "FAIL" : "PASS"}] $::env(ECO_DB) $corner: [join $summary {; }]"
puts $report $line
close $report
puts $line
