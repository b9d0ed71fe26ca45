# Extracts a routed stage (ECO_DB) for eco.tcl and eco_timing.tcl with the kit's rules and the cut
# resistances of layer_rc.tcl. The rules are nominal, and sign-off takes
# their capacitance times 1.12 at the slow corner and 0.88 at the fast one,
# so one SPEF is written for each.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB).odb $::env(ECO_DB).sdc
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/$::env(ECO_DB)_slow.spef

# Each scale applies to the extraction itself, not to the one before
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/$::env(ECO_DB)_fast.spef
