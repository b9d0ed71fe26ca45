# Functional ECO on the released layout: the grid clip flag behind
# STATUS.GRID_SATURATED, a buffer on the worst loaded capture flip-flop, and
# spare cell clusters. Start cells keep their places and sizes. New cells take
# the place of filler and decap cells, and only the nets that gain or lose a
# pin are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/6_1_patch.txt w]

# Incremental routing starts from the start's routes
source $::env(HOOKS_DIR)/route_layers.tcl
global_route -start_incremental

proc note {text} {
  puts "ECO $text"
  puts $::report $text
}

# NETLIST QUERIES
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net in front of a chain of plain buffers
proc source_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The gate on a flip-flop's D pin
proc d_gate {flop} {
  return [[net_driver [[$flop findITerm D] getNet]] getInst]
}

# 1 where the pin's rise makes the gate's output fall, -1 for a pin of no
# single sense
proc inverts {gate pin} {
  set master [[$gate getMaster] getName]
  if {[regexp {^sg13g2_(xor|xnor|mux)} $master]} {
    return -1
  }
  if {[string match *_N $pin]} {
    return 0
  }
  return [regexp {^sg13g2_(inv|nand|nor|\w+oi|\w+ai)_?} $master]
}

# Source nets of a gate's inputs, each with its inversions up to the gate's
# output
proc gate_inputs {gate {parity 0}} {
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set sense [inverts $gate [[$iterm getMTerm] getName]]
    set inversions [expr {$sense < 0 || $parity < 0 ? -1 : ($parity + $sense) % 2}]
    dict set inputs [[source_net [$iterm getNet]] getName] $inversions
  }
  return $inputs
}

# One level further back, through combinational gates only
proc gate_inputs_2 {gate} {
  set inputs [gate_inputs $gate]
  dict for {name parity} [gate_inputs $gate] {
    set driver [net_driver [$::block findNet $name]]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
    dict for {deeper deeper_parity} [gate_inputs $inst $parity] {
      if {![dict exists $inputs $deeper]} {
        dict set inputs $deeper $deeper_parity
      }
    }
  }
  return $inputs
}

# The source net that the D gates of the given flip-flops share, with its
# inversions up to D. Synthesis folded some selects into the top bits'
# gates, or one level deeper into each bit's gate, so the search takes the
# net that the most bits share, first at the D gate and then one level
# back. The proof of equivalence judges the choice.
proc shared_input {what flops {ignore {}} {any_sense 0}} {
  foreach {level needed} [list gate_inputs [expr {[llength $flops] * 15 / 16}] gate_inputs_2 [expr {[llength $flops] * 3 / 4}]] {
    set count [dict create]
    set sense [dict create]
    foreach flop $flops {
      dict for {name parity} [$level [d_gate $flop]] {
        if {$name in $ignore} continue
        dict incr count $name
        if {![dict exists $sense $name]} {
          dict set sense $name $parity
        } elseif {[dict get $sense $name] != $parity} {
          dict set sense $name -1
        }
      }
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $count]
    lassign $ranked first first_count second second_count
    if {$first_count >= $needed && ($second eq "" || $second_count < $first_count)} break
    set first ""
  }
  if {$first eq "" || (!$any_sense && [dict get $sense $first] < 0)} {
    utl::error FLW 931 "$what: no net shared by the D gates of [llength $flops] flip-flops with one sense ([lrange $ranked 0 5])"
  }
  note "$what: $first in $first_count of [llength $flops] D gates, [dict get $sense $first] inversions"
  return [list [$::block findNet $first] [dict get $sense $first]]
}

proc flop {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 932 "no instance $name"
  }
  return $inst
}

proc bits {format first last} {
  set flops {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend flops [flop [format $format $bit]]
  }
  return $flops
}

