# AFTER GLOBAL PLACEMENT
# The flop copies come first, so that the stitching puts them on their chains.
source $::env(DESIGN_DIR)/flop_copies.tcl
source $::env(DESIGN_DIR)/scan_stitch.tcl
