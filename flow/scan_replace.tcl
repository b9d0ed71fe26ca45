# SCAN FLOPS
# Runs before the power grid, because scan_replace crashes on this kit once
# the grid is built. Clock gates and macros have no scan twin and stay as
# they are. SCD and SCE are left open here and connected by scan_stitch.tcl.
scan_replace

# COUNT BY MASTER
set block [ord::get_db_block]
set plain {}
array set scan_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} continue
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend plain "[$inst getName] ([$master getName])"
  } else {
    incr scan_count([$master getName])
  }
}

set total 0
foreach name [lsort [array names scan_count]] {
  puts "SCAN REPLACE $name $scan_count($name)"
  incr total $scan_count($name)
}
puts "SCAN REPLACE $total scan flip-flops, [llength $plain] plain flip-flops left"

if {[llength $plain]} {
  utl::error FLW 911 "flip-flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
