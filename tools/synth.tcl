lassign $argv lanes netlist reports stages threads top top_file
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

# LIBRARIES
# Slow corner, LVT only. The macro's Liberty comes last because the first file sets the
# time unit (ps) and the macro's is in ns.
set library_folder $platform/lib/NLDM
read_liberty [list \
  $library_folder/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $library_folder/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $library_folder/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $library_folder/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $library_folder/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $library_folder/fakeram_256x64.lib]

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef]
source $platform/setRC.tcl
set_thread_count $threads

# DESIGN
# A derivative's top lies in a file of its own and fixes LANES itself, so it takes no
# parameter.
set sources [lsort [glob $root/rtl/*.sv]]
if {$top_file eq ""} {
  read_rtl -top cfu -parameter LANES=$lanes $sources
} else {
  read_rtl -top $top $sources [file normalize $top_file]
}

# Registers keep their names and store true values, so that equivalence and the scan
# chains can name them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The revision field's eight tie cells stay, the open ones too, because a metal-only
# change sets another revision by moving a bit to the other cell of its pair. A copy
# whose register block takes the revision from a port has no such field.
if {[llength [get_cells -quiet u_regs.u_revision]] > 0} {
  set revision_ties [get_cells -quiet -filter {ref_name =~ TIE*} u_regs.u_revision.*]
  if {[llength $revision_ties] != 8} {
    error "revision field: [llength $revision_ties] tie cells found, 8 expected"
  }
  set_dont_touch $revision_ties
}

read_sdc -read_dir /opt/signoff $root/constraints/cfu_func.sdc

# SYNTHESIS
synthesize -effort high -stages $stages

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
write_netlist $netlist
