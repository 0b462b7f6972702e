# CENTRE REGION
# The half-sum adder, tree, accumulator, row tail and write-back are held between the
# two middle lanes. Left free, the row tail (a third of it the reciprocal square root,
# which connects only to the rest of the row tail) drifted to the empty west end and
# pushed lane 0 east of its banks (run 021).
#
# The placer closes a region to every cell outside it, so the region ends at the macro
# row's halo, and the channels and the strip's other cells stay outside. Unnamed logic
# joins the region with its registers: a cell takes the unit that most of its named or
# already labelled neighbours have, one net away, wave by wave.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_prefixes {u_engine.g_halves. u_engine.g_level u_engine.u_accumulator. u_engine.u_row_tail.
  u_engine.u_writeback. u_engine.u_sequencer. u_engine.u_first_delay. u_engine.u_pivot_delay.
  u_engine.u_parity_delay. u_engine.u_write_delay.}
set largest_net 48

# UNITS OF NAMED CELLS
# Named cells count to the centre or to the rest. Macros, taps and ports carry no unit.
set unit [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  lappend cells $inst
  if {[regexp {^(_\d+_|remap\d+)$} $name]} {
    continue
  }
  set kind rest
  foreach prefix $centre_prefixes {
    if {[string first $prefix $name] == 0} {
      set kind centre
    }
  }
  dict set unit $inst $kind
}

# NEIGHBOURS
# Clock, scan and nets above 48 pins are left out, since they join every unit.
set neighbours [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend members $inst
    }
  }
  set members [lsort -unique $members]
  if {[llength $members] < 2 || [llength $members] > $largest_net} {
    continue
  }
  foreach inst $members {
    dict lappend neighbours $inst {*}$members
  }
}

# WAVES
set frontier [dict keys $unit]
set wave 0
while {[llength $frontier]} {
  set candidates [dict create]
  foreach inst $frontier {
    if {![dict exists $neighbours $inst]} {
      continue
    }
    foreach other [dict get $neighbours $inst] {
      if {![dict exists $unit $other]} {
        dict set candidates $other 1
      }
    }
  }
  set labelled [dict create]
  foreach inst [dict keys $candidates] {
    set votes [dict create centre 0 rest 0]
    foreach other [dict get $neighbours $inst] {
      if {$other ne $inst && [dict exists $unit $other]} {
        dict incr votes [dict get $unit $other]
      }
    }
    dict set labelled $inst [expr {[dict get $votes centre] > [dict get $votes rest] ? "centre" : "rest"}]
  }
  set unit [dict merge $unit $labelled]
  set frontier [dict keys $labelled]
  incr wave
}
set members [lmap inst $cells {expr {[dict exists $unit $inst] && [dict get $unit $inst] eq "centre" ? $inst : [continue]}}]

# PLACE OF THE REGION
# It is centred on the border between lane 1's banks and lane 2's, reaches from the core's
# south edge to the highest row under the macro row and its halo, and is as wide as its
# cells need at the placement density.
set lanes 0
foreach inst [$block getInsts] {
  if {[regexp {^u_engine\.g_lane\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> lane]} {
    set lanes [expr {max($lanes, $lane + 1)}]
  }
}
if {$lanes < 2} {
  utl::error FLW 91 "found $lanes lanes"
}
set row_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_bank\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bank]} {
    utl::error FLW 92 "macro [$inst getName] names no bank"
  }
  set lane [expr {$bank % $lanes}]
  set box [$inst getBBox]
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
  if {[info exists high($lane)]} {
    set high($lane) [expr {max($high($lane), [$box xMax])}]
  } else {
    set high($lane) [$box xMax]
  }
}
set y_high [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_bottom} {
    set y_high [expr {max($y_high, [$box yMax])}]
  }
}

set area 0.0
foreach inst $members {
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
}
set height [expr {double($y_high - [$core yMin]) / $dbu}]
set width [expr {$area / $::env(PLACE_DENSITY) / $height}]
set middle $high([expr {$lanes / 2 - 1}])
set x_low [expr {$middle - round($width / 2 * $dbu)}]
set x_high [expr {$middle + round($width / 2 * $dbu)}]

set region [odb::dbRegion_create $block centre]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x_low [$core yMin] $x_high $y_high
set group [odb::dbGroup_create $region centre]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 90 [format "centre region %.3f to %.3f um by %.3f um: %d cells (labelled in %d waves), %.0f um2" \
  [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}] $height [llength $members] $wave $area]
