source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN AT THIS CORNER
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(VIEWS_CORNER)
set scene [lindex [split $corner _] 0]
if {$::env(CORNERS) ne $scene} {
  utl::error FLW 920 "hand-off SDC for $corner needs CORNERS=$scene alone, not '$::env(CORNERS)'"
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/acq_engine_$corner.spef

# SIGN-OFF CONSTRAINTS
# Read as sign-off reads them: the tree built, scan_en held by case analysis.
# The helper they source records the register it picks for each clock.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
set mode $::env(VIEWS_MODE)
set signoff_sdc $::env(VIEWS_SIGNOFF_SDC)
read_sdc $signoff_sdc

# REFERENCE PINS
set reference [dict create]
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.+)$} $key -> clock pin
  if {[dict exists $reference $clock] && [dict get $reference $clock] ne $pin} {
    utl::error FLW 921 "$clock has two reference pins, [dict get $reference $clock] and $pin"
  }
  dict set reference $clock $pin
}
if {![dict size $reference]} {
  utl::error FLW 922 "$signoff_sdc picked no reference pin"
}
dict for {clock pin} $reference {
  if {[llength [get_pins -quiet [list $pin]]] != 1} {
    utl::error FLW 923 "reference pin $pin of $clock is not found by name"
  }
  puts "VIEWS SDC $mode $corner: $clock $pin"
}

# HAND-OFF TEXT
# The constraint file is rewritten command by command. The helper's source
# and its calls are dropped, their words are written out with the pin by
# name, and each if keeps only the branch that sign-off's reading takes.
proc handoff_lines {script} {
  global reference outside corner
  set lines {}
  set command ""
  foreach line [split $script "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    set text [string trimright $command "\n"]
    set command ""
    set words [string trim $text]
    regexp {^(\S*)} $words -> first

    if {$words eq "" || $first eq "#"} {
      lappend lines $text
    } elseif {$first eq "source"} {
      set path [lindex $words end]
      set channel [open $path]
      set helper [regexp {proc at_mean_arrival } [read $channel]]
      close $channel
      if {!$helper} {
        utl::error FLW 924 "hand-off SDC cannot take '$words'"
      }
      lappend lines "# Each budget counts from the mean clock arrival at the block's registers," \
        "# given by the register nearest that mean at $corner."
    } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $words -> name clock]} {
      if {![dict exists $reference $clock]} {
        utl::error FLW 925 "no reference pin for $clock"
      }
      dict set outside "{*}\$$name" "-clock $clock -reference_pin \[get_pins {[dict get $reference $clock]}\]"
    } elseif {$first eq "if"} {
      set clauses [lrange $words 1 end]
      set body ""
      while {[llength $clauses]} {
        if {[llength $clauses] == 2 && [lindex $clauses 0] eq "else"} {
          set body [lindex $clauses 1]
          break
        }
        lassign $clauses condition branch
        if {[uplevel #0 [list expr $condition]]} {
          set body $branch
          break
        }
        set clauses [lrange $clauses 2 end]
        if {[lindex $clauses 0] eq "elseif"} {
          set clauses [lrange $clauses 1 end]
        }
      }
      set indent [string range $text 0 [expr {[string first "if" $text] - 1}]]
      set inner {}
      foreach body_line [split [string trim $body "\n"] "\n"] {
        regsub {^  } $body_line "" body_line
        lappend inner $indent$body_line
      }
      lappend lines {*}[handoff_lines [join $inner "\n"]]
    } else {
      lappend lines [string map $outside $text]
    }
  }
  return $lines
}

set outside [dict create]
set channel [open $signoff_sdc]
set text [read $channel]
close $channel
set handoff [join [handoff_lines [string trimright $text "\n"]] "\n"]

# CHECKS
# Pin names keep the synthesis tool's '$' inside braces, where Tcl reads it
# as a plain character. Outside braces nothing may be substituted.
set bare $handoff
while {[regsub -all {\{[^{}]*\}} $bare "" bare]} {}
foreach {pattern reason} [list {\$} "a variable" {\msource\M} "a source" {/opt} "a machine path" \
                            {at_mean_arrival} "the helper" {\mproc\M} "a proc"] {
  if {[regexp $pattern $bare]} {
    utl::error FLW 926 "hand-off SDC for $mode at $corner still holds $reason"
  }
}
if {[regexp -all -- {-reference_pin} $handoff] != [regexp -all -- {\{\*\}\$} $text]} {
  utl::error FLW 927 "hand-off SDC for $mode at $corner lost a port budget"
}

set channel [open $::env(VIEWS_DIR)/acq_engine_${mode}_$corner.sdc w]
puts $channel $handoff
close $channel
