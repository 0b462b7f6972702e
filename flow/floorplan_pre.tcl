# REVISION TIE CELLS
# Each revision bit has a high and a low tie cell, and the one not selected has its output
# open so that a metal-only change can reconnect the bit to it. Dead-logic removal and tie
# fanout repair run before the floorplan's own hooks, so the cells are marked here. Their
# nets are left unmarked, because the scan swap reconnects flop inputs and no pin can join
# a net under dont_touch. A netlist without a revision field has none, which is no error.
set block [ord::get_db_block]
set revision_ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *u_revision* [$inst getName]] || ![regexp {^TIE(HI|LO)} [$master getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  incr revision_ties
}
utl::info FLW 140 "revision tie cells kept: $revision_ties"
