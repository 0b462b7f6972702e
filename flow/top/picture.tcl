# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef $::env(TOP_LEF) {
  read_lef $lef
}
read_def $::env(TOP_OUT)/$::env(TOP_DESIGN).def

# VIEW
# The grid on M8 and M9 would cover the routing, so only its V7 arrays are shown.
set hidden {}
foreach layer {M8 V8 M9} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 1200 {*}$hidden $::env(TOP_PICTURE)

# The gap and 30 um of each block beside it, where the east block's side pins are reached.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set left [expr {[[[$block findInst u_west] getBBox] xMax] / double($dbu) - 30}]
set right [expr {[[[$block findInst u_east] getBBox] xMin] / double($dbu) + 30}]
set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
save_image -area [list $left 0 $right $top] -width 480 {*}$hidden $::env(TOP_PICTURE_DETAIL)
