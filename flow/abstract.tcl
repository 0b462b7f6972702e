read_db $::env(VIEW_SOURCE)
set block [ord::get_db_block]
file mkdir $::env(VIEWS_DIR)

# ABSTRACT
# Every layer that the block uses, M1 to M7, is blocked over the whole die. The top
# reaches the pins at the edges and the M7 supply straps from above, and keeps M8 and M9
# for its own grid.
write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) cfu.lef]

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

set table [open [file join $::env(VIEWS_DIR) cfu_pins.csv] w]
puts $table "pin,direction,side,layer,x_um,y_um"
foreach row $rows {
  lassign $row order along name direction side layer x y
  puts $table [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $side $layer $x $y]
}
close $table
utl::info FLW 70 "abstract and [llength $rows] pin shapes of [llength [$block getBTerms]] ports written to $::env(VIEWS_DIR)"
