# PIN PLACEMENT
# Pins follow the pin order file: tile in above the channels, tile out under the macro
# pairs, valid and ready at the middle of their edge, and the rest on the west end below
# the macro row. Pins are fixed, so the flow's pin placer leaves them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Anchors from the placed macros
set row_bottom $die_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {g_buffer\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} [$inst getName] -> buffer bank
  set box [$inst getBBox]
  set left($buffer,$bank) [expr {[$box xMin] / double($dbu)}]
  set right($buffer,$bank) [expr {[$box xMax] / double($dbu)}]
  set row_bottom [expr {min($row_bottom, [$box yMin] / double($dbu))}]
}
for {set bank 0} {$bank < 8} {incr bank} {
  set span(channel$bank) [list $right(0,$bank) $left(1,$bank)]
  set span(pair$bank) [list $left(0,$bank) $right(1,$bank)]
}
set middle [expr {($die_left + $die_right) / 2}]
set span(middle) [list [expr {$middle - 2}] [expr {$middle + 2}]]

# The west pins start 1 um above the core's bottom edge, or at PIN_LOGIC_BOTTOM above the
# die's where the edge below the macro row is too short for them.
set logic_bottom [expr {$core_bottom + 1}]
if {[info exists ::env(PIN_LOGIC_BOTTOM)]} {
  set logic_bottom [expr {$die_bottom + $::env(PIN_LOGIC_BOTTOM)}]
}
set span(logic) [list $logic_bottom [expr {$row_bottom - $::env(MACRO_ROWS_HALO_Y) - 1}]]

# Pitches are whole numbers of tracks on both layers of an edge.
set layers(north) {M5 M7}
set layers(south) {M5 M7}
set layers(west) {M4 M6}
set step(north) 0.384
set step(south) 0.384
set step(west) 0.192

proc bus_bits {word} {
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first last]} {
    return [list $word]
  }
  set direction [expr {$last >= $first ? 1 : -1}]
  set bits {}
  for {set bit $first} {$bit != $last + $direction} {incr bit $direction} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set order [open $::env(PIN_ORDER)]
set placed 0
while {[gets $order line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set ports {}
  foreach word [lrange $line 2 end] {
    lappend ports {*}[bus_bits $word]
  }
  lassign $line edge anchor
  lassign $span($anchor) low high
  set count [llength $ports]

  # Largest whole number of steps that fits the span, never more than 1 um
  set pitch [expr {min(floor(1.0 / $step($edge)), floor(($high - $low) / max($count, 1) / $step($edge))) * $step($edge)}]
  if {$pitch <= 0} {
    utl::error FLW 20 "$count pins do not fit $anchor on the $edge edge"
  }
  set start [expr {($low + $high) / 2 - ($count - 1) * $pitch / 2}]

  for {set index 0} {$index < $count} {incr index} {
    set port [lindex $ports $index]
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 21 "pin order names $port, which the design lacks"
    }
    set along [expr {$start + $index * $pitch}]
    set layer [lindex $layers($edge) [expr {$index % 2}]]
    switch $edge {
      north {set location [list $along $die_top]}
      south {set location [list $along $die_bottom]}
      west {set location [list $die_left $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr placed
  }
}
close $order

if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 22 "the pin order places $placed of [llength [$block getBTerms]] pins"
}
utl::info FLW 23 "placed $placed pins from $::env(PIN_ORDER)"
