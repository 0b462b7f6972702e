# SPARE CELLS
# Clusters of spare gates and flops for later metal-only changes, placed FIXED after the
# taps and the grid and before global placement. Every input is tied low by a tie cell of
# the cluster, outputs stay open, and a spare flop's clock pin joins its domain's root
# clock net, so that the tree builder balances it like any register.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Kind, master, count, count in a register-block cluster
set cluster_kinds {
  sdfh  SDFHx1  4 6
  inv   INVx1   3 5
  invs  INVx2   1 1
  nand2 NAND2x1 2 2
  nor2  NOR2x1  2 2
  and2  AND2x2  2 2
  or2   OR2x2   2 2
  ao32  AO32x1  2 4
  ao332 AO332x1 1 1
  ao22  AO22x1  1 1
  oai22 OAI22x1 1 1
  ao21  AO21x1  1 1
  oa21  OA21x2  1 1
  xor2  XOR2x1  1 1
  buf   BUFx2   2 2
  bufs  BUFx4   1 1
}
set vt_suffix _ASAP7_75t_L
set tie_master [$db findMaster TIELOx1$vt_suffix]
set tie_loads 8
set reach 30.0                  ;# um, Manhattan, from any standard cell to a cluster centre
set register_reach 40.0         ;# um from the core's west edge to a register-block centre
set cfg_flops {register 4 strip 2}

# AREA BEFORE
# Utilization counts every cell and the macros over the core, and the spare share counts
# against the standard cells, taps aside.
proc cell_areas {block} {
  set total 0.0
  set standard 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] ne "CORE_SPACER"} {
      set total [expr {$total + $area}]
    }
    if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set standard [expr {$standard + $area}]
    }
  }
  return [list $total $standard]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
lassign [cell_areas $block] area_before

# FREE RECTANGLES
# The logic region under the macro row, then every gap along the row between the halos:
# the channels of the pairs and the strips at the ends. A gap without rows is dropped.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set row_bottom [$core yMax]
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_spans [list [expr {[$box xMin] - $halo_x}] [expr {[$box xMax] + $halo_x}]]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
  }
}
set keep_bottom [expr {$row_bottom - ([llength $macro_spans] ? $halo_y : 0)}]

set rectangles [list [list logic [$core xMin] [$core yMin] [$core xMax] $keep_bottom]]
set edge [$core xMin]
foreach span [lsort -integer -index 0 $macro_spans] {
  lassign $span low high
  if {$low > $edge} {
    set kind [expr {$edge == [$core xMin] ? "west" : "channel"}]
    lappend rectangles [list $kind $edge $keep_bottom $low [$core yMax]]
  }
  set edge [expr {max($edge, $high)}]
}
if {$edge < [$core xMax] && [llength $macro_spans]} {
  lappend rectangles [list east $edge $keep_bottom [$core xMax] [$core yMax]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}

# CLUSTER CENTRES
# In a rectangle w x h the centres form an nx x ny grid, evenly spaced, with the smallest
# nx * ny for which w / 2nx + h / 2ny stays within the reach.
set centres {}
foreach rectangle $rectangles {
  lassign $rectangle region x0 y0 x1 y1
  set has_rows 0
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1
    if {$row_x0 < $x1 && $row_x1 > $x0 && $row_y0 < $y1 && $row_y1 > $y0} {
      set has_rows 1
      break
    }
  }
  if {!$has_rows} {
    continue
  }
  set width [expr {double($x1 - $x0) / $dbu}]
  set height [expr {double($y1 - $y0) / $dbu}]
  set best {}
  for {set ny 1} {![llength $best] || $ny < [lindex $best 0] * [lindex $best 1]} {incr ny} {
    set left [expr {$reach - $height / (2.0 * $ny)}]
    if {$left <= 0} {
      continue
    }
    set nx [expr {max(1, int(ceil($width / (2.0 * $left))))}]
    if {![llength $best] || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
      set best [list $nx $ny]
    }
  }
  lassign $best nx ny
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set x [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $nx)}]
      set y [expr {round($y0 + ($j + 0.5) * ($y1 - $y0) / $ny)}]
      set kind ordinary
      if {$region eq "logic" && $x - [$core xMin] <= $register_reach * $dbu} {
        set kind register
      } elseif {$region eq "west"} {
        set kind strip
      }
      lappend centres [list $x $y $kind]
    }
  }
  utl::info FLW 130 [format "spare clusters: %d x %d in %.3f x %.3f um at (%.3f, %.3f)" \
    $nx $ny $width $height [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}
set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]

