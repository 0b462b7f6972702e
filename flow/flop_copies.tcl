# FLOP COPIES
# Loads are counted through buffers and inverters, scan inputs aside. A copy shares its
# flop's clock, data and scan-enable nets, and the stitching that follows gives it its
# scan input. Synchronizer stages are never copied, since a stage may feed one flop only,
# and neither are spare flops.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set loads_max 24
set copy_rounds 4
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
set synchronizer {(^|\.)u_\w+_sync\.(first|second|third|stage)_q}
estimate_parasitics -placement

# Registers that drive both ends of the strip get a copy in each half, whatever their load
# count. The patterns match names without escapes.
set halves_patterns {}
if {[info exists ::env(FLOP_COPY_HALVES)]} {
  set halves_patterns $::env(FLOP_COPY_HALVES)
}
set die [$block getDieArea]
set strip_middle [expr {([$die xMin] + [$die xMax]) / 2}]

# MACRO ROW
set row_bottom [[$block getDieArea] yMax]
set macro_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    lappend macro_edges [$box xMax]
  }
}
if {![llength $macro_edges]} {
  utl::error FLW 86 "no macro found"
}

# Loads of a net as {iterm parity} pairs, through buffers and inverters
proc flop_loads {net parity} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list $bterm $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match SDF* $name] && [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[regexp {^(BUF|INV|HB)\w*_ASAP7_75t_} $name]} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set turn [string match INV* $name]
        lappend loads {*}[flop_loads [$output getNet] [expr {$parity ^ $turn}]]
      }
      continue
    }
    lappend loads [list $iterm $parity]
  }
  return $loads
}

# Buffers and inverters between a net and its loads
proc flop_repeaters {net} {
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)\w*_ASAP7_75t_} [[$inst getMaster] getName]]} {
      lappend repeaters $inst
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend repeaters {*}[flop_repeaters [$output getNet]]
      }
    }
  }
  return $repeaters
}

# Splits loads {x y weight iterm parity} into count groups, halving along the longer span
proc split_loads {loads count} {
  if {$count == 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set first [expr {$count / 2}]
  set size [expr {([llength $loads] * $first + $count / 2) / $count}]
  return [concat [split_loads [lrange $loads 0 $size-1] $first] \
    [split_loads [lrange $loads $size end] [expr {$count - $first}]]]
}

# The base with the first number not yet taken
proc free_name {block kind base} {
  set number 1
  while {[expr {$kind eq "inst" ? [$block findInst $base$number] : [$block findNet $base$number]}] ne "NULL"} {
    incr number
  }
  return $base$number
}

# Region of a place: 0 south of the macro row, else 1 + the count of macros to its west
proc load_region {x y row_bottom macro_edges} {
  if {$y < $row_bottom} {
    return 0
  }
  set region 1
  foreach edge $macro_edges {
    if {$x >= $edge} {
      incr region
    }
  }
  return $region
}

# A register named in FLOP_COPY_HALVES whose loads lie on both sides of the strip's middle
proc spans_halves {inst loads patterns middle} {
  set name [string map {\\ {}} [$inst getName]]
  set matched 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    return 0
  }
  set west 0
  set east 0
  foreach load $loads {
    lassign [[lindex $load 0] getAvgXY] found x y
    if {$x < $middle} {
      set west 1
    } else {
      set east 1
    }
  }
  return [expr {$west && $east}]
}

