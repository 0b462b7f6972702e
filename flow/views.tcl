# LIBRARIES
# One corner a session. With both corners loaded, a fast model takes slow-corner figures
# (here the minimum period of clk), and slow figures in it can hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss fast ff} $corner]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# ROUTED DESIGN
read_db $::env(VIEW_SOURCE)

# CONSTRAINTS
# The model is of functional mode, which holds scan_en low. The flow's setting that leaves
# scan_en free for hold repair does not apply here.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(VIEW_SOURCE)].spef

report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name cfu_$suffix [file join $::env(VIEWS_DIR) cfu_$suffix.lib]
utl::info FLW 71 "timing model of the $corner corner written to $::env(VIEWS_DIR)/cfu_$suffix.lib"
