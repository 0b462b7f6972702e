source $::env(SCRIPTS_DIR)/load.tcl

proc eco_report {stage} {
  foreach corner {slow fast} {
    utl::info FLW 61 [format "ECO %s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $stage $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# ROUTED DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(CFU_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# SPARE CELLS
# The repairs below leave cells under dont_touch alone, and power recovery passes spare
# cells over by name. A spare that lost the mark would be open to them, so it stops here.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    utl::error FLW 135 "spare cell [$inst getName] is not under dont_touch"
  }
}

# PARASITICS
# The parasitics that the flow extracted from the routed design, read for each corner,
# or sign-off's own, one file a corner, where ECO_SPEF_DIR names them. An extraction of
# the design just read gave 30 ps more setup slack and 16 ps less hold slack than both
# of these, so it is not used.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set slow_spef [file join $spef_dir SS.spef]
set fast_spef [file join $spef_dir FF.spef]
if {$spef_dir eq "" || ![file exists $slow_spef] || ![file exists $fast_spef]} {
  set slow_spef [file rootname $::env(ECO_SOURCE)].spef
  set fast_spef $slow_spef
}
foreach corner {slow fast} file [list $slow_spef $fast_spef] {
  utl::info FLW 62 "ECO: $corner corner parasitics from $file"
  read_spef -corner $corner $file
}
eco_report before

# REPAIR
# Every cell and net is noted first, so that the nets whose pins change, move or are
# resized can be found afterwards. A cell that only changes its Vt keeps its footprint
# and pins, so it is noted without the Vt tag.
proc footprint {inst} {
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} name
  return [list $name {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
foreach inst [$block getInsts] {
  set cell([$inst getName]) [footprint $inst]
}
foreach net [$block getNets] {
  set pins([$net getName]) [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
global_route -start_incremental

# PORT BUFFERS
# Every signal input must meet only its buffer, which sign-off requires. Repair during
# placement hung a gate on tout_ready itself (run 016), so such a load moves behind the
# port's buffer, and the port nets are kept out of the repairs below.
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set buffers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF\w*_ASAP7_75t_} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers $iterm
    } else {
      lappend others $iterm
    }
  }
  if {[llength $buffers] == 1} {
    set buffered [[[[lindex $buffers 0] getInst] getFirstOutput] getNet]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $buffered
      incr moved
    }
  }
  $net setDoNotTouch 1
}
utl::info FLW 63 "ECO: $moved loads moved behind their input port's buffer"

# RVT is kept out of the flow's repairs and opened here for the power recovery alone.
unset_dont_use *_ASAP7_75t_R
source $::env(POWER_RECOVERY_TCL)
set_dont_use *_ASAP7_75t_R
eco_report recovered

# Setup and hold are repaired only where an end fails, so that the met paths of the
# routed design stay as they are. Hold repair then aims at the flow's margin. As in the
# flow, the repair keeps the logic, so that no flop gets new loads.
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -verbose
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
detailed_placement
check_placement -verbose

# Nets on such pins lose their wires, so that the router routes them again from the
# updated guides.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell($name)] || $cell($name) ne [footprint $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists pins($name)] || $pins($name) ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 60 "ECO: [dict size $touched] nets to route again"

# ROUTING AND FILL
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
# The final report and the GDS of the flow are made from these two files.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_report after
