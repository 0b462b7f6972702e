# LAYOUT FOR TIMING
# The caller sets platform, macro, corner (SS, TT or FF), def_file, sdc_file, spef_file
# (empty for estimated wires) and propagated, and defines fail.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/$macro.lef
read_def $def_file

# Liberty at SS for every Vt that the layout uses
set vt_names {L LVT R RVT SL SLVT}
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
    dict set used $tag 1
  }
}
if {![dict size $used]} {
  fail "$def_file holds no ASAP7 standard cell"
}
foreach tag [lsort [dict keys $used]] {
  set vt [dict get $vt_names $tag]
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/$macro.lib

# CONSTRAINTS AND PARASITICS
# With the tree built, the SDC counts the port budgets from the mean clock arrival.
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$propagated} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}
