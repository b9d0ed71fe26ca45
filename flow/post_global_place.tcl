source $::env(HOOKS_DIR)/cand_buffer.tcl
source $::env(HOOKS_DIR)/supplies.tcl
