# Holds the placed design and the flow's settings to the floorplan targets:
# outline, utilization, macro rows and orientations, keep-outs, the places
# of the candidate buffer and list, pin sides and the pins of release 1.1,
# routing and supply layers.
# Usage: PLACED_ODB=... openroad -exit -no_splash scripts/check_floorplan.tcl
read_db $::env(PLACED_ODB)

# FLOW SETTINGS
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# OUTLINE
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
puts [format "FLOORPLAN die %.2f x %.2f um, ratio %.3f" $width $height $ratio]
if {abs($ratio - 3.0) > 0.03} {
  lappend failures [format "die ratio %.3f is not 3:1" $ratio]
}
# Fixed at RTL freeze
if {[$die dx] != round(3659.52 * $dbu) || [$die dy] != round(1220.94 * $dbu)} {
  lappend failures [format "die %.2f x %.2f um is not the frozen 3659.52 x 1220.94 um" $width $height]
}

# UTILIZATION
# Cells and macros over the core. The outline was sized for 53% at synthesis,
# and placement adds port, tie and repair buffers, so 53 to 62% is expected.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "FLOORPLAN utilization %.1f%% (%.0f um2 of %.0f um2)" $utilization $cell_area $core_area]
if {$utilization < 53.0 || $utilization > 62.0} {
  lappend failures [format "utilization %.1f%% outside 53 to 62%%" $utilization]
}

# MACRO ROWS
set rows {
  north R0 {u_corr_ram0 u_corr_ram1 u_grid_ram0 u_grid_ram1}
  south MX {u_code_ram u_frame_ram0 u_frame_ram1}
}
foreach {side orientation wrappers} $rows {
  set last_x -1
  foreach wrapper $wrappers {
    set inst [$block findInst "$wrapper/u_macro"]
    if {$inst eq "NULL"} {
      lappend failures "no macro $wrapper/u_macro"
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      lappend failures "$wrapper is [$inst getOrient], not $orientation"
    }
    if {$side eq "north" && [$box yMax] != [$core yMax]} {
      lappend failures "$wrapper is not flush with the north edge of the core"
    }
    if {$side eq "south" && [$box yMin] != [$core yMin]} {
      lappend failures "$wrapper is not flush with the south edge of the core"
    }
    if {[$box xMin] <= $last_x} {
      lappend failures "$wrapper is out of its west to east order"
    }
    set last_x [$box xMax]
    set ${side}_east [$box xMax]
  }
}

# KEEP-OUTS
# No standard cell lies within the halo of a macro, which also keeps the
# channels between neighbours free.
set halo [expr {round([dict get $settings MACRO_HALO_UM] * $dbu)}]
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr crowded
      if {$crowded <= 5} {
        lappend failures "cell [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
puts "FLOORPLAN $crowded cells in macro keep-outs"

# CLUSTERS
# Every flip-flop of the candidate output buffer lies in the box east of the
# grid pair and within 200 um of the core's top edge, beside the candidate
# pins. Nine in ten flip-flops of the candidate list lie under the grid pair
# or east of it, within 450 um below its halo.
set grid_west [[[$block findInst u_grid_ram0/u_macro] getBBox] xMin]
set grid_pair [[$block findInst u_grid_ram1/u_macro] getBBox]
set band_top [expr {[$grid_pair yMin] - $halo}]
set boxes [dict create \
  u_cand_buffer [list [$grid_pair xMax] [expr {[$core yMax] - round(200 * $dbu)}] [$core xMax] [$core yMax] 1.0] \
  u_list [list $grid_west [expr {$band_top - round(450 * $dbu)}] [$core xMax] $band_top 0.9]]
dict for {unit bounds} $boxes {
  lassign $bounds x_min y_min x_max y_max share
  set flops 0
  set inside 0
  foreach inst [$block getInsts] {
    if {![string match $unit/* [$inst getName]] || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    incr flops
    set box [$inst getBBox]
    if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
      incr inside
    }
  }
  puts [format "FLOORPLAN %s: %d of %d flip-flops in %.1f %.1f %.1f %.1f um" $unit $inside $flops \
    [um $x_min] [um $y_min] [um $x_max] [um $y_max]]
  if {!$flops || $inside < $share * $flops} {
    lappend failures [format "%s has %d of %d flip-flops in its box, %.0f%% needed" $unit $inside $flops [expr {100 * $share}]]
  }
}

# PIN SIDES
set sides {
  south_east {smp_* clk_core rst_core_n}
  north_east {cand_*}
  west {ahb_* irq clk_fab rst_fab_n bist_* scan_*}
}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side ""
  foreach {candidate patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  if {$side eq ""} {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend failures "port $name has no planned side"
    }
    continue
  }
  incr counted
  switch $side {
    south_east {set good [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $south_east}]}
    north_east {set good [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $north_east}]}
    west {set good [expr {[$box xMin] == [$die xMin]}]}
  }
  if {!$good} {
    lappend failures [format "port %s at %.1f %.1f is off its %s side" $name [um [$box xMin]] [um [$box yMin]] $side]
  }
}
puts "FLOORPLAN $counted signal ports on their sides"

# PINS OF RELEASE 1.1
# Every signal pin keeps the layer, shape and position of release 1.1, which
# flow/pins_1.1.csv lists, so the block drops into that slot.
set expected [dict create]
set file [open flow/pins_1.1.csv]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} continue
  lassign [split $line ,] name layer x_min y_min x_max y_max
  dict lappend expected $name [list $layer [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
    [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]]
}
close $file
set moved 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict exists $expected $name]} {
    lappend failures "port $name is not a pin of release 1.1"
    continue
  }
  if {[lsort $shapes] ne [lsort [dict get $expected $name]]} {
    incr moved
    if {$moved <= 5} {
      lappend failures "port $name is not where release 1.1 has it: $shapes"
    }
  }
  dict unset expected $name
}
dict for {name shapes} $expected {
  lappend failures "pin $name of release 1.1 is missing"
}
puts "FLOORPLAN $signal_pins signal pins, $moved differ from release 1.1"
if {$moved > 5} {
  lappend failures "[expr {$moved - 5}] more ports differ from release 1.1"
}

# ROUTING AND SUPPLY LAYERS
# Signals end at Metal5. The grid's straps use Metal5 and TopMetal1, and
# TopMetal2 is left to the chip.
foreach {name expected} {MAX_ROUTING_LAYER Metal5 TARGET_UTILIZATION 53} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    lappend failures "flow setting $name is not $expected"
  }
}
set strap_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict incr strap_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
puts "FLOORPLAN supply shapes by layer: $strap_layers"
if {[dict exists $strap_layers TopMetal2]} {
  lappend failures "supply shapes on TopMetal2"
}
foreach layer {Metal1 Metal5 TopMetal1} {
  if {![dict exists $strap_layers $layer]} {
    lappend failures "no supply shapes on $layer"
  }
}

# VERDICT
foreach failure $failures {
  puts "FLOORPLAN FAIL $failure"
}
if {[llength $failures]} {
  puts "FLOORPLAN FAILED with [llength $failures] failures"
  exit 1
}
puts "FLOORPLAN PASS"