# TAPS
# The saturation selects of the bin powers and the carries of the grid sums
# are found as the one net that the D gates of each cell's 16 register bits
# share. Synthesis kept them active low.
# The write enables reach every cell's bits, and are no carry.
set power_clip {}
set sum_carry {}
set write_enables {}
foreach bank {bank0 bank1} {
  set low [dict keys [gate_inputs_2 [d_gate [flop "u_grid/${bank}_din\\\[0\\\]\$_DFF_PN0_"]]]]
  set high [dict keys [gate_inputs_2 [d_gate [flop "u_grid/${bank}_din\\\[16\\\]\$_DFF_PN0_"]]]]
  lappend write_enables {*}[lmap name $low {expr {$name in $high ? $name : [continue]}}]
}
for {set cell 0} {$cell < 4} {incr cell} {
  set first [expr {16 * $cell}]
  set last [expr {$first + 15}]
  set powers [bits {u_doppler/power\[%d\]$_SDFF_PP1_} $first $last]
  lappend power_clip [shared_input "power cell $cell" $powers]
  set words [concat [bits {u_grid/bank0_din\[%d\]$_DFF_PN0_} $first $last] [bits {u_grid/bank1_din\[%d\]$_DFF_PN0_} $first $last]]
  lappend sum_carry [shared_input "grid cell $cell" $words $write_enables]
}
note "write enables left out: $write_enables"

# The result enable of NOISE_SUM, THRESHOLD and CANDIDATES, active low
set results [concat [bits {u_fab_regs/noise_sum\[%d\]$_DFFE_PN0P_} 0 28] [bits {u_fab_regs/candidates\[%d\]$_DFFE_PN0P_} 0 5]]
lassign [shared_input "result enable" $results {} 1] result_hold
set mux [d_gate [lindex $results 0]]
if {[[$mux getMaster] getName] ne "sg13g2_mux2_1" || [[$mux findITerm A1] getNet] ne [[[lindex $results 0] findITerm Q] getNet]} {
  utl::error FLW 938 "NOISE_SUM bit 0 is not held by a mux with its own Q on A1"
}

# The read enable of hrdata, active low
lassign [shared_input "read enable" [bits {u_fab_regs/hrdata\[%d\]$_DFF_PN0_} 0 31]] read_enable read_inversions

# The STATUS word select is the gate input paired with LAST_RESULT bit j in
# the cone of hrdata bit 4 + j.
proc cone_gates {flop depth} {
  set gates {}
  set front [list [d_gate $flop]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach gate $front {
      lappend gates $gate
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
          lappend next $inst
        }
      }
    }
    set front $next
  }
  return $gates
}

set selects {}
for {set j 0} {$j < 3} {incr j} {
  set result_bit [[[flop "u_fab_regs/last_result\\\[$j\\\]\$_DFFE_PN0P_"] findITerm Q] getNet]
  foreach gate [cone_gates [flop "u_fab_regs/hrdata\\\[[expr {4 + $j}]\\\]\$_DFF_PN0_"] 5] {
    set inputs [dict keys [gate_inputs $gate]]
    if {[llength $inputs] == 2 && [$result_bit getName] in $inputs && [regexp {^sg13g2_(nand2|and2)_} [[$gate getMaster] getName]]} {
      lappend selects [lsearch -inline -not -exact $inputs [$result_bit getName]]
    }
  }
}
if {[llength [lsort -unique $selects]] != 1} {
  utl::error FLW 933 "STATUS select: found {$selects}, not one net"
}
set status_select [$block findNet [lindex $selects 0]]
note "taps result hold [$result_hold getName], read enable [$read_enable getName], status select [$status_select getName]"

# NEW CELLS
set new_cells {}

# Yosys holds cells and wires in one namespace, so a net never takes its
# driver's name.
set new_nets {}

proc new_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  lappend ::new_nets $net
  return $net
}

