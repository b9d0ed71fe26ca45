# REGISTER BRANCHES
# The tree builder puts every ungated clk_core register on one tree over the
# whole die. The capture flip-flops along each SRAM's read pins, the west
# column and the BIST bus registers in the channel between the SRAM rows hung
# on its leaves over long wires and arrived up to 0.4 ns after the mean, and
# the sequencer's next once those had moved. Each group (the capture
# flip-flops of one SRAM, the west column, each unit's other ungated
# registers) gets its own branch here instead: leaf buffers of eight
# flip-flops in order along the group, one branch buffer at their centroid,
# hung on a tap of the ungated tree and padded with delay cells to the mean
# arrival of the gated registers at the slow and fast corners.
# Sourced by post_cts.tcl, whose procs it uses.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set clock_port_net [[$block findBTerm clk_core] getNet]
sta::worst_slack_cmd max

# UNGATED REGISTERS AND THE OLD TREE
lassign [clock_tree $clock_port_net] tree_inputs ungated_sinks
set ungated [dict create]
foreach iterm $ungated_sinks {
  if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
    dict set ungated [[$iterm getInst] getName] $iterm
  }
}
set old_buffers {}
foreach iterm $tree_inputs {
  lappend old_buffers [[$iterm getInst] getName]
}

# GROUPS
set groups [dict create]
set grouped [dict create]
set macro_groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {/ _} [file dirname [$inst getName]]]
  dict set macro_groups $name 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set flop [[$load getInst] getName]
      if {![dict exists $ungated $flop] || [dict exists $grouped $flop]} continue
      dict lappend groups $name [dict get $ungated $flop]
      dict set grouped $flop 1
    }
  }
}
set west_edge [expr {$::env(WEST_COLUMN_UM) * $dbu}]
dict for {flop iterm} $ungated {
  if {[dict exists $grouped $flop]} continue
  lassign [$iterm getAvgXY] found x y
  if {$x < $west_edge} {
    dict lappend groups west $iterm
    dict set grouped $flop 1
  } elseif {[string first / $flop] > 0} {
    dict lappend groups [lindex [split $flop /] 0] $iterm
    dict set grouped $flop 1
  }
}

# Units with fewer than eight such registers share one group
set small {}
dict for {group iterms} $groups {
  if {[llength $iterms] < 8 && ![dict exists $macro_groups $group] && $group ne "west"} {
    lappend small $group
  }
}
foreach group $small {
  foreach iterm [dict get $groups $group] {
    dict lappend groups other $iterm
  }
  dict unset groups $group
}

# TARGETS
# The mean arrival of every other clk_core register, gated or not
set others {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} continue
  if {[dict exists $grouped [$inst getName]] || [clock_arrival $pin slow] eq ""} continue
  lappend others $pin
}
foreach corner {slow fast} {
  set branch_target($corner) [lindex [arrival_spread $others $corner] 0]
}
puts [format "CTS branch targets: %.3f ns at slow, %.3f ns at fast, from %d registers" \
  $branch_target(slow) $branch_target(fast) [llength $others]]

# Taps: every buffer input of the ungated tree, with its arrival at slow
set taps {}
foreach iterm $tree_inputs {
  set arrival [clock_arrival [sta_pin $iterm] slow]
  if {$arrival ne ""} {
    lappend taps [list $iterm $arrival]
  }
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc group_mean {iterms corner} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta_pin $iterm]
  }
  return [lindex [arrival_spread $pins $corner] 0]
}

