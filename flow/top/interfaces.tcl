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

proc interface_slacks {} {
  global interfaces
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

# Setup and hold slack of every interface without and with the top's wires, and what
# the wires took.
proc write_interface_report {file bare wired} {
  set report [open $file w]
  set columns "%-6s %-9s %10s %10s %8s %10s %10s %8s"
  puts $report [format $columns block interface setup_bare setup_wire taken hold_bare hold_wire taken]
  dict for {side names} $wired {
    dict for {name slacks} $names {
      set row [list $side $name]
      foreach delay {max min} {
        set before [dict get $bare $side $name $delay]
        set after [dict get $slacks $delay]
        set taken "-"
        if {[string is double -strict $before] && [string is double -strict $after]} {
          set taken [format %.1f [expr {$before - $after}]]
        }
        lappend row $before $after $taken
      }
      puts $report [format $columns {*}$row]
    }
  }
  close $report
}
