# DIODES AT THE MACROS
# The flow's antenna check reads an SRAM only through the pin figures of its
# LEF view, and a driver or diode protects a gate only once the metal that
# joins it is etched. Every macro input and every gate that a macro drives
# therefore gets a diode beside it, unless one on the same net already
# stands within MACRO_DIODE_REACH_UM. The new cells are returned, still to
# be legalized.
proc place_macro_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [expr {round($::env(MACRO_DIODE_REACH_UM) * $dbu)}]
  set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
  set height [$master getHeight]
  set added {}

  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue

      # Sites: the macro input outside the halo in front of it, or each gate
      # that the macro output drives
      set sites {}
      if {[$pin isInputSignal]} {
        lassign [$pin getAvgXY] found x y
        if {$y < ([$box yMin] + [$box yMax]) / 2} {
          set y [expr {[$box yMin] - $halo - $height}]
        } else {
          set y [expr {[$box yMax] + $halo}]
        }
        lappend sites [list $x $y]
      } elseif {[$pin isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_master [[$load getInst] getMaster]
          if {![$load isInputSignal] || [$load_master isBlock] || [$load_master getName] eq [$master getName]} continue
          lassign [$load getAvgXY] found x y
          lappend sites [list $x $y]
        }
      }

      foreach site $sites {
        lassign $site x y
        set covered 0
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {[[$other_inst getMaster] getName] ne [$master getName]} continue
          lassign [$other_inst getLocation] other_x other_y
          if {abs($other_x - $x) + abs($other_y - $y) <= $reach} {
            set covered 1
          }
        }
        if {$covered} continue
        set index [llength $added]
        while {[$block findInst macro_diode_$index] ne "NULL"} {
          incr index 100000
        }
        set diode [odb::dbInst_create $block $master macro_diode_$index]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend added $diode
      }
    }
  }
  puts "MACRO DIODES [llength $added] added"
  return $added
}
