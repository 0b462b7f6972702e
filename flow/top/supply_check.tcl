# SUPPLY STRAPS
# Counts the V7 via arrays that land on each M7 supply strap of each block and stops on
# a strap that has none. The blocks are unmirrored, so their straps move by the origin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(TOP_OUT)

proc strap_vias {net layer box} {
  set count 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $layer} {
        continue
      }
      if {[$sbox xMin] >= [lindex $box 0] && [$sbox xMax] <= [lindex $box 2]
          && [$sbox yMin] >= [lindex $box 1] && [$sbox yMax] <= [lindex $box 3]} {
        incr count
      }
    }
  }
  return $count
}

set report [open $out/supply_straps.rpt w]
puts $report "instance net strap_x_um vias"
set straps 0
set bare 0
set fewest ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 50 "[$inst getName] is not placed R0"
  }
  lassign [$inst getOrigin] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 51 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M7"} {
          continue
        }
        set box [list [expr {[$shape xMin] + $origin_x}] [expr {[$shape yMin] + $origin_y}] \
          [expr {[$shape xMax] + $origin_x}] [expr {[$shape yMax] + $origin_y}]]
        set vias [strap_vias $net M7 $box]
        puts $report [format "%s %s %.3f %d" [$inst getName] [$net getName] \
          [expr {[lindex $box 0] / double($dbu)}] $vias]
        incr straps
        if {$vias == 0} {
          incr bare
        }
        if {$fewest eq "" || $vias < $fewest} {
          set fewest $vias
        }
      }
    }
  }
}
close $report

if {$straps == 0} {
  utl::error FLW 52 "found no M7 supply strap on any block"
}
utl::info FLW 53 "$straps M7 supply straps, $bare without a via, fewest V7 arrays on one strap: $fewest"
if {$bare > 0} {
  utl::error FLW 54 "$bare M7 supply straps are not joined to the top grid"
}

# GRID CONNECTIVITY
# The platform gives M8 and M9 no resistance, which the grid checker refuses.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -error_file $out/grid_VDD.rpt
check_power_grid -net VSS -error_file $out/grid_VSS.rpt
