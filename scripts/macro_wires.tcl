read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)\w*_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc hop {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Longest length forward from an output pin through logic to the macro pins it reaches
proc to_macros {iterm depth} {
  set longest -1
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    set length [hop $iterm $load]
    if {[$master isBlock]} {
      set longest [expr {max($longest, $length)}]
    } elseif {$depth > 0 && ![regexp {^(S?DF|ICG)} [$master getName]] && [$inst getFirstOutput] ne "NULL"} {
      set further [to_macros [$inst getFirstOutput] [expr {$depth - 1}]]
      if {$further >= 0} {
        set longest [expr {max($longest, $length + $further)}]
      }
    }
  }
  return $longest
}

# Longest length forward from an output pin to the registers it reaches
proc forward_length {iterm} {
  set longest 0
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set length [hop $iterm $load]
    set inst [$load getInst]
    if {[repeater $inst]} {
      set length [expr {$length + [forward_length [$inst getFirstOutput]]}]
    }
    set longest [expr {max($longest, $length)}]
  }
  return $longest
}

set write {}
set read {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_engine.u_writeback.even_hold*} $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend write [to_macros $iterm 8]
      }
    }
  }
  if {![[$inst getMaster] isBlock] || ![string match {*g_bank\[0\]*} $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^rd_out\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend read [forward_length $iterm]
    }
  }
}
if {![llength $write] || ![llength $read]} {
  utl::error FLW 96 "found [llength $write] write data registers and [llength $read] bank 0 read pins"
}
if {[lsearch -exact $write -1] >= 0} {
  utl::error FLW 95 "an even write data register reaches no macro within eight cells"
}
foreach {label values} [list "even write data registers to their farthest macro" $write "bank 0 read data to its registers" $read] {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "%s: %d starts, mean %.1f um, longest %.1f um" $label [llength $values] \
    [expr {$sum / [llength $values] / $dbu}] [expr {[tcl::mathfunc::max {*}$values] / $dbu}]]
}
