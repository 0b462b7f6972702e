# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(TOP_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef $::env(TOP_LEF) {
  read_lef $lef
}
read_def $out/$::env(TOP_DESIGN).def

# RULE CHECK
# OpenROAD's own router checks the written layout a second time, apart from the router
# that made it.
drt::check_drc -output_file $out/openroad_drc.rpt
set report [open $out/openroad_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
utl::info FLW 75 "OpenROAD's rule check: $markers violations"
if {$markers} {
  utl::error FLW 76 "$markers rule violations in $out/openroad_drc.rpt"
}
