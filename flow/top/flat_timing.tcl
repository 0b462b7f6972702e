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

# TOP NETS WITHOUT WIRE
# A port net of a block is split at the block's pin, its inner part in the block's file
# and its outer part in the top's. With the inner part alone the timer finds no resistor
# path from the driver to the loads, so it lumps that part and drops its resistance. The
# top's nets are therefore read first with every pin joined to the first by 1 mOhm and no
# capacitance, copied from the top's file, which later replaces them.
set wires $out/$::env(TOP_DESIGN)_$corner.spef
set unwired $out/$::env(TOP_DESIGN)_${corner}_unwired.spef
set source [open $wires]
set target [open $unwired w]
set net ""
while {[gets $source line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
    set pins {}
    set section ""
  } elseif {$net eq ""} {
    puts $target $line
  } elseif {$line in {*CONN *CAP *RES}} {
    set section $line
  } elseif {$line eq "*END"} {
    puts $target "*D_NET $net 0\n*CONN\n[join $pins \n]\n*RES"
    set nodes [lmap pin $pins {lindex $pin 1}]
    set index 0
    foreach node [lrange $nodes 1 end] {
      puts $target "[incr index] [lindex $nodes 0] $node 0.001"
    }
    puts $target "*END\n"
    set net ""
  } elseif {$section eq "*CONN" && $line ne ""} {
    lappend pins $line
  }
}
close $source
close $target
read_spef $unwired

# The blocks' own exceptions are not read, so paths inside a block are not judged here,
# only those from and to the top's ports.
read_sdc $::env(TOP_SDC)

source [file dirname [info script]]/interfaces.tcl

# WITHOUT TOP WIRES
set bare [interface_slacks]

# TOP WIRES
read_spef $wires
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
