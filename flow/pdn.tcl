# SUPPLY CONNECTIONS
# Cells have VDD and VSS; the SRAMs have VDD!, VDDARRAY! and VSS!, and both of
# their positive supplies go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows and TopMetal1 straps, with the block's supply
# pins on TopMetal1. TopMetal2 stays empty for the chip. Metal5 straps stay
# off the rows: they would run along one rail each and cut it off from every
# via stack to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAMs' supply pins run upright on Metal4. Horizontal Metal5 stripes at a
# 25 um pitch cross every one of them, the short VDD! pins of the periphery
# included, and meet the TopMetal1 straps above.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $srams} {
    lappend srams $master
  }
}
define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary -halo $::env(MACRO_HALO_UM) -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 25.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
