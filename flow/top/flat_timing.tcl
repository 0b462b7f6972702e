# LIBRARIES
# Flat timing puts each block's routed netlist and parasitics under its instance, one
# corner a session, and reads the top's wires as the session with the models extracted
# them. The cells are LVT and RVT.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TOP_CORNER)
set out $::env(TOP_OUT)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{LVT,RVT}_[string toupper $corner]_nldm_*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
foreach netlist $::env(TOP_BLOCK_NETLIST) {
  read_verilog $netlist
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)
read_spef -path u_west $::env(TOP_WEST_SPEF)
read_spef -path u_east $::env(TOP_EAST_SPEF)

# The blocks' own exceptions are not read, so paths inside a block are not judged here,
# only those from and to the top's ports.
read_sdc $::env(TOP_SDC)

source [file dirname [info script]]/interfaces.tcl

# WITHOUT TOP WIRES
set bare [interface_slacks]

# TOP WIRES
read_spef $out/$::env(TOP_DESIGN)_$corner.spef
set wired [interface_slacks]

# REPORT
write_interface_report $out/timing_flat_$corner.rpt $bare $wired
report_checks -path_delay max -from [all_inputs] -group_path_count 3 -digits 1 -fields {slew cap} > $out/timing_flat_${corner}_setup.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 3 -digits 1 -fields {slew cap} >> $out/timing_flat_${corner}_setup.rpt
report_checks -path_delay min -from [all_inputs] -group_path_count 3 -digits 1 -fields {slew cap} > $out/timing_flat_${corner}_hold.rpt
report_checks -path_delay min -to [all_outputs] -group_path_count 3 -digits 1 -fields {slew cap} >> $out/timing_flat_${corner}_hold.rpt
foreach clock [lsort [array names reference]] {
  utl::info FLW 61 [format "%s: %s budgets count from %s, mean register arrival %.1f ps" $corner $clock \
    [get_full_name [lindex $reference($clock) 1]] [mean_clock_arrival $clock]]
}
