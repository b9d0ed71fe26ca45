# OUTLINE FROM THE SYNTHESIZED AREA
# A 3:1 die, long edges north and south, whose core holds the macros and the
# logic at TARGET_UTILIZATION. The logic counts without the synthesis buffers
# that the floorplan removes, and with every flip-flop at the area of its scan
# equivalent (sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1), which scan insertion
# brings later. LOGIC_AREA_UM2 replaces the result where it is set, which fixes
# the outline at RTL freeze.
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set macro_area 0.0
set logic_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
    set scan [$db findMaster sg13g2_s$flop]
    set scan_area [expr {$scan_area + [master_area $scan $dbu] - $area}]
    incr flops
  }
}
set synthesized_logic_area $logic_area
set logic_area [expr {$logic_area + $scan_area}]
if {[info exists ::env(LOGIC_AREA_UM2)] && $::env(LOGIC_AREA_UM2) ne ""} {
  set logic_area $::env(LOGIC_AREA_UM2)
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# One row above and below the core, ten sites left and right, for the pins
set margin_x [expr {10 * $site_width}]
set margin_y $row_height

# Core area, then the core height that makes the die three times as wide
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set core_area [expr {($macro_area + $logic_area) / $utilization}]
set b [expr {6.0 * $margin_y - 2.0 * $margin_x}]
set core_height [expr {(-$b + sqrt($b * $b + 12.0 * $core_area)) / 6.0}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {$core_area / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts "OUTLINE macro area [format %.0f $macro_area] um2, synthesized logic [format %.0f $synthesized_logic_area] um2 without synthesis buffers"
puts "OUTLINE $flops flip-flops add [format %.0f $scan_area] um2 as scan flip-flops, logic taken [format %.0f $logic_area] um2"
puts "OUTLINE core area ([format %.0f $macro_area] + [format %.0f $logic_area]) / [format %.2f $utilization] = [format %.0f $core_area] um2"
puts "OUTLINE core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um, ratio [format %.3f [expr {$die_width / $die_height}]]"
puts "OUTLINE DIE_AREA $::env(DIE_AREA) CORE_AREA $::env(CORE_AREA)"
