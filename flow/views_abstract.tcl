source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $::env(VIEWS_DIR)

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ABSTRACT
set lef [file join $views acq_engine.lef]
write_abstract_lef -bloat_occupied_layers $lef

# SHAPES ABOVE METAL5
# TopMetal1 may hold the supply straps only, which are the supply pins, and
# TopMetal2 nothing at all.
set top_layers {TopMetal1 TopMetal2}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer eq "TopMetal2" || ($layer eq "TopMetal1" && [$net getName] ni {VDD VSS})} {
        utl::error FLW 911 "[$net getName] has a shape on $layer"
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in $top_layers} {
      utl::error FLW 912 "signal net [$net getName] has wire on [$layer getName]"
    }
  }
}

# PIN PLACES
# Supply pins on TopMetal1, signal pins on the outline's edges
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne "TopMetal1"} {
        utl::error FLW 913 "supply pin [$bterm getName] has a shape on $layer"
      }
      if {!$supply && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin] \
            && [$box xMax] < [$die xMax] && [$box yMax] < [$die yMax]} {
        utl::error FLW 919 "signal pin [$bterm getName] is off the outline's edges"
      }
    }
  }
}

# ANTENNA AREAS OF THE KIT'S CELLS
# Gate and diffusion area of every cell pin, as the kit's LEF gives them.
# A pin that lists several layers counts with its largest figure.
proc cell_antenna {paths} {
  set areas [dict create]
  foreach path $paths {
    set macro ""
    set pin ""
    foreach line [split [read_text $path] "\n"] {
      set words [string map {; ""} [string trim $line]]
      switch -glob -- $words {
        "MACRO *" { set macro [lindex $words 1] }
        "PIN *" { set pin [lindex $words 1] }
        "END *" {
          if {[lindex $words 1] eq $pin} { set pin "" }
          if {[lindex $words 1] eq $macro} { set macro "" }
        }
        "ANTENNAGATEAREA *" - "ANTENNADIFFAREA *" {
          if {$macro eq "" || $pin eq ""} continue
          set kind [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
          set value [lindex $words 1]
          if {![dict exists $areas $macro $pin $kind] || $value > [dict get $areas $macro $pin $kind]} {
            dict set areas $macro $pin $kind $value
          }
        }
      }
    }
  }
  return $areas
}
set cell_areas [cell_antenna [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]]

# ANTENNA AREAS OF THE BLOCK'S PINS
# Each signal pin carries the gate area of the cell inputs on its net and
# the diffusion area of the drivers and diodes there, stated on the pin's
# own layer.
set pin_lines [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $cell_areas [$master getName] $pin]} {
        set areas [dict get $cell_areas [$master getName] $pin]
        if {[dict exists $areas gate]} { set gate [expr {$gate + [dict get $areas gate]}] }
        if {[dict exists $areas diff]} { set diff [expr {$diff + [dict get $areas diff]}] }
      }
    }
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set lines {}
  if {$diff > 0} {
    lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff [$layer getName]]
  }
  if {$gate > 0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;"
    lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate [$layer getName]]
  }
  if {![llength $lines]} {
    utl::warn FLW 914 "pin [$bterm getName] has neither gate nor diffusion area on its net"
  }
  dict set pin_lines [$bterm getName] $lines
}

# ABSTRACT EDITS
# The pins get their antenna lines. The obstructions are replaced by the
# whole outline on Metal1 to Metal5: write_abstract_lef bloats them to the
# extent of the block's shapes, which stops short of the east edge, and
# covers TopMetal1 as well, where it would hide the supply pins.
set outline [format "%.3f %.3f %.3f %.3f" \
  [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set obstruction [list "  OBS"]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend obstruction "    LAYER $name ;" "     RECT  $outline ;"
}
lappend obstruction "  END"
set edited {}
set pin ""
set in_obs 0
foreach line [split [read_text $lef] "\n"] {
  set words [string map {; ""} [string trim $line]]
  if {$in_obs} {
    if {$words eq "END"} {
      set in_obs 0
      lappend edited {*}$obstruction
    }
    continue
  }
  switch -glob -- $words {
    "PIN *" { set pin [lindex $words 1] }
    "OBS" { set in_obs 1; continue }
  }
  lappend edited $line
  if {[string match "USE *" $words] && [dict exists $pin_lines $pin]} {
    lappend edited {*}[dict get $pin_lines $pin]
    dict unset pin_lines $pin
  }
}
if {[dict size $pin_lines]} {
  utl::error FLW 915 "no PIN in the abstract for [dict keys $pin_lines]"
}
write_text $lef [join $edited "\n"]

# NETLISTS
# The logical netlist leaves out the fillers and decaps (the kit has no tap
# cells). Tie cells and antenna diodes stay. The SPEF names the diodes'
# pins, and a net that lacks one is only partly annotated, which moved four
# output ports by up to 66 ps against sign-off. The physical netlist has
# every cell and the supply connections.
set physical [lsearch -all -inline -not -exact [find_physical_only_masters] sg13g2_antennanp]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    switch -glob [$master getName] {
      sg13g2_fill_* - sg13g2_decap_* { lappend physical [$master getName] }
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] [file join $views acq_engine.v]
write_verilog -include_pwr_gnd [file join $views acq_engine_physical.v]
