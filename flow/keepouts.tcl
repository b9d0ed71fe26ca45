# HALOS AND CHANNELS
# Hard placement blockages: a halo around every macro and the whole channel
# between neighbours in a row, so that no cell sits between two macros. They
# come after the macro placer, which counts a blockage over a macro as area
# lost twice.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
dict for {bottom insts} $rows {
  set previous {}
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
    if {$previous ne ""} {
      set left [$previous getBBox]
      odb::dbBlockage_create $block [$left xMax] [expr {max(min([$left yMin], [$box yMin]) - $halo, [$core yMin])}] \
        [$box xMin] [expr {min(max([$left yMax], [$box yMax]) + $halo, [$core yMax])}]
    }
    set previous $inst
  }
}
