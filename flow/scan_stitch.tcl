# CLOCK TRACING
# Chains are stitched here rather than by execute_dft_plan, which mixes clocks
# in one chain without lockup latches.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
      sg13g2_*lgcp_* { set net [[$inst findITerm CLK] getNet] }
      default { return "" }
    }
  }
  return ""
}

# ORDER BY LOCATION
# Out to the east over the lower half and back over the upper half, in 40 um
# columns, so that both ends of a chain lie near the scan pins on the west edge.
proc serpentine {units column_width} {
  set by_y [lsort -integer -index 1 $units]
  set half [expr {[llength $by_y] / 2}]
  set order {}
  foreach lane [list [lrange $by_y 0 [expr {$half - 1}]] [lrange $by_y $half end]] direction {1 -1} {
    set keyed {}
    foreach unit $lane {
      lassign $unit x y
      set column [expr {$x / $column_width}]
      set y_key [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list [expr {$direction * $column}] $y_key $unit]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  set flops {}
  foreach unit $order {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# SCAN FLOPS BY CLOCK
set block [ord::get_db_block]
set core_flops {}
set fab_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm CLK] eq "NULL"} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  switch $clock {
    clk_core { lappend core_flops $inst }
    clk_fab { lappend fab_flops $inst }
    default { utl::error FLW 921 "[$inst getName] is clocked from '$clock', not from clk_core or clk_fab" }
  }
}

# SYNCHRONIZER PAIRS
# A first stage is stitched right before the stage that it feeds, so that no
# chain ends on it and its output reaches no third flip-flop.
array set follower {}
foreach inst [concat $core_flops $fab_flops] {
  if {![string match *first_stage* [$inst getName]]} continue
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    utl::error FLW 922 "first stage [$inst getName] feeds [llength $next] flip-flops instead of one"
  }
  set follower($inst) [lindex $next 0]
}

# PLACEMENT UNITS
proc placement_units {flops follower_name} {
  upvar $follower_name follower
  set second {}
  foreach inst $flops {
    if {[info exists follower($inst)]} {
      lappend second $follower($inst)
    }
  }
  set units {}
  foreach inst $flops {
    if {$inst in $second} continue
    lassign [$inst getLocation] x y
    if {[info exists follower($inst)]} {
      lappend units [list $x $y [list $inst $follower($inst)]]
    } else {
      lappend units [list $x $y [list $inst]]
    }
  }
  return $units
}

set dbu [$block getDbUnitsPerMicron]
set column_width [expr {40 * $dbu}]
set core_units [placement_units $core_flops follower]
set fab_units [placement_units $fab_flops follower]

# CORE CHAINS IN BANDS
# Equal flop counts per band from south to north. A pair that would overfill
# a band gives way to the next single flop, to keep lengths within one. Once
# the pins are placed, the bands go to the chains in the order of their
# scan_in pins from south to north.
set core_chains 7
set band_owner {}
foreach k {0 1 2 3 4 5 6} {
  set pin [$block findBTerm "scan_in\[$k\]"]
  if {[$pin getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    set band_owner {0 1 2 3 4 5 6}
    break
  }
  lappend band_owner [list $k [[$pin getBBox] yMin]]
}
if {[llength [lindex $band_owner 0]] == 2} {
  set band_owner [lmap item [lsort -integer -index 1 $band_owner] {lindex $item 0}]
}

set total [llength $core_flops]
set queue [lsort -integer -index 1 [lsort -integer -index 0 $core_units]]
foreach owner $band_owner band_index {0 1 2 3 4 5 6} {
  set length [expr {$total / $core_chains + ($band_index < $total % $core_chains ? 1 : 0)}]
  set band {}
  set filled 0
  while {$filled < $length && [llength $queue]} {
    set index 0
    if {[llength [lindex $queue 0 2]] > $length - $filled} {
      for {set i 1} {$i < [llength $queue]} {incr i} {
        if {[llength [lindex $queue $i 2]] == 1} break
      }
      if {$i < [llength $queue]} {
        set index $i
      }
    }
    set unit [lindex $queue $index]
    set queue [lreplace $queue $index $index]
    lappend band $unit
    incr filled [llength [lindex $unit 2]]
  }
  set chain($owner) [serpentine $band $column_width]
}
set chain(7) [serpentine $fab_units $column_width]

# PORT ENDS
# The port buffers from buffer_ports stay: a chain starts behind the input
# buffer and ends in front of the output buffer.
proc port_load_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_out"]
      $output connect $net
    }
  }
  return $net
}

proc output_attach_point {bterm} {
  set attach $bterm
  set net [$bterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set attach [$inst findITerm A]
    set net [$attach getNet]
  }
  return $attach
}

# STITCH
# Run this twice. After the placement without pins, the chains let the pin
# placer put each scan port next to its chain end. After global placement,
# the chains are stitched again in the order of the final placement, and each
# connect moves an SCD or the output port off its old net.
set scan_en [port_load_net $block [$block findBTerm scan_en]]
set listing [open $::env(RESULTS_DIR)/chains.txt w]
for {set k 0} {$k <= $core_chains} {incr k} {
  set previous [port_load_net $block [$block findBTerm "scan_in\[$k\]"]]
  set position 0
  set wire 0
  set last_location {}
  foreach inst $chain($k) {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_en
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${k}_$position"]
      $q connect $previous
    }
    puts $listing "$k $position [$inst getName]"
    set location [$inst getLocation]
    if {[llength $last_location]} {
      incr wire [expr {abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
    }
    set last_location $location
    incr position
  }

  # The RTL ties scan_out low; the tie cell goes with its net.
  set attach [output_attach_point [$block findBTerm "scan_out\[$k\]"]]
  set tied [$attach getNet]
  $attach disconnect
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {![llength [$tied getITerms]]} {
        odb::dbNet_destroy $tied
      }
    }
  }
  $attach connect $previous

  set domain [expr {$k < $core_chains ? "clk_core" : "clk_fab"}]
  puts [format "SCAN CHAIN %d %s %d flip-flops, %.0f um from flop to flop, %s to %s" $k $domain $position \
    [expr {double($wire) / $dbu}] [[lindex $chain($k) 0] getName] [[lindex $chain($k) end] getName]]
}
close $listing
puts "SCAN STITCH [llength $core_flops] clk_core and [llength $fab_flops] clk_fab flip-flops on [expr {$core_chains + 1}] chains"
