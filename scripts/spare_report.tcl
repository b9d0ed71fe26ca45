# Spare cell clusters of a routed result: their places, contents and ties,
# and the distance from each register to its nearest cluster, at most 150 um.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLUSTERS
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
  dict lappend clusters $cluster $inst
}
set listing [open $::env(REPORTS_DIR)/6_spare_cells.txt w]
set centres {}
set counts [dict create]
set faults 0
dict for {cluster cells} $clusters {
  set ties {}
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
      lappend ties [[$inst findITerm L_LO] getNet]
    }
  }
  if {[llength $ties] != 1} {
    puts "SPARE cluster $cluster has [llength $ties] tie cells"
    incr faults
    continue
  }
  set x 0
  set y 0
  foreach inst $cells {
    dict incr counts [[$inst getMaster] getName]
    lassign [$inst getLocation] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} continue
    if {![$inst isDoNotTouch]} {
      puts "SPARE [$inst getName] is not marked do-not-touch"
      incr faults
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [$iterm getNet] ne [lindex $ties 0]} {
        puts "SPARE [$inst getName]/[[$iterm getMTerm] getName] is not on its cluster's tie"
        incr faults
      }
    }
  }
  set x [expr {$x / [llength $cells]}]
  set y [expr {$y / [llength $cells]}]
  lappend centres [list $x $y]
  puts $listing [format "%3d %9.1f %8.1f %2d cells" $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $cells]]
}
close $listing

# REACH
set worst 0
set worst_name ""
set registers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  incr registers
  lassign [$inst getLocation] x y
  set nearest -1
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
puts [format "SPARE %d clusters, cells %s, %d registers, farthest %s at %.1f um" [dict size $clusters] \
  [lsort -stride 2 [dict get $counts]] $registers $worst_name [expr {$worst / double($dbu)}]]
if {$worst > 150.0 * $dbu} {
  puts "SPARE register $worst_name is farther than 150 um from a cluster"
  incr faults
}
if {![dict size $clusters]} {
  puts "SPARE no cluster found"
  incr faults
}
if {$faults} {
  puts "SPARE REPORT FAIL $faults faults"
  exit 1
}
puts "SPARE REPORT PASS"
