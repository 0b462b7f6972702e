# REVISION TIE CELLS
# Detailed placement has put each bit's two cells side by side, and there they stay.
set block [ord::get_db_block]
set fixed 0
foreach inst [$block getInsts] {
  if {[string match *u_revision* [$inst getName]] && [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
utl::info FLW 144 "revision tie cells fixed: $fixed"

# PLACED DEF
# The floorplan check reads the placed design as DEF.
write_def $::env(RESULTS_DIR)/3_place.def
