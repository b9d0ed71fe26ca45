# MACRO ROWS
# North row in R0, flush with the core's top, so the pins face south. South
# row mirrored (MX), flush with the core's bottom, so the pins face north. Both
# rows start east of the macro-free west column and leave a channel between
# neighbours. Each wrapper's macro is found by its instance name and the
# master's class, so a renamed or missing wrapper stops here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west_column [expr {round($::env(WEST_COLUMN_UM) * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL_UM) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc find_macro {block wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one macro inside $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

set rows {
  north R0 {u_corr_ram0 u_corr_ram1 u_grid_ram0 u_grid_ram1}
  south MX {u_code_ram u_frame_ram0 u_frame_ram1}
}
foreach {side orientation wrappers} $rows {
  set x [expr {[$core xMin] + $west_column}]
  foreach wrapper $wrappers {
    set inst [find_macro $block $wrapper]
    set master [$inst getMaster]
    if {$side eq "north"} {
      set y [expr {[$core yMax] - [$master getHeight]}]
    } else {
      set y [$core yMin]
    }
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "MACRO [$inst getName] [$master getName] $orientation at [format {%.3f %.3f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"
    set x [expr {$x + [$master getWidth] + $channel}]
  }
}
