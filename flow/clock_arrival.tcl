# Mean of the early and late rising arrival at a pin, in ns, at one corner
proc clock_arrival {pin corner {clock clk_core}} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ $clock " [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] < 2} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-9}]
}

proc arrival_spread {pins corner {clock clk_core}} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
