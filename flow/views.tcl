# LIBRARIES
# One corner a session. With both corners loaded, a fast model takes slow-corner figures
# (here the minimum period of clk), and slow figures in it can hide hold misses at the top.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
foreach lib $::env([dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}

# ROUTED DESIGN
read_db $::env(VIEW_SOURCE)
set spef [file rootname $::env(VIEW_SOURCE)].spef
read_spef $spef

# CONSTRAINTS
# The mode's own constraints set scan_en. The flow's setting that leaves scan_en free for
# hold repair does not apply here.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
set name [[ord::get_db_block] getName]_${mode}_$corner
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name $name [file join $::env(VIEWS_DIR) $name.lib]
utl::info FLW 71 "timing model of $mode mode at $corner written to $::env(VIEWS_DIR)/$name.lib"
