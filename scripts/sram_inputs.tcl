# Slew and load at the SRAM input pins of an extracted stage, at one corner.
# Run through the flow's run target with CORNERS and ECO_DB set.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB).odb $::env(ECO_DB).sdc
set spef $::env(RESULTS_DIR)/$::env(ECO_DB)_$::env(CORNERS).spef
read_spef $spef
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
read_spef $spef

set scene [sta::find_scene $::env(CORNERS)]
set rows {}
foreach pin [get_pins */u_macro/*] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  set net [get_nets -of_objects $pin]
  lappend rows [list $slew [get_full_name $pin] $net]
}
if {![llength $rows]} {
  puts "SRAM INPUTS no pin read"
  exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach row [lrange $rows 0 9] {
  lassign $row slew pin net
  set name [get_full_name $net]
  set load [expr {[$net wire_capacitance $scene max] * 1e12}]
  puts [format "SRAM INPUT %-36s slew %s ns, net %s wire %.4f pF" $pin $slew $name $load]
}
