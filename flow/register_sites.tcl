# Moves two kinds of cells after global placement, ahead of repair: the SRAM
# read capture flip-flops to the strip just outside the halo in front of
# their DOUT pins, and the port buffers, with any flip-flop that drives an
# output port alone, beside their pins. The placer pulls both towards their
# fanout, which left SRAM outputs (64 fF limit) and buf_1 port buffers with
# wires of 300 to 1,400 um. Detailed placement legalizes the new sites.
# Hooks are sourced inside a procedure, so what the procedures below share
# is global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc snap {value step} {
  return [expr {($value / $step) * $step}]
}

# Loads of a net other than scan inputs, which stitching moves anyway
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    lappend loads $iterm
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# A flip-flop and the mux that holds its value, when its output has no other
# load than the mux and one cell outside
proc register_with_hold_mux {flop} {
  set d_net [[$flop findITerm D] getNet]
  set cells [list $flop]
  set outside 0
  foreach iterm [functional_loads [[$flop findITerm Q] getNet]] {
    set load [$iterm getInst]
    if {[output_net $load] eq $d_net} {
      lappend cells $load
    } else {
      incr outside
    }
  }
  if {$outside != 1} {
    return {}
  }
  return $cells
}

# ROW SITES
# Each cell goes to the free place nearest its target x in one of the rows
# offered, and the rows keep the spans taken so far.
set ::occupied [dict create]
proc place_cell {inst x row_ys} {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row_y $row_ys {
    set left [snap [expr {$x - $width / 2}] $::site_width]
    if {[dict exists $::occupied $row_y]} {
      foreach span [dict get $::occupied $row_y] {
        lassign $span span_left span_right
        if {$left < $span_right && $left + $width > $span_left} {
          set left $span_right
        }
      }
    }
    set cost [expr {abs($left - $x)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row_y $left]
    }
  }
  lassign $best cost row_y left
  dict lappend ::occupied $row_y [list $left [expr {$left + $width}]]
  dict set ::occupied $row_y [lsort -integer -index 0 [dict get $::occupied $row_y]]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}

# Row bottoms outside a macro's halo, nearest first
proc rows_beside {box below} {
  set sites {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {$below && [$row_box yMax] <= [$box yMin] - $::halo} {
      lappend sites [$row_box yMin]
    }
    if {!$below && [$row_box yMin] >= [$box yMax] + $::halo} {
      lappend sites [$row_box yMin]
    }
  }
  if {$below} {
    return [lsort -unique -integer -decreasing $sites]
  }
  return [lsort -unique -integer -increasing $sites]
}

# Row bottoms nearest a height, nearest first
proc rows_near {y} {
  set sites {}
  foreach row [[ord::get_db_block] getRows] {
    set row_y [[$row getBBox] yMin]
    lappend sites [list [expr {abs($row_y - $y)}] $row_y]
  }
  set nearest {}
  foreach site [lsort -integer -index 0 -unique $sites] {
    lappend nearest [lindex $site 1]
  }
  return $nearest
}

# SRAM READ CAPTURE
set captured 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [functional_loads [$iterm getNet]]
    if {[llength $loads] != 1} continue
    set flop [[lindex $loads 0] getInst]
    if {![is_flop $flop]} continue
    lassign [$iterm getAvgXY] found x y
    set below [expr {$y < ([$box yMin] + [$box yMax]) / 2}]
    place_cell $flop $x [lrange [rows_beside $box $below] 0 3]
    incr captured
  }
}
puts "REGISTER SITES $captured SRAM read capture flip-flops placed beside their pins"

# PORT BUFFERS AND OUTPUT REGISTERS
# The target runs inward from the pin, the buffer first and the register
# behind it. West and east pins take the rows nearest their height, north
# and south pins the rows along their edge.
set die [$block getDieArea]
set near_edge [expr {round(2 * $dbu)}]
set buffers 0
set registers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [functional_loads $net]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      lappend cells [[lindex $loads 0] getInst]
    }
  } else {
    set driver [net_driver $net]
    if {$driver ne "" && [is_buffer $driver]} {
      lappend cells $driver
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [is_flop $driver]} {
      set register_cells [register_with_hold_mux $driver]
      if {[llength $register_cells]} {
        lappend cells {*}$register_cells
      }
    }
  }
  if {![llength $cells]} continue

  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step 0
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    if {[$box xMin] <= [$die xMin] + $near_edge} {
      set x [expr {[$core xMin] + $step + $width / 2}]
      set row_ys [lrange [rows_near $pin_y] 0 2]
    } elseif {[$box xMax] >= [$die xMax] - $near_edge} {
      set x [expr {[$core xMax] - $step - $width / 2}]
      set row_ys [lrange [rows_near $pin_y] 0 2]
    } elseif {[$box yMin] <= [$die yMin] + $near_edge} {
      set x $pin_x
      set row_ys [lrange [rows_near [$core yMin]] 0 2]
    } else {
      set x $pin_x
      set row_ys [lrange [rows_near [expr {[$core yMax] - $row_height}]] 0 2]
    }
    place_cell $cell $x $row_ys
    set step [expr {$step + $width}]
    if {[is_buffer $cell]} {
      incr buffers
    } elseif {[is_flop $cell]} {
      incr registers
    }
  }
}
puts "REGISTER SITES $buffers port buffers and $registers output registers placed beside their pins"