# FREE SITES
# Taps and every other cell placed by now block their sites.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Lower left corner of the free legal place nearest to a centre for a cell of the given
# width, centre to centre, with the orientation of its row
proc nearest_place {rows occupied width height centre_x centre_y} {
  set best {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1 orient site
    set dy [expr {abs($y0 + $height / 2 - $centre_y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} {
      continue
    }
    set taken {}
    if {[dict exists $occupied $y0]} {
      set taken [lsort -integer -index 0 [dict get $occupied $y0]]
    }
    set low $x0
    foreach span [concat $taken [list [list $x1 $x1]]] {
      lassign $span span_low span_high
      set high [expr {min($span_low, $x1)}]
      if {$high - $low >= $width} {
        set x [expr {$x0 + round(double($centre_x - $width / 2 - $x0) / $site) * $site}]
        set x [expr {min(max($x, $low), $high - $width)}]
        set cost [expr {abs($x + $width / 2 - $centre_x) + $dy}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $x $y0 $orient]
        }
      }
      set low [expr {max($low, $span_high)}]
    }
  }
  return $best
}

proc place_fixed {inst rows occupied_name centre_x centre_y} {
  upvar $occupied_name occupied
  set master [$inst getMaster]
  set place [nearest_place $rows $occupied [$master getWidth] [$master getHeight] $centre_x $centre_y]
  if {![llength $place]} {
    utl::error FLW 131 "no free site for [$inst getName]"
  }
  lassign $place cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend occupied $y [list $x [expr {$x + [$master getWidth]}]]
}

# CLUSTERS
set record [open $::env(RESULTS_DIR)/spare_cells.tsv w]
puts $record "name\tkind\tmaster\tx_um\ty_um\torientation\tcluster\tcentre_x_um\tcentre_y_um\tinputs"
set clk_net [[$block findBTerm clk] getNet]
set cfg_clk_net [[$block findBTerm cfg_clk] getNet]
if {$clk_net eq "NULL" || $cfg_clk_net eq "NULL"} {
  utl::error FLW 132 "clk or cfg_clk has no net"
}
set spares {}
set tie_nets {}
set connections [dict create]
set cfg_clusters 0
for {set cluster 0} {$cluster < [llength $centres]} {incr cluster} {
  lassign [lindex $centres $cluster] centre_x centre_y cluster_kind
  set prefix [format spare_c%02d $cluster]
  set near {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {abs($y0 - $centre_y) < $reach * $dbu / 2 && $x0 < $centre_x + $reach * $dbu && $x1 > $centre_x - $reach * $dbu} {
      lappend near $row
    }
  }
  set cfg_count [expr {[dict exists $cfg_flops $cluster_kind] ? [dict get $cfg_flops $cluster_kind] : 0}]
  incr cfg_clusters [expr {$cfg_count > 0}]

  set members {}
  set ties {}
  foreach {kind cell count register_count} $cluster_kinds {
    set master [$db findMaster $cell$vt_suffix]
    if {$cluster_kind eq "register"} {
      set count $register_count
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      place_fixed $inst $near occupied $centre_x $centre_y
      lappend members [list $inst $kind]
    }
  }

  # Inputs in order, eight to a tie cell. Clock pins go to the root net of their domain.
  set inputs {}
  set flops 0
  foreach member $members {
    lassign $member inst kind
    set pins {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK"} {
        set net [expr {$flops < $cfg_count ? $cfg_clk_net : $clk_net}]
        $iterm connect $net
        lappend pins "[$mterm getName]=[$net getName]"
        incr flops
        continue
      }
      if {[llength $inputs] % $tie_loads == 0} {
        set tie_index [expr {[llength $inputs] / $tie_loads}]
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
        place_fixed $tie $near occupied $centre_x $centre_y
        set tie_net [odb::dbNet_create $block ${prefix}_low_$tie_index]
        [$tie findITerm L] connect $tie_net
        lappend tie_nets $tie_net
        lappend ties [list $tie tie]
      }
      $iterm connect $tie_net
      lappend inputs $iterm
      lappend pins "[$mterm getName]=[$tie getName]"
    }
    dict set connections [$inst getName] [join $pins " "]
  }

  foreach member [concat $members $ties] {
    lassign $member inst kind
    set name [$inst getName]
    lassign [$inst getLocation] x y
    puts $record [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%d\t%.3f\t%.3f\t%s" $name $kind [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $cluster \
      [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] \
      [expr {[dict exists $connections $name] ? [dict get $connections $name] : "-"}]]
    lappend spares $inst
  }
}
close $record

# SUPPLIES AND KEEP
# global_connect skips a cell under dont_touch, so the supplies come first. The spare
# flops are left unmarked until the tree builder has moved their clock pins to leaf nets,
# and their FIXED place and the exclusions by name hold them until then.
global_connect
foreach inst $spares {
  if {![string match *_sdfh_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

lassign [cell_areas $block] area_after standard_area
set spare_area [expr {$area_after - $area_before}]
utl::info FLW 133 [format "spare cells: %d clusters (%d with flops on cfg_clk), %d cells, %.1f um2, %.2f%% of the standard cells" \
  [llength $centres] $cfg_clusters [llength $spares] [expr {$spare_area / $dbu / $dbu}] [expr {100 * $spare_area / $standard_area}]]
utl::info FLW 134 [format "utilization %.2f%% without the spare cells and %.2f%% with them" \
  [expr {100 * $area_before / $core_area}] [expr {100 * $area_after / $core_area}]]
