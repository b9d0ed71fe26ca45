# PINS BY EDGE
# West: the AHB-Lite slave, interrupt, BIST bus, scan and clk_fab with its
# reset. South-east, east of the south macro row: the sample stream with
# clk_core and its reset. North-east, east of the grid pair: the candidate
# stream. Regions follow the placed macros, ports are found by name.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc macro_east_edge {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper/*" [$inst getName]]} {
      return [[$inst getBBox] xMax]
    }
  }
  utl::error FLW 902 "no macro inside $wrapper"
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {![llength $ports]} {
      utl::error FLW 903 "no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set die_east [expr {double([$die xMax]) / $dbu}]
set south_start [expr {double([macro_east_edge $block u_frame_ram1]) / $dbu + $::env(MACRO_HALO_UM)}]
set north_start [expr {double([macro_east_edge $block u_grid_ram1]) / $dbu + $::env(MACRO_HALO_UM)}]

set west [port_names {ahb_* irq clk_fab rst_fab_n bist_* scan_*}]
set south [port_names {smp_* clk_core rst_core_n}]
set north [port_names {cand_*}]

set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $south_start $die_east]
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" $north_start $die_east]

set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
set unplaced [expr {$signals - [llength $west] - [llength $south] - [llength $north]}]
if {$unplaced != 0} {
  utl::error FLW 904 "$unplaced signal ports belong to no edge"
}
