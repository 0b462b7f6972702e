# POWER RECOVERY
# Combinational LVT cells on paths with slack to spare become their RVT twins, which
# have the same footprint and pins, so no wire changes. Flops, clock gates and the
# clock network stay LVT. Rounds swap from the largest slack down; a swapped cell
# whose paths then fall below the margin goes back to LVT. Spare cells stay LVT, since
# they have no path and the base layers must not change under them.
set recovery_margin [expr {[info exists ::env(RECOVERY_MARGIN)] ? $::env(RECOVERY_MARGIN) : 60.0}]
set recovery_rounds {400 250 160 100 60 30}
set recovery_block [ord::get_db_block]
set recovery_db [ord::get_db]

proc recovery_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
  }
  return $slack
}

proc recovery_swap {inst from to} {
  set master [$inst getMaster]
  set twin [string replace [$master getName] end-[expr {[string length $from] - 1}] end $to]
  replace_cell [$inst getName] $twin
}

# candidates
set recovery_candidates {}
foreach inst [$recovery_block getInsts] {
  set master [$inst getMaster]
  if {![string match *_ASAP7_75t_L [$master getName]] || [$master isSequential] || [$master getType] ne "CORE"
      || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[$recovery_db findMaster [string range [$master getName] 0 end-1]R] eq "NULL"} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {!$on_clock} {
    lappend recovery_candidates $inst
  }
}
set recovery_start [worst_slack -max]
utl::info FLW 70 [format "Power recovery: %d LVT candidates, margin %.0f ps, setup WNS %.1f ps" \
  [llength $recovery_candidates] $recovery_margin $recovery_start]

# swap rounds
set recovery_swapped {}
foreach offset $recovery_rounds {
  set threshold [expr {$recovery_margin + $offset}]
  set batch {}
  set remaining {}
  foreach inst $recovery_candidates {
    if {[recovery_slack $inst] >= $threshold} {
      lappend batch $inst
    } else {
      lappend remaining $inst
    }
  }
  foreach inst $batch {
    recovery_swap $inst L R
  }
  set recovery_candidates $remaining
  lappend recovery_swapped {*}$batch
  utl::info FLW 71 [format "Power recovery: %d cells at %.0f ps or more, setup WNS %.1f ps" \
    [llength $batch] $threshold [worst_slack -max]]
}

# paths below the margin
# The floor is the margin, or the slack before recovery where that was lower already.
set recovery_floor [expr {min($recovery_margin, $recovery_start)}]
for {set pass 1} {$pass <= 8} {incr pass} {
  set reverted {}
  set kept {}
  foreach inst $recovery_swapped {
    if {[recovery_slack $inst] < $recovery_floor} {
      lappend reverted $inst
    } else {
      lappend kept $inst
    }
  }
  if {![llength $reverted]} {
    break
  }
  foreach inst $reverted {
    recovery_swap $inst R L
  }
  set recovery_swapped $kept
  utl::info FLW 72 [format "Power recovery: %d cells back to LVT, setup WNS %.1f ps" \
    [llength $reverted] [worst_slack -max]]
}
utl::info FLW 73 [format "Power recovery: %d cells RVT, setup WNS %.1f ps (%.1f ps before)" \
  [llength $recovery_swapped] [worst_slack -max] $recovery_start]
