# PIN PLACEMENT
# Every top pin faces the block pin that it drives or reads, on the same layer and track,
# so that tile in and tile out run straight across the north and south margins and the
# west block's side pins straight across the west margin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_left [expr {[$die xMin] / double($dbu)}]
set margin_edge [expr {[[[$block findInst u_west] getBBox] yMin] / double($dbu)}]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  [[lindex [$mpin getGeometry] 0] getTechLayer] getName
}

proc top_pin {iterm} {
  foreach bterm [[$iterm getNet] getBTerms] {
    return [$bterm getName]
  }
  utl::error FLW 40 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no top pin"
}

set placed {}
set east_side {}
foreach inst_name {u_west u_east} {
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set west_edge [expr {[$box xMin] / double($dbu)}]
  set north_edge [expr {[$box yMax] / double($dbu)}]
  set south_edge [expr {[$box yMin] / double($dbu)}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [top_pin $iterm]
    lassign [pin_centre $iterm] x y
    set layer [pin_layer $iterm]
    if {abs($y - $north_edge) < 0.5} {
      place_pin -pin_name $pin -layer $layer -location [list $x $die_top] -force_to_die_boundary
    } elseif {abs($y - $south_edge) < 0.5} {
      place_pin -pin_name $pin -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
    } elseif {abs($x - $west_edge) < 0.5 && $inst_name eq "u_west"} {
      place_pin -pin_name $pin -layer $layer -location [list $die_left $y] -force_to_die_boundary
    } elseif {abs($x - $west_edge) < 0.5} {
      lappend east_side [list $y $pin]
      continue
    } else {
      utl::error FLW 41 "$inst_name pin [[$iterm getMTerm] getName] lies on no known edge"
    }
    dict set placed $pin 1
  }
}

# EAST BLOCK SIDE PINS
# The west block shuts the east block's side pins off from the west edge. With the west
# feed (TOP_SIDE_FEED=west) their top pins stand on the west edge within the margins,
# the lower half in the south margin and the upper half in the north, and the nets run
# along the margins to the gap. With the gap feed (gap) they stand on the north and south
# edges over the gap, as the chip's channels would feed them. Every stack keeps the order
# of the block pins, so that the nets reach them without crossing on one layer.
set feed $::env(TOP_SIDE_FEED)
set step 0.192
set east_side [lsort -real -index 0 $east_side]
set half [expr {[llength $east_side] / 2}]
set south [lrange $east_side 0 [expr {$half - 1}]]
set north [lrange $east_side $half end]

if {$feed eq "west"} {
  set clearance 1.536
  set stacks [list \
    [expr {$margin_edge - $clearance - ([llength $south] - 1) * $step}] $south \
    [expr {$die_top - $margin_edge + $clearance}] $north]
  foreach {start stack} $stacks {
    if {$start < $die_bottom + $step || $start + [llength $stack] * $step > $die_top - $step} {
      utl::error FLW 42 "[llength $stack] side pins of u_east do not fit a margin"
    }
    set index 0
    foreach entry $stack {
      set y [expr {$start + $index * $step}]
      set layer [lindex {M4 M6} [expr {$index % 2}]]
      place_pin -pin_name [lindex $entry 1] -layer $layer -location [list $die_left $y] -force_to_die_boundary
      dict set placed [lindex $entry 1] 1
      incr index
    }
  }
} elseif {$feed eq "gap"} {
  set west_right [expr {[[[$block findInst u_west] getBBox] xMax] / double($dbu)}]
  set east_left [expr {[[[$block findInst u_east] getBBox] xMin] / double($dbu)}]
  set middle [expr {($west_right + $east_left) / 2}]

  # West to east, the south stack climbs to ever lower pins and the north stack descends
  # to ever higher ones, so the nets for the pins nearest each edge run closest to the
  # east block.
  foreach {edge stack} [list $die_bottom [lreverse $south] $die_top $north] {
    set start [expr {$middle - ([llength $stack] - 1) * $step / 2}]
    set index 0
    foreach entry $stack {
      set x [expr {$start + $index * $step}]
      set layer [lindex {M5 M7} [expr {$index % 2}]]
      place_pin -pin_name [lindex $entry 1] -layer $layer -location [list $x $edge] -force_to_die_boundary
      dict set placed [lindex $entry 1] 1
      incr index
    }
  }
} else {
  utl::error FLW 47 "TOP_SIDE_FEED is $feed, not west or gap"
}

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL"} {
    incr signal_pins
  }
}
if {[dict size $placed] != $signal_pins} {
  utl::error FLW 43 "placed [dict size $placed] of $signal_pins top pins"
}
utl::info FLW 44 "placed [dict size $placed] top pins, [llength $east_side] side pins of u_east fed from the $feed"
