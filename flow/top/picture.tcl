set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TOP_LEF)
read_def $::env(TOP_OUT)/cfu_pair.def

# VIEW
# The grid on M8 and M9 would cover the routing, so only its V7 arrays are shown.
set hidden {}
foreach layer {M8 V8 M9} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 1200 {*}$hidden $::env(TOP_PICTURE)

# The gap and the west end of the east block, where its side pins are reached.
save_image -area {380 0 460 129.96} -width 480 {*}$hidden $::env(TOP_PICTURE_DETAIL)