proc centroid {loads {weighted 0}} {
  set sum_x 0.0
  set sum_y 0.0
  set sum 0.0
  foreach load $loads {
    lassign $load x y weight
    set weight [expr {$weighted ? $weight : 1.0}]
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    set sum [expr {$sum + $weight}]
  }
  return [list [expr {round($sum_x / $sum)}] [expr {round($sum_y / $sum)}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Connects a group to its driver's net, through one new inverter for the loads that
# need the other polarity
proc connect_group {block driver_net loads name inverter_master} {
  set inverted [lsearch -all -inline -index 4 -exact $loads 1]
  foreach load $loads {
    set iterm [lindex $load 3]
    $iterm disconnect
    if {[lindex $load 4] == 0} {
      $iterm connect $driver_net
    }
  }
  if {![llength $inverted]} {
    return
  }
  set inverter [odb::dbInst_create $block $inverter_master [free_name $block inst ${name}_inverter]]
  lassign [centroid $inverted] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $driver_net
  set inverted_net [odb::dbNet_create $block [free_name $block net ${name}_inverted]]
  [$inverter findITerm Y] connect $inverted_net
  foreach load $inverted {
    [lindex $load 3] connect $inverted_net
  }
}

# COPY ROUNDS
# A copy adds a load to the net before its flop, so that flop is looked at again in the
# next round.
set report [open $::env(REPORTS_DIR)/flop_copies.rpt w]
puts $report "register\tdriver\tloads\tx_um\ty_um"
set copied 0
for {set round 1} {$round <= $copy_rounds} {incr round} {
  set selected {}
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^S?DFF?\w*_ASAP7_75t_} [[$inst getMaster] getName]]
        && ![regexp $synchronizer [$inst getName]] && ![string match spare_* [$inst getName]]} {
      lappend flops [list [$inst getName] $inst]
    }
  }
  foreach flop [lsort -index 0 $flops] {
    set inst [lindex $flop 1]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set loads [flop_loads [$output getNet] 0]
        if {[llength $loads] > $loads_max || [spans_halves $inst $loads $halves_patterns $strip_middle]} {
          if {[lsearch -glob $loads {*dbBTerm*}] >= 0} {
            utl::error FLW 81 "[$inst getName] drives a port and more than $loads_max loads"
          }
          lappend selected [list $inst $output $loads]
        }
      }
    }
  }
  utl::info FLW 82 "flop copies, round $round: [llength $selected] flop outputs over $loads_max loads"
  set pending {}
  if {![llength $selected]} {
    break
  }

  foreach entry $selected {
    lassign $entry inst output loads
    set name [$inst getName]
    set net [$output getNet]

    # Loads with place and setup slack at the slow corner
    set slacks {}
    set placed {}
    foreach load $loads {
      lassign $load iterm parity
      lassign [$iterm getAvgXY] found x y
      set slack [expr {min([get_property [sta::db_to_sta_pin $iterm] slack_max], 1e4)}]
      lappend slacks $slack
      lappend placed [list $x $y $slack $iterm $parity]
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    set best [tcl::mathfunc::max {*}$slacks]
    set range [expr {max($best - $worst, 1.0)}]
    set placed [lmap load $placed {lreplace $load 2 2 [expr {1.0 + 3.0 * ($best - [lindex $load 2]) / $range}]}]

    # Groups by place, first by region: the area south of the macro row and each channel
    # between macros, so that no group spans a macro. A register named in
    # FLOP_COPY_HALVES is split into the strip's west and east halves instead. The flop keeps the group nearest to
    # it, and each other group gets a copy at its centroid weighted toward the late loads.
    set halves [spans_halves $inst $loads $halves_patterns $strip_middle]
    set regions {}
    foreach load $placed {
      if {$halves} {
        set region [expr {[lindex $load 0] < $strip_middle ? 0 : 1}]
      } else {
        set region [load_region [lindex $load 0] [lindex $load 1] $row_bottom $macro_edges]
      }
      dict lappend regions $region $load
    }
    set groups {}
    set group_regions {}
    foreach region [lsort -integer [dict keys $regions]] {
      set region_loads [dict get $regions $region]
      set region_count [expr {([llength $region_loads] + $loads_max - 1) / $loads_max}]
      foreach group [split_loads $region_loads $region_count] {
        lappend groups $group
        lappend group_regions $region
      }
    }
    set count [llength $groups]
    set home [$inst getLocation]
    set kept 0
    for {set group 1} {$group < $count} {incr group} {
      if {[distance [centroid [lindex $groups $group]] $home] < [distance [centroid [lindex $groups $kept]] $home]} {
        set kept $group
      }
    }
    set drivers {}
    set places {}
    for {set group 0} {$group < $count} {incr group} {
      if {$group == $kept && $halves} {
        # Both halves are driven from their own centroid, the register itself too, and
        # it leaves its placement region for that.
        lassign [centroid [lindex $groups $group] 1] x y
        if {[$inst getGroup] ne "NULL"} {
          [$inst getGroup] removeInst $inst
        }
        $inst setLocation $x $y
        lappend drivers $inst
        lappend places [list $x $y]
        continue
      }
      if {$group == $kept} {
        lappend drivers $inst
        lappend places $home
        continue
      }
      set copy [odb::dbInst_create $block [$inst getMaster] [free_name $block inst ${name}_copy]]
      lappend pending [list $copy $inst]
      lassign [centroid [lindex $groups $group] 1] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      lappend drivers $copy
      lappend places [list $x $y]
    }

    # The late quarter of the loads goes to the nearest driver that has room.
    set sizes [lmap group $groups {llength $group}]
    set by_group {}
    for {set group 0} {$group < $count} {incr group} {
      foreach load [lindex $groups $group] {
        lappend by_group [list {*}$load $group]
      }
    }
    set by_group [lsort -real -decreasing -index 2 $by_group]
    set late [expr {max(1, [llength $by_group] / 4)}]
    for {set index 0} {$index < $late} {incr index} {
      set load [lindex $by_group $index]
      set group [lindex $load 5]
      set nearest $group
      for {set other 0} {$other < $count} {incr other} {
        if {[lindex $sizes $other] < $loads_max
            && [lindex $group_regions $other] == [lindex $group_regions $group]
            && [distance $load [lindex $places $other]] < [distance $load [lindex $places $nearest]]} {
          set nearest $other
        }
      }
      if {$nearest != $group} {
        lset sizes $group [expr {[lindex $sizes $group] - 1}]
        lset sizes $nearest [expr {[lindex $sizes $nearest] + 1}]
        lset by_group $index 5 $nearest
      }
    }

    # Old buffers and inverters go, and each group is wired to its driver.
    foreach repeater [flop_repeaters $net] {
      set repeater_net [[$repeater getFirstOutput] getNet]
      odb::dbInst_destroy $repeater
      if {$repeater_net ne "NULL"} {
        odb::dbNet_destroy $repeater_net
      }
    }
    for {set group 0} {$group < $count} {incr group} {
      set driver [lindex $drivers $group]
      set group_loads [lsearch -all -inline -index 5 -exact $by_group $group]
      if {[llength $group_loads] > $loads_max} {
        utl::error FLW 83 "$name: group $group has [llength $group_loads] loads"
      }
      set driver_output [$driver findITerm [[$output getMTerm] getName]]
      set driver_net [$driver_output getNet]
      if {$driver_net eq "NULL"} {
        set driver_net [odb::dbNet_create $block [free_name $block net [$driver getName]_[[$output getMTerm] getName]]]
        $driver_output connect $driver_net
      }
      connect_group $block $driver_net $group_loads [$driver getName] $inverter_master
      lassign [lindex $places $group] x y
      puts $report [format "%s\t%s\t%d\t%.2f\t%.2f" $name [$driver getName] [llength $group_loads] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    incr copied [expr {$count - 1}]
  }

  # The copies' inputs are joined last, since rewiring a later flop of the round can
  # replace the net before an earlier one's data pin.
  foreach pair $pending {
    lassign $pair copy inst
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SI" && [$pin getNet] ne "NULL"} {
        [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
  }
  estimate_parasitics -placement
}
close $report
if {$round > $copy_rounds} {
  utl::error FLW 84 "flop outputs still over $loads_max loads after $copy_rounds rounds of copies"
}
utl::info FLW 85 "flop copies: $copied copies added, report in $::env(REPORTS_DIR)/flop_copies.rpt"
