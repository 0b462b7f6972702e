# LIBRARIES
set corner $::env(VIEW_CORNER)
foreach lib $::env([dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}

# ROUTED DESIGN
read_db $::env(VIEW_SOURCE)
set spef [file rootname $::env(VIEW_SOURCE)].spef
read_spef $spef

# CONSTRAINTS
# The parasitics come first, as at sign-off, so that the mean clock arrival that the
# project's constraints take counts the routed wires. The SPEF is read again because
# the SDC sets the output loads after it.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
set ::cfu_corner $corner
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

report_worst_slack -max
report_worst_slack -min

# PORT TIMES
# Arrival at every input and required time at every output, by clock edge. Reconvergence
# credit is turned off, because a reference pin earns it on output paths and a plain delay
# can't, and this table compares the delays alone.
set sta_crpr_enabled 0
set out [file join $::env(VIEWS_DIR) model $::env(VIEW_PORTS_NAME)]
set table [open $out.times w]
foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set kind arrival
    with_output_to_variable text [list report_arrival -digits 4 $object]
  } else {
    set kind required
    with_output_to_variable text [list report_required -digits 4 $object]
  }
  if {[string trim $text] eq ""} {
    set text none
  }
  foreach line [split [string trim $text] \n] {
    puts $table "$port\t$kind\t[string trim $line]"
  }
}
close $table
set sta_crpr_enabled 1

# CONSTRAINTS AS READ
# Only the project's constraints have reference pins to resolve. The arrival of each,
# early and late on the rising edge of its clock, goes beside the written constraints.
if {[info exists ::env(VIEW_RESOLVE)]} {
  write_sdc -digits 6 $out.sdc
  set file [open $out.sdc]
  set text [read $file]
  close $file
  set arrivals [open $out.arrivals w]
  foreach pin [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
    regexp {\{([^\}]+)\}} $pin -> name
    with_output_to_variable report [list report_arrival -digits 6 [get_pins $name]]
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $report] {
      puts $arrivals "$name\t$clock\t$early\t$late"
    }
  }
  close $arrivals
}
utl::info FLW 72 "port times of the $corner corner written to $out.times"
