# AFTER GLOBAL PLACEMENT
# The flop copies come first, so that the stitching puts them on their chains.
source $::env(DESIGN_DIR)/flop_copies.tcl
source $::env(DESIGN_DIR)/scan_stitch.tcl

# REVISION TIE CELLS
# Global placement leaves a tie cell with an open output where nothing pulls it, near the
# middle of the strip. Each goes onto the other tie cell of its bit, so that a metal-only
# change can reach it, and detailed placement puts the two side by side.
set block [ord::get_db_block]
set revision_pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*u_revision.*)\.u_(high|low)$} [string map {\\ {}} [$inst getName]] -> bit]
      && [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
    dict lappend revision_pairs $bit $inst
  }
}
set moved 0
dict for {bit pair} $revision_pairs {
  set loaded {}
  set open {}
  foreach inst $pair {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
      lappend loaded $inst
    } else {
      lappend open $inst
    }
  }
  if {[llength $loaded] != 1 || [llength $open] != 1} {
    utl::warn FLW 141 "revision bit $bit has [llength $loaded] loaded and [llength $open] open tie cells"
    continue
  }
  lassign [$loaded getLocation] x y
  $open setLocation $x $y
  incr moved
}
utl::info FLW 142 "revision tie cells: $moved open ones moved onto their bits"
