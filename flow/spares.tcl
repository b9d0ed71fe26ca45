# SPARE CELLS
# Clusters for metal-only changes, tied low by their own tie cell. A cluster
# is placed at the register nearest each point of a 200 um grid over the
# core, and more are added at the farthest register until every register has
# one within 140 um, which leaves 10 um of the 150 um target to legalization.
# This runs after the port registers have moved to their pins, and detailed
# placement legalizes the clusters beside their registers.
# They hold no state, since a metal-only change cannot add a clocked cell.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_masters {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_buf_1}
set spare_pitch [expr {200 * $dbu}]
set spare_reach [expr {140 * $dbu}]

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y]
  }
}
if {![llength $registers]} {
  utl::error FLW 921 "no scan flip-flop to place spare cells by"
}

proc nearest_distance {point sites} {
  set closest -1
  foreach site $sites {
    set distance [expr {hypot([lindex $point 0] - [lindex $site 0], [lindex $point 1] - [lindex $site 1])}]
    if {$closest < 0 || $distance < $closest} {
      set closest $distance
      set nearest $site
    }
  }
  return $closest
}

# GRID POINTS
set core [$block getCoreArea]
set sites {}
for {set x [expr {[$core xMin] + $spare_pitch / 2}]} {$x < [$core xMax]} {incr x $spare_pitch} {
  for {set y [expr {[$core yMin] + $spare_pitch / 2}]} {$y < [$core yMax]} {incr y $spare_pitch} {
    set best {}
    set best_distance -1
    foreach point $registers {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    if {$best_distance >= 0 && $best_distance <= $spare_reach} {
      lappend sites $best
    }
  }
}

# FARTHEST REGISTERS
while {1} {
  set worst {}
  set worst_distance -1
  foreach point $registers {
    set distance [nearest_distance $point $sites]
    if {$distance > $worst_distance} {
      set worst $point
      set worst_distance $distance
    }
  }
  if {$worst_distance <= $spare_reach} break
  lappend sites $worst
}

# CLUSTERS
set ::spare_cells {}
set cluster 0
foreach site [lsort -unique $sites] {
  lassign $site x y
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${cluster}_tie]
  [$tie findITerm L_LO] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set index 0
  foreach master $spare_masters {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$index]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::spare_cells $inst
    incr index
  }
  incr cluster
}
puts "SPARES $cluster clusters, [llength $::spare_cells] cells and $cluster tie cells"

# Supplies first, since global_connect skips a cell marked do-not-touch
global_connect
foreach inst $::spare_cells {
  $inst setDoNotTouch 1
}
