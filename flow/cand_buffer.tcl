# CANDIDATE OUTPUT BUFFER AT ITS PINS
# The global placer pulls the buffer to the candidate list, which has twice
# as many nets to it as the pins, so cand_ready would again cross the die.
# The buffer is moved as a whole into the box east of the grid pair, from the
# core's top edge down, keeping its cells' arrangement, and detailed
# placement legalizes it there. A placement region does the same in
# principle, but the global placer diverges with one (GPL-0304).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set grid_pair [[$block findInst u_grid_ram1/u_macro] getBBox]
set box_x_min [expr {[$grid_pair xMax] + $halo}]
set box_x_max [$core xMax]
set box_y_max [$core yMax]
set box_y_min [expr {$box_y_max - round($::env(CAND_BUFFER_BOX_UM) * $dbu)}]

set cells {}
foreach inst [$block getInsts] {
  if {[string match u_cand_buffer/* [$inst getName]] && ![$inst isFixed]} {
    lappend cells $inst
  }
}
if {![llength $cells]} {
  utl::error FLW 931 "no cell of u_cand_buffer to place"
}

# The unit's extent is scaled into the box where it is larger
set x_list {}
set y_list {}
foreach inst $cells {
  lassign [$inst getLocation] x y
  lappend x_list $x
  lappend y_list $y
}
set x_low [tcl::mathfunc::min {*}$x_list]
set y_low [tcl::mathfunc::min {*}$y_list]
set x_span [expr {max([tcl::mathfunc::max {*}$x_list] - $x_low, 1)}]
set y_span [expr {max([tcl::mathfunc::max {*}$y_list] - $y_low, 1)}]
set box_width [expr {$box_x_max - $box_x_min - 20 * $dbu}]
set box_height [expr {$box_y_max - $box_y_min - 20 * $dbu}]
set x_scale [expr {min(1.0, double($box_width) / $x_span)}]
set y_scale [expr {min(1.0, double($box_height) / $y_span)}]
foreach inst $cells {
  lassign [$inst getLocation] x y
  set new_x [expr {$box_x_min + 10 * $dbu + round(($x - $x_low) * $x_scale)}]
  set new_y [expr {$box_y_max - 10 * $dbu - $box_height + round(($y - $y_low) * $y_scale)}]
  $inst setLocation $new_x $new_y
}
puts [format "CAND BUFFER %d cells moved into %.1f %.1f %.1f %.1f um" [llength $cells] \
  [expr {double($box_x_min) / $dbu}] [expr {double($box_y_min) / $dbu}] \
  [expr {double($box_x_max) / $dbu}] [expr {double($box_y_max) / $dbu}]]
