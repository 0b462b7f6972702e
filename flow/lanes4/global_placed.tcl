# CENTRE REGION RELEASED
# The region holds the centre's cells together through global placement only. Repair and
# clock buffers join no region, and the placer would keep them out of it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
utl::info FLW 94 "placement regions released: [llength [$block getRegions]] left"

source $::env(DESIGN_DIR)/global_placed.tcl
