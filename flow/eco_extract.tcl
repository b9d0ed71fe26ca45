# Extracts the routed design for eco.tcl with the kit's rules and the cut
# resistances of layer_rc.tcl. The slow corner takes this capacitance times
# 1.12, which the margin of the repair covers.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_input.odb 6_0_eco_input.sdc
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_input.spef