# BRANCHES
# A group of more than 64 flip-flops is cut into branches of 64 at most.
set branch_allowance 0.55
set branch_count 0
dict for {group iterms} $groups {
  if {[llength $iterms] < 2} continue
  # Strips in order along their length, a unit's cluster in columns of
  # 60 um, up one and down the next
  set ordered {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {[dict exists $macro_groups $group]} {
      set key $x
    } elseif {$group eq "west"} {
      set key $y
    } else {
      set column [expr {int($x / (60 * $dbu))}]
      set key [expr {$column * 100000000 + ($column % 2 ? -$y : $y)}]
    }
    lappend ordered [list $iterm $key]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set parts [expr {([llength $ordered] + 63) / 64}]
  set size [expr {([llength $ordered] + $parts - 1) / $parts}]
  for {set part 0} {$part < $parts} {incr part} {
    set name [expr {$parts > 1 ? "${group}_$part" : $group}]
    set sinks {}
    foreach entry [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      lappend sinks [lindex $entry 0]
    }

    # Branch buffer, then leaf buffers on its net
    lassign [centroid $sinks] x y
    set branch_net [odb::dbNet_create $block clk_branch_$name]
    $branch_net setSigType CLOCK
    set branch [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clkbranch_$name]
    $branch setLocation [expr {int($x)}] [expr {int($y)}]
    $branch setPlacementStatus PLACED
    [$branch findITerm X] connect $branch_net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $branch_net
    }
    estimate_parasitics -placement
    for {set first 0; set leaf 0} {$first < [llength $sinks]} {incr first 8; incr leaf} {
      set chunk [lrange $sinks $first [expr {$first + 7}]]
      set pins {}
      foreach iterm $chunk {
        lappend pins [sta_pin $iterm]
      }
      lassign [centroid $chunk] x y
      insert_buffer -net clk_branch_$name -load_pins $pins -buffer_cell sg13g2_buf_8 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkleaf_${name}_$leaf -net_name clk_leaf_${name}_$leaf
    }

    # The branch buffer moves to the leaves' centroid
    set leaves {}
    foreach iterm [$branch_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend leaves $iterm
      }
    }
    lassign [centroid $leaves] x y
    $branch setLocation [expr {int($x)}] [expr {int($y)}]

    # Tap: the latest one that leaves room for the branch, nearest first
    set best ""
    for {set radius 300} {$best eq "" && $radius <= 3000} {incr radius 300} {
      set best_arrival -1
      foreach tap $taps {
        lassign $tap iterm arrival
        if {$arrival > $branch_target(slow) - $branch_allowance || $arrival <= $best_arrival} continue
        if {[llength [[$iterm getNet] getITerms]] > 7} continue
        lassign [$iterm getAvgXY] found tap_x tap_y
        if {(abs($tap_x - $x) + abs($tap_y - $y)) > $radius * $dbu} continue
        set best $iterm
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      utl::error FLW 913 "no tap on the clk_core tree for branch $name"
    }
    [$branch findITerm A] connect [$best getNet]
    estimate_parasitics -placement

    # Delay cells in front of the branch buffer, as for the SRAMs
    set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
    set location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]
    for {set step 0} {$step < 12} {incr step} {
      set slow_gap [expr {$branch_target(slow) - [group_mean $sinks slow]}]
      set fast_gap [expr {$branch_target(fast) - [group_mean $sinks fast]}]
      if {$slow_gap < 0.06 || $fast_gap < 0.03} break
      set gap [expr {min($slow_gap, 2 * $fast_gap)}]
      set choice [expr {$gap > 0.7 ? 0 : ($gap > 0.3 ? 1 : 2)}]
      set input [$branch findITerm A]
      insert_buffer -net [[$input getNet] getName] -load_pins [sta_pin $input] \
        -buffer_cell [lindex $delay_cells $choice] -location $location \
        -buffer_name clkdly_branch_$name -net_name clk_branch_${name}_delay
      set added [driver_inst [$input getNet]]
      set slow_gap [expr {$branch_target(slow) - [group_mean $sinks slow]}]
      set fast_gap [expr {$branch_target(fast) - [group_mean $sinks fast]}]
      while {($slow_gap < -0.06 || $fast_gap < -0.03) && $choice < [llength $delay_cells] - 1} {
        incr choice
        $added swapMaster [$db findMaster [lindex $delay_cells $choice]]
        set slow_gap [expr {$branch_target(slow) - [group_mean $sinks slow]}]
        set fast_gap [expr {$branch_target(fast) - [group_mean $sinks fast]}]
      }
    }
    puts [format "CTS branch %s: %d registers on %s, %.3f ns at slow, %.3f ns at fast" $name [llength $sinks] \
      [[$best getNet] getName] [group_mean $sinks slow] [group_mean $sinks fast]]
    incr branch_count
  }
}

# OLD LEAVES
# Tree buffers left without a load are removed, from the leaves up.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach name $old_buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
    incr removed
    set found 1
  }
}
puts "CTS $branch_count register branches, $removed tree buffers left without a load removed"
detailed_placement
estimate_parasitics -placement