# Inputs connect to the copy of a net (ahead of or behind its buffers) that
# has a pin nearest to the cell's anchor, which is set later from the pins.
proc add_cell {master name pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc copies {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[copies [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc pin_nets {flop} {
  return [dict create RESET_B [[$flop findITerm RESET_B] getNet] SCE [[$flop findITerm SCE] getNet]]
}

# Tie cell for a register without reset, as synthesis gives every one
proc tie_high {name} {
  set net [new_net ${name}_tie]
  add_cell sg13g2_tiehi $name [dict create L_HI $net]
  return $net
}

# A tap whose rise saturates its bits (an even count of inversions to D)
# gets an inverter, so that every tap reaches the NAND gates active low.
proc active_low {tap name} {
  lassign $tap net inversions
  if {$inversions % 2} {
    return $net
  }
  set inverted [new_net ${name}_n]
  add_cell sg13g2_inv_1 ${name}_n [dict create A $net Y $inverted]
  return $inverted
}

set power_not_clipped {}
set sum_no_carry {}
for {set cell 0} {$cell < 4} {incr cell} {
  lappend power_not_clipped [active_low [lindex $power_clip $cell] eco_power_clip_$cell]
  lappend sum_no_carry [active_low [lindex $sum_carry $cell] eco_grid_carry_$cell]
}

# DOPPLER: POWER_CLIPPED
# Registered with the bin powers, so that it is valid with power_valid.
set power_clip_any [new_net eco_power_clip]
add_cell sg13g2_nand4_1 eco_power_clip_any [dict create A [lindex $power_not_clipped 0] B [lindex $power_not_clipped 1] \
  C [lindex $power_not_clipped 2] D [lindex $power_not_clipped 3] Y $power_clip_any]
set power_neighbour [flop {u_doppler/power\[0\]$_SDFF_PP1_}]
set power_clipped [new_net u_doppler/power_clipped]
set power_flop [add_cell sg13g2_sdfrbpq_1 {u_doppler/power_clipped$_DFF_P_} [dict create D $power_clip_any Q $power_clipped \
  RESET_B [tie_high {u_doppler/power_clipped$_DFF_P__tie}]]]

# GRID: SATURATED
# Two gate levels after the carries, because the sums are the grid's
# read-modify-write path. The start of a first period clears the flag.
set grid_neighbour [flop {u_grid/last_write$_DFF_PN0_}]
set saturated [new_net u_grid/saturated]
set keep_clear [new_net eco_grid_keep]
set grid_write [$block findNet u_grid/grid_write]
set start [$block findNet doppler_start]
set first_period [$block findNet first_period]
foreach {name net} [list grid_write $grid_write doppler_start $start first_period $first_period] {
  if {$net eq "NULL"} {
    utl::error FLW 934 "no net $name"
  }
}
add_cell sg13g2_nand2_1 eco_grid_not_cleared [dict create A $start B $first_period Y $keep_clear]
set carry_any [new_net eco_grid_carry]
add_cell sg13g2_nand4_1 eco_grid_carry_any [dict create A [lindex $sum_no_carry 0] B [lindex $sum_no_carry 1] \
  C [lindex $sum_no_carry 2] D [lindex $sum_no_carry 3] Y $carry_any]
set write_kept [new_net eco_grid_write_kept]
add_cell sg13g2_and2_1 eco_grid_write_kept [dict create A $grid_write B $keep_clear X $write_kept]
set flag_kept [new_net eco_grid_flag_kept]
add_cell sg13g2_and2_1 eco_grid_flag_kept [dict create A $saturated B $keep_clear X $flag_kept]
set early [new_net eco_grid_early]
add_cell sg13g2_a21o_1 eco_grid_early [dict create A1 $write_kept A2 $power_clipped B1 $flag_kept X $early]
set saturated_next [new_net eco_grid_saturated_next]
add_cell sg13g2_a21o_1 eco_grid_saturated_next [dict create A1 $write_kept A2 $carry_any B1 $early X $saturated_next]
set grid_flop [add_cell sg13g2_sdfrbpq_1 {u_grid/saturated$_DFFE_PN0P_} [dict create D $saturated_next Q $saturated \
  RESET_B [[$grid_neighbour findITerm RESET_B] getNet]]]

# FAB: GRID_SATURATED
# Taken with NOISE_SUM when a search ends COMPLETE.
set fab_neighbour [flop {u_fab_regs/noise_sum\[7\]$_DFFE_PN0P_}]
set fab_saturated [new_net u_fab_regs/grid_saturated]
set fab_next [new_net eco_fab_saturated_next]
add_cell sg13g2_mux2_1 eco_fab_saturated_hold [dict create A0 $saturated A1 $fab_saturated S $result_hold X $fab_next]
set fab_flop [add_cell sg13g2_sdfrbpq_1 {u_fab_regs/grid_saturated$_DFFE_PN0P_} [dict create D $fab_next Q $fab_saturated \
  RESET_B [[$fab_neighbour findITerm RESET_B] getNet]]]

# STATUS bit 7 joins the old read data of hrdata bit 7.
set read_flop [flop {u_fab_regs/hrdata\[7\]$_DFF_PN0_}]
set old_read [[$read_flop findITerm D] getNet]
[$read_flop findITerm D] disconnect
set status_read [new_net eco_status_flag_read]
if {$read_inversions == 0} {
  add_cell sg13g2_and3_1 eco_status_flag_read [dict create A $read_enable B $status_select C $fab_saturated X $status_read]
} else {
  set status_nand [new_net eco_status_flag_n]
  add_cell sg13g2_nand2_1 eco_status_flag_n [dict create A $status_select B $fab_saturated Y $status_nand]
  add_cell sg13g2_nor2_1 eco_status_flag_read [dict create A $read_enable B $status_nand Y $status_read]
}
set read_next [new_net eco_hrdata_7_next]
add_cell sg13g2_or2_1 eco_hrdata_7_next [dict create A $old_read B $status_read X $read_next]
[$read_flop findITerm D] connect $read_next

note "flag logic: [llength $new_cells] cells"

# WORST LOADED CAPTURE FLIP-FLOPS
# Three read capture flip-flops beside the memories drive 290 to 298 fF at
# slow against the limit of 300, most of it in two wires, 700 to 900 um long,
# to their loads in the logic: u_grid_ram1/rdata[13] and rdata[46] to the
# grid sum and the BIST read mux, u_corr_ram0/rdata[33] to the Doppler input
# mux and the BIST read mux. A buffer beside each takes the loads that lie
# farther than 50 um, and the flip-flop keeps its place and size.
set split_flops {}
set split_nets {}
foreach {flop_name stem} {
  {u_grid_ram1/rdata\[13\]$_DFF_P_} eco_rdata_13
  {u_corr_ram0/rdata\[33\]$_DFF_P_} eco_corr0_rdata_33
  {u_grid_ram1/rdata\[46\]$_DFF_P_} eco_grid1_rdata_46
} {
  set split_flop [flop $flop_name]
  set split_net [[$split_flop findITerm Q] getNet]
  lassign [$split_flop getLocation] flop_x flop_y
  set far_loads {}
  foreach iterm [$split_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $flop_x) + abs($y - $flop_y) > 50 * $dbu} {
      lappend far_loads $iterm
    }
  }
  if {![llength $far_loads]} {
    utl::error FLW 936 "[$split_net getName] has no load beyond 50 um"
  }
  set split_far [new_net ${stem}_far]
  foreach iterm $far_loads {
    $iterm disconnect
    $iterm connect $split_far
  }
  add_cell sg13g2_buf_4 ${stem}_split [dict create A $split_net X $split_far]
  lappend split_flops ${stem}_split $split_flop
  lappend split_nets $split_net
  note "[$split_net getName] split: [llength $far_loads] far loads behind ${stem}_split"
}

# ANCHORS
# Each new cell aims at the mean place of the start cells on its nets, or of
# the new cells around it where it has none.
proc start_pins {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || $cell in $::new_cells} continue
      lappend points [$cell getLocation]
    }
  }
  return $points
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

