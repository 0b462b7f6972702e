set macro fakeram_256x64
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {text} {
  puts "macro_timing: FAIL: $text"
  exit 1
}

# INPUTS
set corner [expr {[info exists ::env(MACRO_CORNER)] ? $::env(MACRO_CORNER) : "SS"}]
set def_file $::env(MACRO_DEF)
set spef_file $::env(MACRO_SPEF)
set sdc_file $root/constraints/cfu_func.sdc
set propagated 1
foreach path [list $def_file $spef_file] {
  if {![file isfile $path]} {
    fail "$path does not exist"
  }
}
unset -nocomplain ::env(SCAN_EN_FREE)
source [file join [file dirname [info script]] load_layout.tcl]

# CLOCK ARRIVALS
# The macro lead is the registers' mean clk arrival less each macro clock pin's arrival.
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match SDFH* [[$inst getMaster] getName]] && [get_property $pin is_clock]} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
}
if {!$count} {
  fail "no register clock pin with an arrival"
}
set mean [expr {$sum / $count}]
set leads {}
foreach pin [get_pins -hierarchical *u_macro/clk] {
  lappend leads [expr {$mean - [get_property $pin arrival_max_rise]}]
}
if {[llength $leads] != 16} {
  fail "[llength $leads] macro clock pins, 16 expected"
}
puts [format "corner %s: %d register clock pins, mean arrival %.1f ps; macro clock lead %.1f to %.1f ps" \
  $corner $count $mean [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# PATHS AT THE MACROS
# Worst setup and hold slack of the paths into the macro inputs and out of the read data.
proc worst {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set inputs [get_pins -hierarchical -filter "direction == input" *u_macro/*]
set inputs [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] */clk]
set input_pins [get_pins $inputs]
set read_pins [get_pins -hierarchical *u_macro/rd_out*]
puts [format "corner %s: setup into the macros %.1f ps, out of the macros %.1f ps, whole design %.1f ps" \
  $corner [worst $input_pins slack_max] [worst $read_pins slack_max] [worst_slack -max]]
puts [format "corner %s: hold into the macros %.1f ps, whole design %.1f ps" \
  $corner [worst $input_pins slack_min] [worst_slack -min]]
