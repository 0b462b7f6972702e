source $::env(SCRIPTS_DIR)/load.tcl

proc slack_line {stage} {
  set line [format "%-10s" $stage]
  foreach corner {slow fast} {
    append line [format "  %s setup %7.1f ps, hold %7.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  return $line
}

# Three worst paths of each corner and check, one line each
proc worst_paths {stage} {
  set lines {}
  foreach corner {slow fast} {
    foreach check {max min} {
      set found {}
      foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 3 -sort_by_slack] {
        lappend found [list [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
      foreach path [lrange [lsort -real -index 0 $found] 0 2] {
        lassign $path slack from to
        lappend lines [format "%-8s %-5s %-5s %8.1f  %s -> %s" $stage $corner \
          [expr {$check eq "max" ? "setup" : "hold"}] $slack $from $to]
      }
    }
  }
  return $lines
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 101 "no master $name"
  }
  return $master
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# PARASITICS
set spef [file rootname $::env(ECO_SOURCE)].spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set record_lines [list "Slack before and after, both corners loaded" [slack_line before]]
set path_lines [worst_paths before]

# START POINT
# Every cell and net is noted, so that the changed ones can be counted and their wires
# rebuilt afterwards.
proc footprint {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
foreach inst [$block getInsts] {
  set cell([$inst getName]) [footprint $inst]
  set status([$inst getName]) [$inst getPlacementStatus]
}
foreach net [$block getNets] {
  set pins([$net getName]) [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
global_route -start_incremental

# PLAN
set plan [open $::env(MIN_PIVOT_PLAN)]
set flops {}
set cells {}
set connections {}
while {[gets $plan line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    flop {lappend flops [lrange $fields 1 end]}
    cell {lappend cells [lrange $fields 1 end]}
    pin {lappend connections [lrange $fields 1 end]}
    default {utl::error FLW 102 "unknown plan line: $line"}
  }
}
close $plan

# NEW REGISTERS AND GATES
# Flops start as the scan flop of the synthesized drive in LVT, and take the Vt of the
# nearest swapped flop once placed.
foreach flop $flops {
  lassign $flop name master clock
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_} $master -> drive]} {
    utl::error FLW 103 "$name is a $master"
  }
  set inst [odb::dbInst_create $block [master_of SDFHx${drive}_ASAP7_75t_L] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 104 "$name exists already"
  }
}
foreach entry $cells {
  lassign $entry name master
  if {[odb::dbInst_create $block [master_of $master] $name] eq "NULL"} {
    utl::error FLW 105 "$name exists already"
  }
}

# Net of a plan reference: a new net, the output of a register or of a gate that is
# kept, or an input port's buffered net
proc plan_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    state {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 106 "register $name is not in the design"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "min_pivot_[regsub -all {\W+} $name _]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    gate {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        utl::error FLW 120 "gate $name has no net on $pin"
      }
      return [[$inst findITerm $pin] getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 107 "input port $name has no net"
      }
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          return [[[$iterm getInst] getFirstOutput] getNet]
        }
      }
      utl::error FLW 108 "input port $name has no buffer"
    }
  }
  utl::error FLW 109 "unknown reference $reference"
}

# CONNECTIONS
# A changed register gives up its old data net, whose cone is swept below.
set old_nets {}
set changed_registers 0
foreach connection $connections {
  set inst [$block findInst [lindex $connection 0]]
  if {$inst eq "NULL"} {
    utl::error FLW 110 "no instance [lindex $connection 0]"
  }
  set iterm [$inst findITerm [lindex $connection 1]]
  if {$iterm eq "NULL"} {
    utl::error FLW 111 "[lindex $connection 0] has no pin [lindex $connection 1]"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    incr changed_registers
  }
  $iterm connect [plan_net [lrange $connection 2 end]]
}

# DEAD LOGIC
# Gates whose outputs drive nothing go, back along their inputs. Registers, macros, clock
# gates, port buffers, ties to kept logic, taps and fill are never removed.
proc removable {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}

