# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef $::env(TOP_LEF) {
  read_lef $lef
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)

# OUTLINE
# Every block origin lies on a whole multiple of 0.576 um, the common pitch of the M3 to
# M7 tracks, so that the block pins lie on the top's tracks. The east block's origin is
# rounded up to that pitch from the least gap, which with two cfu blocks (400.032 um
# wide, half a step off the pitch) gives exactly that gap. A lower block is centred in
# the strip, its origin rounded to the same pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round(0.576 * $dbu)}]
set margin_side [expr {round(10.368 * $dbu)}]
set margin_edge [expr {round(14.976 * $dbu)}]
set least_gap [expr {round(10.656 * $dbu)}]

set masters {}
foreach name {u_west u_east} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    utl::error FLW 31 "the top has no hardened block $name"
  }
  dict set masters $name [$inst getMaster]
}
set blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr blocks
  }
}
if {$blocks != 2} {
  utl::error FLW 30 "found $blocks hardened blocks, expected two"
}

set west [dict get $masters u_west]
set east [dict get $masters u_east]
set strip [expr {max([$west getHeight], [$east getHeight])}]
set east_x [expr {(($margin_side + [$west getWidth] + $least_gap + $pitch - 1) / $pitch) * $pitch}]
set gap [expr {$east_x - $margin_side - [$west getWidth]}]
set die_width [expr {$east_x + [$east getWidth] + $margin_side}]
set die_height [expr {2 * $margin_edge + $strip}]
initialize_floorplan -die_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
  -core_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# BLOCKS
# West to east by instance name, both unmirrored as in the chip's strip.
foreach name {u_west u_east} x [list $margin_side $east_x] {
  set master [dict get $masters $name]
  set y [expr {$margin_edge + (($strip - [$master getHeight]) / 2 / $pitch) * $pitch}]
  place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  utl::info FLW 33 [format "%s (%s) at %.3f, %.3f um" $name [$master getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

utl::info FLW 32 [format "die %.3f x %.3f um, strip from y %.3f um, gap %.3f um" \
  [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}] \
  [expr {$margin_edge / double($dbu)}] [expr {$gap / double($dbu)}]]
