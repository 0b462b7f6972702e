# CLOCK TRUNK
# clk enters at the west end. A buffered trunk runs east along the boundary between the
# macro row and the logic region, as a balanced binary tree of four levels whose eight
# taps stand below the channels. Every sink of clk moves to the tap nearest to it along
# the strip, and the tree builder then builds the leaves below the taps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Channels from the placed macros, and the trunk 3 um below the row, clear of its 2 um halo
set row_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {g_buffer\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} [$inst getName] -> buffer bank
  set box [$inst getBBox]
  set edge($buffer,$bank) [expr {$buffer == 0 ? [$box xMax] : [$box xMin]}]
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
}
set trunk_y [expr {$row_bottom - 3 * $dbu}]
for {set bank 0} {$bank < 8} {incr bank} {
  lappend tap_x [expr {($edge(0,$bank) + $edge(1,$bank)) / 2}]
}

proc trunk_buffer {name x y} {
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
  return $net
}

# Root next to the clock pin
set clock_net [$block findNet clk]
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
set root [trunk_buffer clock_trunk_root [expr {[[$block getCoreArea] xMin] + $dbu}] $trunk_y]
[$root findITerm A] connect $clock_net
$clock_net setNonDefaultRule [$block findNonDefaultRule clock_trunk]

# Levels from the middle of the strip to the taps, each buffer midway between its two
# children
set level [list $tap_x]
set positions $tap_x
while {[llength $positions] > 1} {
  set positions [lmap {left right} $positions {expr {($left + $right) / 2}}]
  lappend level $positions
}
set driver_net [trunk_net clock_trunk_0]
[$root findITerm Y] connect $driver_net
set parents [list $driver_net]
for {set depth [expr {[llength $level] - 1}]} {$depth >= 0} {incr depth -1} {
  set children {}
  set index 0
  foreach x [lindex $level $depth] {
    set buffer [trunk_buffer clock_trunk_${depth}_$index $x $trunk_y]
    [$buffer findITerm A] connect [lindex $parents [expr {$index / max(1, [llength [lindex $level $depth]] / [llength $parents])}]]
    set net [trunk_net clock_trunk_net_${depth}_$index]
    [$buffer findITerm Y] connect $net
    lappend children $net
    incr index
  }
  set parents $children
}
set taps $parents

# Sinks to the nearest tap
foreach iterm $sinks {
  set x [lindex [$iterm getAvgXY] 1]
  set nearest 0
  for {set index 1} {$index < [llength $tap_x]} {incr index} {
    if {abs($x - [lindex $tap_x $index]) < abs($x - [lindex $tap_x $nearest])} {
      set nearest $index
    }
  }
  $iterm disconnect
  $iterm connect [lindex $taps $nearest]
}
global_connect

# The tree builder builds below the taps, behind the lane gates and on cfg_clk.
set tree_nets [lmap net $taps {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICGx2* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets cfg_clk
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
utl::info FLW 55 "clock trunk with [llength $taps] taps at y [format %.3f [expr {$trunk_y / double($dbu)}]] um"
