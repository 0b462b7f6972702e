# SCAN STITCHING
# Sixteen chains by location. Chains 0 to 14 hold the core flops, one horizontal band of
# the block each, and chain 15 the configuration flops. A chain runs east through the
# lower half of its band and back west through the upper half, so that both of its ports
# sit on the west edge. SDFH has only QN, so the data inverts at every flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15

# Clock domain of a net: back through buffers and clock gates to the clock port
proc clock_root {net} {
  global clock_of
  set start $net
  set root ""
  while {$net ne "NULL"} {
    if {[info exists clock_of([$net getName])]} {
      set root $clock_of([$net getName])
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next [[$driver getInst] findITerm CLK]
    if {$next eq "NULL"} {
      set next [[$driver getInst] findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  set clock_of([$start getName]) $root
  return $root
}

# Removes a net that nothing reads, its driver, and so on back along the driver's inputs
proc remove_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

proc port_buffer {block name x y} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY DOMAIN
# Spare flops stay out of the chains, so that a metal-only change that uses one leaves the
# chain order as it is.
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  switch [clock_root [[$inst findITerm CLK] getNet]] {
    clk {lappend core_flops [list $x $y $inst]}
    cfg_clk {lappend cfg_flops [list $x $y $inst]}
    default {utl::error FLW 40 "[$inst getName] is clocked by neither clk nor cfg_clk"}
  }
}
if {![llength $cfg_flops] || [llength $core_flops] < $core_chains} {
  utl::error FLW 41 "[llength $core_flops] core and [llength $cfg_flops] configuration scan flops"
}

# CHAIN ORDER
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set bands($chain) [lrange $core_flops [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
}
set bands($core_chains) [lsort -integer -index 1 $cfg_flops]

foreach chain [lsort -integer [array names bands]] {
  set band $bands($chain)
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 0 [lrange $band $half end]]
  set order($chain) [lmap flop [concat $outward $back] {lindex $flop 2}]
}

# STITCHING
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tclock"
foreach chain [lsort -integer [array names order]] {
  set clock [expr {$chain < $core_chains ? "clk" : "cfg_clk"}]

  # Input port through a buffer to the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  lassign [pin_location $scan_in] x y
  set buffer [port_buffer $block scan_in_buffer_$chain $x $y]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block scan_chain_${chain}_in]
  [$buffer findITerm Y] connect $previous

  set position 0
  foreach inst $order($chain) {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_$position]
      $output connect $previous
    }
    puts $record "$chain\t$position\t[$inst getName]\t$clock"
    incr position
  }

  # Last flop through a buffer to the output port, whose tie-off goes
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_unread $old_net
  }
  lassign [pin_location $scan_out] x y
  set buffer [port_buffer $block scan_out_buffer_$chain $x $y]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block scan_chain_${chain}_out]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net

  utl::info FLW 42 "scan chain $chain: $position flops on $clock"
}
close $record