array set anchor {}
foreach inst $new_cells {
  set points [start_pins $inst]
  if {[llength $points]} {
    set anchor($inst) [mean_point $points]
  }
}
for {set pass 0} {$pass < 6} {incr pass} {
foreach inst $new_cells {
  if {[info exists anchor($inst)]} continue
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[info exists anchor([$other getInst])]} {
        lappend points $anchor([$other getInst])
      }
    }
  }
  if {[llength $points]} {
    set anchor($inst) [mean_point $points]
  }
}
}
foreach inst $new_cells {
  if {![info exists anchor($inst)]} {
    utl::error FLW 935 "[$inst getName] has no anchor"
  }
}
# Each split buffer stands beside its flip-flop
foreach {name split_flop} $split_flops {
  set anchor([$block findInst $name]) [$split_flop getLocation]
}

# NEAREST COPY WITH ROOM
# Each input of a new cell goes to the copy of its net, ahead of or behind
# its buffers, that has a pin nearest to the cell's anchor and fewer than
# eight loads, the fanout limit.
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc copy_with_room {net x y} {
  set best NULL
  set best_distance -1
  foreach copy [copies [source_net $net]] {
    if {[load_count $copy] >= 8} continue
    foreach other [$copy getITerms] {
      if {[$other getInst] in $::new_cells} continue
      lassign [[$other getInst] getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    return [split_copy $net $x $y]
  }
  return $best
}

# Where every copy has eight loads, a new buffer on the copy nearest the
# anchor takes over that copy's load nearest the anchor, and the new cell
# shares the buffer.
set splits 0
proc split_copy {net x y} {
  set best NULL
  set best_distance -1
  foreach copy [copies [source_net $net]] {
    foreach other [$copy getITerms] {
      if {![$other isInputSignal] || [$other getInst] in $::new_cells} continue
      lassign [[$other getInst] getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
  }
  set copy [$best getNet]
  set name eco_fanout_$::splits
  incr ::splits
  set out [new_net $name]
  set buffer [add_cell sg13g2_buf_2 $name [dict create A $copy X $out]]
  set ::anchor($buffer) [[$best getInst] getLocation]
  $best disconnect
  $best connect $out
  note "[$copy getName] has no copy with room: $name takes [[$best getInst] getName]/[[$best getMTerm] getName] from it"
  return $out
}

foreach inst $new_cells {
  lassign $anchor($inst) x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    if {$net in $new_nets} continue
    $iterm disconnect
    $iterm connect [copy_with_room $net $x $y]
  }
}

# SPARE CELLS
# Clusters for metal-only changes, tied low by their own tie cell. A cluster
# stands next to the register nearest each point of a 200 um grid over the
# rows, and more are added at the farthest register until every register has
# one within 150 um.
set spare_masters {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_buf_1}
set spare_pitch [expr {200 * $dbu}]
set spare_reach [expr {150 * $dbu}]
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y]
  }
}
set core [$block getCoreArea]
set sites {}
for {set x [expr {[$core xMin] + $spare_pitch / 2}]} {$x < [$core xMax]} {incr x $spare_pitch} {
  for {set y [expr {[$core yMin] + $spare_pitch / 2}]} {$y < [$core yMax]} {incr y $spare_pitch} {
    set nearest {}
    set nearest_distance -1
    foreach point $registers {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $point
        set nearest_distance $distance
      }
    }
    if {$nearest_distance >= 0 && $nearest_distance <= $spare_reach} {
      lappend sites $nearest
    }
  }
}
proc farthest_register {registers sites} {
  set worst {}
  set worst_distance -1
  foreach point $registers {
    set closest -1
    foreach site $sites {
      set distance [expr {hypot([lindex $point 0] - [lindex $site 0], [lindex $point 1] - [lindex $site 1])}]
      if {$closest < 0 || $distance < $closest} {
        set closest $distance
      }
    }
    if {$closest > $worst_distance} {
      set worst $point
      set worst_distance $closest
    }
  }
  return [list $worst $worst_distance]
}
while {1} {
  lassign [farthest_register $registers $sites] worst worst_distance
  if {$worst_distance <= $spare_reach} break
  lappend sites $worst
}
set spare_cells {}
set cluster 0
foreach site [lsort -unique $sites] {
  set tie [new_net spare_${cluster}_tie]
  set inst [add_cell sg13g2_tielo spare_${cluster}_tie [dict create L_LO $tie]]
  set anchor($inst) $site
  lappend spare_cells $inst
  set index 0
  foreach master $spare_masters {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$index]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        [$inst findITerm [$mterm getName]] connect $tie
      }
    }
    lappend new_cells $inst
    lappend spare_cells $inst
    set anchor($inst) $site
    incr index
  }
  incr cluster
}
note "spare cells: $cluster clusters, [llength $spare_cells] cells with their tie cells"