set removed {}
set pending [lmap net $old_nets {$net getName}]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set driver "NULL"
  set read 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set read 1
    }
  }
  if {$read || [llength [$net getBTerms]] || $driver eq "NULL" || ![removable $driver]} {
    continue
  }
  set outputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $other
    } elseif {[$iterm isInputSignal] && [$other getSigType] eq "SIGNAL"} {
      lappend pending [$other getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
}
utl::info FLW 112 "min_pivot: [llength $flops] registers and [llength $cells] gates added,\
  $changed_registers register inputs reconnected, [llength $removed] dead gates removed"

# INITIAL PLACEMENT
# Each new cell starts at the centroid of the pins it connects to, new cells counting
# once they have a place. Clock, scan enable and wide nets do not pull, unless a cell has
# no other.
set new_insts {}
foreach entry [concat $flops $cells] {
  lappend new_insts [$block findInst [lindex $entry 0]]
}
proc neighbours {inst limit} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[llength [$net getITerms]] > $limit} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [list inst [$other getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port $bterm]
    }
  }
  return $found
}
foreach inst $new_insts {
  set links([$inst getName]) [neighbours $inst 40]
  if {![llength $links([$inst getName])]} {
    set links([$inst getName]) [neighbours $inst 100000]
  }
}

for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach link $links([$inst getName]) {
      lassign $link kind other
      if {$kind eq "port"} {
        set box [[lindex [$other getBPins] 0] getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[info exists place([$other getName])]} {
        set point $place([$other getName])
      } elseif {[$other isPlaced]} {
        set point [location_of $other]
      } else {
        continue
      }
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
    if {$count} {
      set place([$inst getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_insts {
  if {![info exists place([$inst getName])]} {
    utl::error FLW 113 "[$inst getName] has no placed neighbour"
  }
  lassign $place([$inst getName]) x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CLOCK, SCAN ENABLE AND VT
# A new flop takes the clock leaf net, the scan enable net and the Vt of the nearest
# swapped flop of its own clock domain whose leaf has fewer than three new flops, or else
# of the leaf with fewest. More on one leaf delayed it enough to cost an untouched path
# 10 ps. The domain of a leaf net is traced back through buffers to the clock port, so
# that flops behind a clock gate are never chosen.
proc clock_port {net} {
  global clock_port_of
  if {[info exists clock_port_of([$net getName])]} {
    return $clock_port_of([$net getName])
  }
  set port ""
  set current $net
  while {$port eq ""} {
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set driver "NULL"
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set current [[$driver findITerm A] getNet]
  }
  set clock_port_of([$net getName]) $port
  return $port
}

# Spare flops have their scan enable tied low, so no new flop takes its nets from one.
set swapped {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [info exists cell([$inst getName])]
      && ![string match spare_* [$inst getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
      lappend swapped [list {*}[location_of $inst] $inst [clock_port $clock_net]]
    }
  }
}
proc hook_flops {} {
  global block swapped flops
  set per_leaf 3
  array set leaf_load {}
  foreach flop $flops {
    lassign $flop name master clock
    set inst [$block findInst $name]
    lassign [location_of $inst] x y
    set candidates {}
    foreach candidate $swapped {
      lassign $candidate other_x other_y other other_clock
      if {$other_clock eq $clock} {
        lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
      }
    }
    set best ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      set other [lindex $candidate 1]
      set leaf [[[$other findITerm CLK] getNet] getName]
      if {![info exists leaf_load($leaf)] || $leaf_load($leaf) < $per_leaf} {
        set best $other
        incr leaf_load($leaf)
        break
      }
    }
    if {$best eq ""} {
      set least ""
      foreach candidate [lsort -integer -index 0 $candidates] {
        set other [lindex $candidate 1]
        set leaf [[[$other findITerm CLK] getNet] getName]
        if {$least eq "" || $leaf_load($leaf) < $least} {
          set best $other
          set least $leaf_load($leaf)
        }
      }
      if {$best eq ""} {
        utl::error FLW 114 "no clock leaf on $clock near $name"
      }
      incr leaf_load([[[$best findITerm CLK] getNet] getName])
    }
    foreach pin {CLK SE} {
      [$inst findITerm $pin] disconnect
      [$inst findITerm $pin] connect [[$best findITerm $pin] getNet]
    }
    regexp {_ASAP7_75t_(\w+)$} [[$best getMaster] getName] -> vt
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] _ASAP7_75t_$vt scan_master
    $inst swapMaster [master_of $scan_master]
  }
}
hook_flops

# The new registers join the exceptions that name them by pattern.
read_sdc $::env(CFU_SDC)
set_propagated_clock [all_clocks]
global_connect

# PLACEMENT
# Only the cells and nets that the change touched may be changed by placement and repair,
# and every cell of the start point is locked while the new ones are placed and
# legalised.
proc touched_nets {{cell_array cell} {pin_array pins}} {
  global block
  upvar #0 $cell_array cell $pin_array pins
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell($name)] || $cell($name) ne [footprint $inst]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched [$net getName] $net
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
  return $touched
}
proc hold_start_point {} {
  global block cell
  set touched [touched_nets]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [info exists cell([$inst getName])]
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {![dict exists $touched [$net getName]] || [$net getSigType] eq "CLOCK"}]
  }
}
# Spare cells and their tie nets stay under dont_touch.
proc release_start_point {} {
  global block
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [string match spare_* [$inst getName]]
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [string match spare_* [$net getName]]
  }
}
# A start cell that repair shifted to make room goes back to its place before it is
# locked, and new cells give way to it.
proc legalise {} {
  global block cell status
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell($name)]} {
      continue
    }
    lassign $cell($name) master x y orient
    if {$master eq [[$inst getMaster] getName]} {
      if {[list $x $y $orient] ne [lrange [footprint $inst] 1 end]} {
        $inst setOrient $orient
        $inst setLocation $x $y
        utl::info FLW 121 "min_pivot: $name put back in its place"
      }
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists status($name)]} {
      $inst setPlacementStatus $status($name)
    }
  }
}

