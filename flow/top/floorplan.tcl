# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TOP_LEF)
read_verilog $::env(TOP_NETLIST)
link_design cfu_pair

# OUTLINE
# The margins are whole multiples of 0.576 um, the common pitch of the M3 to M7 tracks,
# so that the west block's pins lie on the top's tracks. The block is 400.032 um wide,
# half a step off that pitch, so the gap is 18.5 steps to put the east block on them too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin_side 10.368
set margin_edge 14.976
set gap 10.656

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
if {[llength $blocks] != 2} {
  utl::error FLW 30 "found [llength $blocks] hardened blocks, expected two"
}
set master [[lindex $blocks 0] getMaster]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]

set die_width [expr {2 * $margin_side + 2 * $block_width + $gap}]
set die_height [expr {2 * $margin_edge + $block_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# BLOCKS
# West to east by instance name, both unmirrored as in the chip's strip.
set x $margin_side
foreach name {u_west u_east} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 31 "the top has no instance $name"
  }
  place_macro -macro_name $name -location [list $x $margin_edge] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $block_width + $gap}]
}

utl::info FLW 32 [format "die %.3f x %.3f um, blocks at y %.3f um, gap %.3f um" \
  $die_width $die_height $margin_edge $gap]
