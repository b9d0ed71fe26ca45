# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, balanced
# against the registers. Their clock pins come off clk_core here, the tree is
# built for the registers and clock gates alone, and post_cts.tcl hangs the
# SRAMs on an early branch of it.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]

set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
if {![llength $::macro_clock_pins]} {
  utl::error FLW 911 "no SRAM clock pin on clk_core"
}

foreach pin $::macro_clock_pins {
  lassign $pin inst_name mterm_name
  [[$block findInst $inst_name] findITerm $mterm_name] disconnect
}
puts "CTS [llength $::macro_clock_pins] SRAM clock pins taken off clk_core"
