# PLACED DEF
# The floorplan check reads the placed design as DEF.
write_def $::env(RESULTS_DIR)/3_place.def