# PLACEMENT IN FILLER AND DECAP ROOM
# Each new cell takes the nearest run of abutting filler or decap cells, or
# free sites, in a row that is at least as wide as the cell, and those cells
# go. What the cell leaves of the run is filled again at the end.
set room [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_fill_* $master] && ![string match sg13g2_decap_* $master]} continue
  set box [$inst getBBox]
  dict lappend room [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [$row getOrient]
}
dict for {y runs} $room {
  dict set room $y [lsort -integer -index 0 $runs]
}

proc take_room {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost -1
  set by_distance [lsort -integer -index 0 [lmap row_y [dict keys $::room] {list [expr {abs($row_y - $y)}] $row_y}]]
  foreach item $by_distance {
    lassign $item row_cost row_y
    if {$best_cost >= 0 && $row_cost >= $best_cost} break
    set runs [dict get $::room $row_y]
    set count [llength $runs]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $runs $first 0]
      set cost [expr {$row_cost + abs($start - $x)}]
      if {$best_cost >= 0 && $cost >= $best_cost} continue
      set end [lindex $runs $first 1]
      set last $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $runs [expr {$last + 1}] 0] == $end} {
        incr last
        set end [lindex $runs $last 1]
      }
      if {$end - $start >= $width} {
        set best [list $row_y $first $last]
        set best_cost $cost
      }
    }
  }
  if {$best_cost < 0} {
    utl::error FLW 936 "no room for [$inst getName]"
  }
  lassign $best row_y first last
  set runs [dict get $::room $row_y]
  set start [lindex $runs $first 0]
  set end [lindex $runs $last 1]
  foreach run [lrange $runs $first $last] {
    set old [lindex $run 2]
    if {$old ne ""} {
      lappend ::replaced "[$old getName] [[$old getMaster] getName]"
      odb::dbInst_destroy $old
    }
  }
  set rest {}
  if {$end > $start + $width} {
    lappend rest [list [expr {$start + $width}] $end ""]
  }
  dict set ::room $row_y [lreplace $runs $first $last {*}$rest]
  $inst setOrient [dict get $::rows $row_y]
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  return [expr {$best_cost}]
}

