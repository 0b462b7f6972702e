# SPARE FLOPS
# The tree builder has moved each spare flop's clock pin from the root net to a leaf, which
# it cannot do on a cell under dont_touch, so the flops are marked only now.
set block [ord::get_db_block]
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_c*_sdfh_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
utl::info FLW 136 "spare flops kept: $spare_flops"

# UPPER LEVELS
# The nets that the tree builder gave its own rule, the root levels, take the trunk rule.
set rule [$block findNonDefaultRule clock_trunk]
foreach net [$block getNets] {
  set old [$net getNonDefaultRule]
  if {$old ne "NULL" && [$old getName] ne "clock_trunk"} {
    $net setNonDefaultRule $rule
  }
}

# CONSTRAINTS AFTER THE TREE
# With the tree built, the port budgets are counted again from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CFU_SDC)
estimate_parasitics -placement

# MACRO GATES ON THE REGISTER TREE
# The tree builder balances each macro gate like a register, so the macro clock pins come
# about 15 ps after the registers. Each gate moves one level up its branch, to the input
# net of its leaf buffer, which brings its macro clock pin 15 to 35 ps ahead of the
# registers' mean arrival at the slow corner. That helps the 50 ps hold at the macro
# inputs and the read path. A second level would bring 60 to 75 ps, but the long wires to
# the channels then slow the upper nets, and the registers with them.
source $::env(DESIGN_DIR)/macro_clock.tcl
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_lead 50
hang_macro_gates $macros $macro_lead 1 1

# MACRO GATE NET DRIVERS
# The tree builder sized each buffer for the loads it was given, and a gate moved up
# brings its wire to the channel with it. Where MACRO_GATE_DRIVER names a buffer, the
# driver of every net that took a gate becomes that buffer, to avoid a slow edge at the
# gates and at the leaf buffers beside them (170 ps behind a BUFx4 in run 036).
if {[info exists ::env(MACRO_GATE_DRIVER)]} {
  set resized 0
  foreach macro $macros {
    set driver [[net_driver [[[macro_gate $macro] findITerm CLK] getNet]] getInst]
    if {[[$driver getMaster] getName] ne $::env(MACRO_GATE_DRIVER)} {
      replace_cell [get_cells [$driver getName]] $::env(MACRO_GATE_DRIVER)
      incr resized
    }
  }
  estimate_parasitics -placement
  utl::info FLW 57 "macro gate nets: $resized drivers made $::env(MACRO_GATE_DRIVER)"
}
report_macro_clocks $macros $macro_lead

# The port budgets are counted again from the tree as it now stands.
read_sdc $::env(CFU_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_macro_clocks $macros $macro_lead

# CLOCK TREE DEF
# The macro clock slew check reads the design with its tree as DEF.
write_def $::env(RESULTS_DIR)/4_cts.def
