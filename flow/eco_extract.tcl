# Extracts the routed design for eco.tcl with the kit's rules and the cut
# resistances of layer_rc.tcl. The rules are nominal, and the slow corner's
# maximum is their capacitance times 1.12, so that scale is applied here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_input.odb 6_0_eco_input.sdc
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/6_0_eco_input.spef
