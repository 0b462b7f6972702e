read_db $::env(VIEW_SOURCE)
set block [ord::get_db_block]
# Every hand-off file takes the block's name, which the LEF macro and the Liberty cell
# carry too, so that the views of several blocks can share one library.
set design [$block getName]
file mkdir $::env(VIEWS_DIR)

# ABSTRACT
# Every routing layer that the block uses, M1 to M7, is blocked over the whole die. The
# top reaches the pins at the edges and the M7 supply straps from above, and keeps M8 and
# M9 for its own grid.
set lef [file join $::env(VIEWS_DIR) $design.lef]
write_abstract_lef -bloat_occupied_layers $lef

# The writer also blocks the implant layers (LVTN, LVTP) that the cells use. They are
# dropped, because the top's placer keeps its cells off the whole outline and its router
# reads routing and cut layers only.
set tech [ord::get_db_tech]
set file [open $lef]
set lines [split [read -nonewline $file] \n]
close $file
set kept {}
set in_obstruction 0
set keep 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set keep [expr {[[$tech findLayer $name] getType] in {ROUTING CUT}}]
  }
  if {$keep} {
    lappend kept $line
  }
}
set file [open $lef w]
puts $file [join $kept \n]
close $file

# PIN TABLE
# One row a pin shape, in order along each edge: north and south from west to east, west
# from south to north. The supply straps lie inside the die and are listed as "area".
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set rank {north 0 south 1 west 2 east 3 area 4}
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } else {
        set side area
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set along [expr {$side in {west east} ? $y : $x}]
      lappend rows [list [dict get $rank $side] $along [$bterm getName] \
        [string tolower [$bterm getIoType]] $side [[$box getTechLayer] getName] $x $y]
    }
  }
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set table [open [file join $::env(VIEWS_DIR) ${design}_pins.csv] w]
puts $table "pin,direction,side,layer,x_um,y_um"
foreach row $rows {
  lassign $row order along name direction side layer x y
  puts $table [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $side $layer $x $y]
}
close $table
utl::info FLW 70 "abstract and [llength $rows] pin shapes of [llength [$block getBTerms]] ports written to $::env(VIEWS_DIR)"
