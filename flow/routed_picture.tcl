source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
gui::show "source $::env(HOOKS_DIR)/routed_view.tcl" false
