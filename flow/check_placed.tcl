source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set failures {}

# CONSTRAINTS OF ONE MODE
if {[info exists ::env(CHECK_SDC)]} {
  set unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::checked_$command
    # OpenSTA reads the calling frames as lists to find the SDC line, so the
    # wrappers call through eval and never with {*}
    proc ::$command {args} [string map [list COMMAND $command] {
      set patterns [lindex $args end]
      if {"-quiet" ni $args && ![string match -* $patterns]} {
        set kept {}
        foreach pattern $patterns {
          if {[catch {::checked_COMMAND -quiet $pattern} found] || ![llength $found]} {
            lappend ::unmatched "COMMAND $pattern"
          } else {
            lappend kept $pattern
          }
        }
        set args [lreplace $args end end $kept]
      }
      return [eval [linsert $args 0 ::checked_COMMAND]]
    }]
  }

  # An asynchronous input is bounded by set_max_delay and has no input delay
  set bounded {}
  rename ::set_max_delay ::checked_set_max_delay
  proc ::set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {$from >= 0} {
      foreach object [lindex $args [expr {$from + 1}]] {
        if {[catch {get_full_name $object} name] == 0 && [llength [::checked_get_ports -quiet $name]]} {
          lappend ::bounded $name
        }
      }
    }
    return [eval [linsert $args 0 ::checked_set_max_delay]]
  }

  source $::env(CHECK_SDC)

  foreach item [lsort -unique $unmatched] {
    puts "CHECK FAIL constraint matches nothing: $item"
  }

  # What check_setup reports: inputs and outputs without a delay, registers
  # with several clocks or none, unconstrained endpoints, loops and generated
  # clocks that do not reach their master
  set findings [sta::check_timing_cmd 1 1 1 1 1 1 1]
  set count [llength [lsort -unique $unmatched]]
  foreach finding $findings {
    foreach object [lrange $finding 1 end] {
      if {[string match "*input port*missing set_input_delay*" [lindex $finding 0]] && $object in $bounded} continue
      puts "CHECK FAIL [lindex $finding 0]: $object"
      incr count
    }
  }
  exit [expr {$count > 0}]
}

# MACROS
# Inside the die, on the manufacturing grid, fixed, and apart from each other.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  lappend failures "no macro in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name at $x $y is off the manufacturing grid of $grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLY PINS
# Every supply pin sits on a supply net, and each net's grid reaches every
# fixed instance. Cells are not on their rows until detailed placement, so
# only the macros are judged by their shapes here.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
    lappend failures "$net grid does not reach every instance ($connected)"
  }
}

# CONSTRAINTS BY MODE
# One child session for each mode reads that mode's SDC alone, so that the
# constraints of one mode never hide a fault in another.
# Each mode is judged as sign-off reads it, with scan_en held.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set openroad [info nameofexecutable]
foreach sdc $::env(MODE_SDC_FILES) {
  set ::env(CHECK_SDC) $sdc
  set status [catch {exec $openroad -exit -no_init -no_splash -threads 4 [info script] 2>@1} output]
  unset ::env(CHECK_SDC)
  set lines [split $output "\n"]
  foreach line $lines {
    if {[regexp {^CHECK FAIL (.*)} $line -> what]} {
      lappend failures "[file tail $sdc]: $what"
    } elseif {[regexp {WARNING STA-\d+\].*(not found|no match)} $line]} {
      lappend failures "[file tail $sdc]: $line"
    } elseif {[regexp {^Error} $line]} {
      lappend failures "[file tail $sdc]: $line"
    }
  }
  if {$status && ![llength [lsearch -all -regexp $lines {^CHECK FAIL|WARNING STA|^Error}]]} {
    lappend failures "[file tail $sdc]: the mode's session failed: [lindex $lines end]"
  }
}

# VERDICT
set report [open $::env(REPORTS_DIR)/3_3_check.txt w]
foreach failure $failures {
  puts "CHECK FAIL $failure"
  puts $report "FAIL $failure"
}
puts $report "[llength $macros] macros, [llength $failures] failures"
close $report
if {[llength $failures]} {
  puts "CHECK FAILED with [llength $failures] failures"
  exit 1
}
puts "CHECK PASSED: [llength $macros] macros legal, supplies connected, constraints of [llength $::env(MODE_SDC_FILES)] modes matched and complete"
