set macro fakeram_256x64
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {text} {
  puts "change_timing: FAIL: $text"
  exit 1
}

# INPUTS
# The changed layout, one corner's extracted parasitics, and the corner: setup is
# reported at SS and hold at FF.
foreach name {CHANGE_DEF CHANGE_SPEF CHANGE_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set def_file $::env(CHANGE_DEF)
set spef_file $::env(CHANGE_SPEF)
set corner $::env(CHANGE_CORNER)
set sdc_file $root/constraints/cfu_func.sdc
set propagated 1
foreach path [list $def_file $spef_file] {
  if {![file isfile $path]} {
    fail "$path does not exist"
  }
}
set delay [dict get {SS max FF min} $corner]
unset -nocomplain ::env(SCAN_EN_FREE)
source [file join [file dirname [info script]] load_layout.tcl]

# NETS OF THE CHANGE
# Every path through the new logic passes one of the nets that the change created.
set nets [get_nets halt_on_error*]
if {[llength $nets] == 0} {
  fail "$def_file has no net of the change"
}
puts "layout $def_file, parasitics $spef_file, $corner, [expr {$delay eq {max} ? {setup} : {hold}}]"
foreach net [lsort [lmap net $nets {get_full_name $net}]] {
  set path [find_timing_paths -path_delay $delay -through [get_nets $net]]
  if {[llength $path] == 0} {
    fail "no timed path through $net"
  }
  set slack [get_property $path slack]
  puts [format "%-28s %8.1f ps  %s to %s" $net $slack \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay $delay -through $nets -format full_clock_expanded -digits 1