proc new_count {} {
  global block cell
  set count 0
  foreach inst [$block getInsts] {
    if {![info exists cell([$inst getName])]} {
      incr count
    }
  }
  return $count
}
set count_copied [new_count]

hold_start_point
foreach inst [$block getInsts] {
  if {[info exists cell([$inst getName])]} {
    $inst setPlacementStatus LOCKED
  }
}
global_placement -incremental -timing_driven
legalise
release_start_point
hook_flops

# SCAN CHAINS
# Each new flop goes into the gap of its domain's chains that it lengthens least, so its
# scan input takes the net of the next flop's scan input and feeds that pin in turn.
set table [open $::env(SCAN_CHAINS)]
gets $table header
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] chain position name clock
  lappend chain_flops($chain) $name
  set chain_clock($chain) $clock
}
close $table

foreach flop $flops {
  lassign $flop name master clock
  set inst [$block findInst $name]
  lassign [location_of $inst] x y
  set best_chain ""
  foreach chain [array names chain_flops] {
    if {$chain_clock($chain) ne $clock} {
      continue
    }
    set previous ""
    set index 0
    foreach member $chain_flops($chain) {
      set point [location_of [$block findInst $member]]
      if {$previous ne ""} {
        lassign $previous previous_x previous_y
        lassign $point next_x next_y
        set added [expr {abs($previous_x - $x) + abs($previous_y - $y) + abs($next_x - $x) + abs($next_y - $y)\
          - abs($next_x - $previous_x) - abs($next_y - $previous_y)}]
        if {$best_chain eq "" || $added < $best_added} {
          set best_chain $chain
          set best_index $index
          set best_added $added
        }
      }
      set previous $point
      incr index
    }
  }
  if {$best_chain eq ""} {
    utl::error FLW 115 "no scan chain on $clock for $name"
  }
  set next [$block findInst [lindex $chain_flops($best_chain) $best_index]]
  set scan_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_net
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "min_pivot_scan_[regsub -all {\W+} $name _]"]
  }
  [$next findITerm SI] connect [$output getNet]
  set chain_flops($best_chain) [linsert $chain_flops($best_chain) $best_index $name]
}

