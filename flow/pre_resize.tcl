# REGISTER SITES
source $::env(HOOKS_DIR)/register_sites.tcl

# SPARE CELLS
source $::env(HOOKS_DIR)/spares.tcl

# SCAN ORDER
# Chains are stitched again in the order of the final placement, with the
# moved registers in their new places.
source $::env(HOOKS_DIR)/scan_stitch.tcl