set replaced {}
set worst_move 0
foreach inst $new_cells {
  lassign $anchor($inst) x y
  set move [take_room $inst $x $y]
  set worst_move [expr {max($worst_move, $move)}]
}
note [format "placed %d new cells, farthest %.1f um from its anchor, %d filler and decap cells replaced" \
  [llength $new_cells] [expr {$worst_move / double($dbu)}] [llength $replaced]]
set listing [open $::env(RESULTS_DIR)/6_1_replaced.txt w]
puts $listing [join $replaced "\n"]
close $listing

# CLOCK LEAVES
# Each new flip-flop hangs on the nearest leaf of its own gated clock, a net
# that the tree named a leaf or that drives only flip-flops, with fewer than
# eight sinks, found through the flip-flops of its unit.
proc leaf_with_room {flop unit_pattern} {
  lassign [$flop getLocation] x y
  set best NULL
  set best_distance -1
  set seen {}
  foreach inst [$::block getInsts] {
    if {![string match $unit_pattern [$inst getName]] || $inst eq $flop} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {[$net getName] in $seen} continue
    lappend seen [$net getName]
    set sinks 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
        if {[[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL"} {
          set leaf 0
        }
      }
    }
    if {!($leaf || [string match *leaf* [$net getName]]) || $sinks >= 8} continue
    lassign [[[net_driver $net] getInst] getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 937 "no clock leaf with room for [$flop getName]"
  }
  [$flop findITerm CLK] connect $best
  note [format "%s on clock leaf %s, %.1f um from its buffer" [$flop getName] [$best getName] [expr {$best_distance / double($::dbu)}]]
}
leaf_with_room $power_flop {u_doppler/*}
leaf_with_room $grid_flop {u_grid/*}
leaf_with_room $fab_flop {u_fab_regs/*}

# SCAN CHAINS
# A clk_core flip-flop goes on a chain that is one short, one on each, and
# the clk_fab one on chain 7. Each follows the chain's flip-flop nearest to it
# and takes over that one's link to the next.
set chains [dict create]
set chain_file [open $::env(RESULTS_DIR)/6_0_start_chains.txt]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    dict lappend chains $chain $name
  }
}
close $chain_file

proc join_chain {flop candidates} {
  lassign [$flop getLocation] x y
  set best {}
  set best_distance -1
  foreach chain $candidates {
    set members [dict get $::chains $chain]
    for {set i 0} {$i + 1 < [llength $members]} {incr i} {
      lassign [[$::block findInst [lindex $members $i]] getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list $chain $i]
        set best_distance $distance
      }
    }
  }
  lassign $best chain i
  set members [dict get $::chains $chain]
  set before [$::block findInst [lindex $members $i]]
  set after [$::block findInst [lindex $members [expr {$i + 1}]]]
  set link [[$after findITerm SCD] getNet]
  [$after findITerm SCD] disconnect
  [$flop findITerm SCD] connect $link
  [$after findITerm SCD] connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCE] connect [copy_with_room [[$before findITerm SCE] getNet] $x $y]
  dict set ::chains $chain [linsert $members [expr {$i + 1}] [$flop getName]]
  note [format "%s on chain %d after %s, %.1f um away" [$flop getName] $chain [$before getName] [expr {$best_distance / double($::dbu)}]]
  return $chain
}

set lengths [dict map {chain members} $chains {llength $members}]
set core_short {}
dict for {chain length} $lengths {
  if {$chain < 7 && $length == [tcl::mathfunc::min {*}[lrange [dict values $lengths] 0 6]]} {
    lappend core_short $chain
  }
}
set used [join_chain $power_flop $core_short]
join_chain $grid_flop [lsearch -all -inline -not -exact $core_short $used]
join_chain $fab_flop {7}
set chain_file [open $::env(RESULTS_DIR)/chains.txt w]
dict for {chain members} $chains {
  set position 0
  foreach name $members {
    puts $chain_file "$chain $position $name"
    incr position
  }
}
close $chain_file
note "chain lengths [dict values [dict map {chain members} $chains {llength $members}]]"

# SUPPLIES AND PLACEMENT CHECK
global_connect
check_placement -verbose

# ROUTING OF THE CHANGED NETS
# Every net on a new cell, and the old nets that lost or gained a pin.
set nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [list $old_read {*}$split_nets] {
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "[dict size $nets] nets routed again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_1_patch_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_1_patch_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Spare cells are kept out of later repairs. global_connect skips a cell
# marked so, which is why this comes after it.
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}

# The constraints are the start's, which the Makefile copies.
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
