# PINS FROM RELEASE 1.1
# The block drops into the slot of release 1.1, so every signal pin is placed
# with the shape, layer and position that it had there. The pin placer that
# follows finds nothing left to place.
set block [ord::get_db_block]

set file [open $::env(PIN_LIST)]
set listed {}
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} continue
  lassign [split $line ,] name layer x_min y_min x_max y_max
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 903 "listed pin $name is not a port"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]] \
    -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
  lappend listed $name
}
close $file

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    puts "PINS [$bterm getName] is not in $::env(PIN_LIST)"
    incr unplaced
  }
}
if {$unplaced != 0} {
  utl::error FLW 904 "$unplaced signal ports are not in the pin list"
}
puts "PINS [llength $listed] signal pins placed from $::env(PIN_LIST)"
