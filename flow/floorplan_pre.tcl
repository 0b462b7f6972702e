# REVISION TIE CELLS
# Each revision bit has a high and a low tie cell, and the one not selected has its output
# open so that a metal-only change can reconnect the bit to it. Dead-logic removal and tie
# fanout repair run before the floorplan's own hooks, so the cells are marked here. Their
# nets are left unmarked, because the scan swap reconnects flop inputs and no pin can join
# a net under dont_touch. A netlist without a revision field has none, which is no error.
set block [ord::get_db_block]
set revision_ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *u_revision* [$inst getName]] && [regexp {^TIE(HI|LO)} [$master getName]]} {
    lappend revision_ties $inst
  }
}

# The grid's global_connect comes two steps later and skips cells under dont_touch, so
# the supplies of these cells are connected before they are marked.
add_global_connection -net VDD -inst_pattern {.*u_revision.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*u_revision.*} -pin_pattern {^VSS$} -ground
global_connect

foreach inst $revision_ties {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 143 "[$inst getName]/$pin is not connected"
    }
  }
  $inst setDoNotTouch 1
}
utl::info FLW 140 "revision tie cells kept: [llength $revision_ties], VDD and VSS connected"
