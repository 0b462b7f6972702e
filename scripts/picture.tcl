# Run as: openroad -exit -no_init scripts/picture.tcl, with PICTURE_DEF and PICTURE_PNG set
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# VIEW
# The supply straps on M5 to M7 hide the cells, so those layers are left out.
set hidden {}
foreach layer {M1 M5 V5 M6 V6 M7} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 800 {*}$hidden $::env(PICTURE_PNG)
