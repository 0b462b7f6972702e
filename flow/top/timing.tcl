# LIBRARIES
# One corner a session, the block model and the platform's buffers of the same corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TOP_CORNER)
set out $::env(TOP_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TOP_LEF)
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_[string toupper $corner]_nldm_220122.lib.gz
read_liberty $::env(TOP_LIB)
read_def $out/cfu_pair.def
read_sdc $::env(TOP_SDC)

# INTERFACES
# Ports by block and interface, inputs timed from the port and outputs to it.
set interfaces {
  tin {tin_valid tin_data[*]} tin_ready
  tout tout_ready {tout_valid tout_data[*]}
  status {} {done error}
  register {reg_req reg_we reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}
  scan scan_in[*] scan_out[*]
  reset {rst_n cfg_rst_n} {}
}

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "-"
  }
  format %.1f $worst
}

proc interface_slacks {interfaces} {
  set slacks {}
  foreach side {west east} {
    foreach {name inputs outputs} $interfaces {
      foreach delay {max min} {
        set paths {}
        if {[llength $inputs]} {
          lappend paths {*}[find_timing_paths -path_delay $delay -group_path_count 1 \
            -from [get_ports [lmap port $inputs {string cat ${side}_ $port}]]]
        }
        if {[llength $outputs]} {
          lappend paths {*}[find_timing_paths -path_delay $delay -group_path_count 1 \
            -to [get_ports [lmap port $outputs {string cat ${side}_ $port}]]]
        }
        dict set slacks $side $name $delay [worst_slack $paths]
      }
    }
  }
  return $slacks
}

# WITHOUT WIRES
# No parasitics are read yet, so the ports meet the block pins with no delay between.
set bare [interface_slacks $interfaces]

# EXTRACTED WIRES
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/cfu_pair_$corner.spef
read_spef $out/cfu_pair_$corner.spef
set wired [interface_slacks $interfaces]

# REPORT
set report [open $out/timing_$corner.rpt w]
puts $report [format "%-6s %-9s %10s %10s %8s %10s %10s %8s" block interface \
  setup_bare setup_wire taken hold_bare hold_wire taken]
dict for {side names} $wired {
  dict for {name slacks} $names {
    set row [list $side $name]
    foreach delay {max min} {
      set before [dict get $bare $side $name $delay]
      set after [dict get $slacks $delay]
      set taken [expr {[string is double -strict $before] && [string is double -strict $after]
        ? [format %.1f [expr {$before - $after}]] : "-"}]
      lappend row $before $after $taken
    }
    puts $report [format "%-6s %-9s %10s %10s %8s %10s %10s %8s" {*}$row]
  }
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  -fields {slew cap} > $out/timing_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  -fields {slew cap} > $out/timing_${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/timing_${corner}_limits.rpt
check_setup -verbose > $out/timing_${corner}_check.rpt
report_clock_latency -include_internal_latency -digits 1 > $out/timing_${corner}_clocks.rpt
utl::info FLW 60 [format "%s: block insertion clk %.1f ps, cfg_clk %.1f ps" $corner $core_insertion $cfg_insertion]
