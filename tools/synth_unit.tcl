set unit [lindex $argv 0]
set output [lindex $argv 1]
set root [file dirname [file dirname [file normalize [info script]]]]
set rtl $root/rtl
file mkdir $output

# LIBRARIES
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty -dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} [list \
  $library_folder/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $library_folder/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $library_folder/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $library_folder/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $library_folder/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]
set_thread_count 4

# DESIGN
set sources(cfu_fp_add) [list $rtl/cfu_fp_add.sv]
set sources(cfu_fp_mul) [list $rtl/cfu_fp_mul.sv]
set sources(cfu_rsqrt) [list $rtl/cfu_fp_add.sv $rtl/cfu_fp_mul.sv $rtl/cfu_rsqrt_seed.sv $rtl/cfu_rsqrt.sv]
set constraints(cfu_fp_add) $root/tests/unit/fp/fp_unit.sdc
set constraints(cfu_fp_mul) $root/tests/unit/fp/fp_unit.sdc
set constraints(cfu_rsqrt) $root/tests/unit/fp/rsqrt_unit.sdc
read_rtl -top $unit $sources($unit)

# Registers stay as written and store true values, as in the block synthesis.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The build aims at 93% of the period to leave about 60 ps for placement and wires.
set_layout_estimate -figures {aim 0.93}

read_sdc $constraints($unit)
synthesize -effort high
report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_estimate -path_count 2 > $output/estimate.txt
write_netlist $output/$unit.v

# SLACK BY STAGE
file delete $output/paths.txt

proc stage_of {name} {
  if {[regexp {^(u_[a-z_]+\.)?stage([12])_} $name -> instance stage]} {
    return "${instance}stage$stage"
  }
  if {[regexp {^(u_[a-z_]+\.)?y\[} $name -> instance]} {
    return "${instance}stage3"
  }
  return control
}

foreach pin [all_registers -data_pins] {
  set stage [stage_of [get_full_name $pin]]
  lappend endpoints($stage) $pin
  set slack [get_property $pin slack_max]
  if {![info exists worst($stage)] || $slack < $worst($stage)} {
    set worst($stage) $slack
  }
}
foreach port [all_outputs] {
  lappend endpoints(outputs) $port
  set slack [get_property $port slack_max]
  if {![info exists worst(outputs)] || $slack < $worst(outputs)} {
    set worst(outputs) $slack
  }
}

set report [open $output/stages.txt w]
set line [format "%-22s %9s %10s" stage endpoints "slack ps"]
puts $line
puts $report $line
foreach stage [lsort [array names worst]] {
  set line [format "%-22s %9d %10.1f" $stage [llength $endpoints($stage)] $worst($stage)]
  puts $line
  puts $report $line
}
close $report

foreach stage [lsort [array names worst]] {
  report_checks -to $endpoints($stage) -digits 1 >> $output/paths.txt
}
