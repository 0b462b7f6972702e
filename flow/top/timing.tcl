# LIBRARIES
# One corner a session, the block models and the platform's buffers of the same corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TOP_CORNER)
set out $::env(TOP_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef $::env(TOP_LEF) {
  read_lef $lef
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_[string toupper $corner]_nldm_220122.lib.gz
foreach lib $::env(TOP_LIB) {
  read_liberty $lib
}
read_def $out/$::env(TOP_DESIGN).def
read_sdc $::env(TOP_SDC)

source [file dirname [info script]]/interfaces.tcl

# WITHOUT WIRES
# No parasitics are read yet, so the ports meet the block pins with no delay between.
set bare [interface_slacks]

# EXTRACTED WIRES
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(TOP_DESIGN)_$corner.spef
read_spef $out/$::env(TOP_DESIGN)_$corner.spef
set wired [interface_slacks]

# REPORT
write_interface_report $out/timing_$corner.rpt $bare $wired
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  -fields {slew cap} > $out/timing_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  -fields {slew cap} > $out/timing_${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/timing_${corner}_limits.rpt
check_setup -verbose > $out/timing_${corner}_check.rpt
report_clock_latency -include_internal_latency -digits 1 > $out/timing_${corner}_clocks.rpt
foreach side {west east} {
  utl::info FLW 60 [format "%s: u_%s insertion clk %.1f ps, cfg_clk %.1f ps" $corner $side \
    $insertion(${side}_clk) $insertion(${side}_cfg_clk)]
}
