set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(TOP_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef $::env(TOP_LEF) {
  read_lef $lef
}
read_def $out/$::env(TOP_DESIGN).def

# SUPPLIES
source flow/top/supply_check.tcl

# WIRING
# check_wiring counts opens, dead ends and loops by metal alone, and the router's own
# check counts the rule violations of the written layout afresh.
set faults [check_wiring -verbose]
detailed_route -check_only -output_drc $out/check_drc.rpt -verbose 0
set markers 0
if {[file size $out/check_drc.rpt] > 0} {
  set report [open $out/check_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  if {$markers == 0} {
    utl::error FLW 71 "$out/check_drc.rpt is not empty but holds no violation that this check reads"
  }
}
utl::info FLW 70 "wiring faults $faults, rule violations $markers"
if {$faults || $markers} {
  utl::error FLW 72 "the top's wiring has $faults faults and $markers rule violations"
}