set table [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $table $header
foreach chain [lsort -integer [array names chain_flops]] {
  set position 0
  foreach name $chain_flops($chain) {
    puts $table "$chain\t$position\t$name\t$chain_clock($chain)"
    incr position
  }
}
close $table

# REPAIR
# A new flop that starts or ends a path missing setup goes back to LVT, as synthesized.
# Setup repair moves no cells, since its moves reached cells of the start point.
hold_start_point
set lvt_flops 0
foreach flop $flops {
  set inst [$block findInst [lindex $flop 0]]
  set slack [expr {min([get_property [get_pins [lindex $flop 0]/D] slack_max], [get_property [get_pins [lindex $flop 0]/QN] slack_max])}]
  if {$slack < 0 && ![string match *_L [[$inst getMaster] getName]]} {
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] _ASAP7_75t_L scan_master
    $inst swapMaster [master_of $scan_master]
    incr lvt_flops
  }
}
utl::info FLW 119 "min_pivot: $lvt_flops new flops on failing paths back to LVT"
lappend record_lines [slack_line placed]

set count_placed [new_count]
repair_design
set count_design [new_count]
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_cell_moves -verbose
}
set count_setup [expr {[new_count] - $count_design}]
set count_repaired [new_count]
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
set count_hold [expr {[new_count] - $count_repaired}]
legalise
check_placement -verbose
lappend record_lines [slack_line repaired]
release_start_point

# ROUTING
proc route_again {touched} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  utl::info FLW 116 "min_pivot: [dict size $touched] nets to route again"
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/min_pivot_drc.rpt -verbose 1
}
route_again [touched_nets]

# REPAIR ON THE ROUTES
# Slack on the placement's wire estimates ran 60 ps below that of the routed wires, so the
# repair is done again on the extracted routes, and only its own changes are routed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
lappend record_lines [slack_line routed]
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  foreach inst [$block getInsts] {
    set routed_cell([$inst getName]) [footprint $inst]
  }
  foreach net [$block getNets] {
    set routed_pins([$net getName]) [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  global_route -start_incremental
  hold_start_point
  set count_routed [new_count]
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_cell_moves -verbose
  }
  set count_setup [expr {$count_setup + [new_count] - $count_routed}]
  set count_routed [new_count]
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
  set count_hold [expr {$count_hold + [new_count] - $count_routed}]
  legalise
  check_placement -verbose
  release_start_point
  route_again [touched_nets routed_cell routed_pins]
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# RECORD
lappend record_lines [slack_line after]
set path_lines [concat $path_lines [worst_paths after]]

set added 0
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![info exists cell($name)]} {
    incr added
  } elseif {[lindex $cell($name) 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[lrange $cell($name) 1 end] ne [lrange [footprint $inst] 1 end]} {
    lappend moved $name
  }
}
set record [open $::env(REPORTS_DIR)/min_pivot.rpt w]
puts $record "Cells added (fill aside)      $added"
puts $record "  registers                   [llength $flops]"
puts $record "  copied gates                [llength $cells]"
puts $record "  placement buffers           [expr {$count_placed - $count_copied}]"
puts $record "  repair_design buffers       [expr {$count_design - $count_placed}]"
puts $record "  setup repair cells          $count_setup"
puts $record "  hold buffers                $count_hold"
puts $record "Cells removed                 [llength $removed]"
puts $record "Cells resized                 [llength $resized] [join $resized]"
puts $record "Cells moved                   [llength $moved] [join $moved]"
puts $record "Nets routed again             [dict size [touched_nets]]"
puts $record ""
puts $record [join $record_lines \n]
puts $record ""
puts $record "Three worst paths of each corner and check"
puts $record [join $path_lines \n]
puts $record ""
puts $record "Dead gates removed"
puts $record [join [lsort $removed] \n]
close $record
