proc pin_arrival {name} {
  get_property [get_pins $name] arrival_max_rise
}

# Latency of clk at a pin at the slow corner, midway between early and late, as the port
# budgets count it
proc clock_latency {name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $name]]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 56 "no arrival of clk at $name"
  }
  expr {($early + $late) / 2}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

# The gate in front of a macro clock pin, through the buffers that the tree builder may
# have put behind it
proc macro_gate {macro} {
  set driver [net_driver [[$macro findITerm clk] getNet]]
  while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 52 "the clock pin of [$macro getName] is not driven by a clock gate"
  }
  return [$driver getInst]
}

# Tree nets above a gate, with the buffer that drives each, up to the given number of levels
proc tree_levels {gate levels} {
  set found {}
  set net [[$gate findITerm CLK] getNet]
  while {[llength $found] <= $levels && $net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend found [list $net [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $found
}

# Moves each gate up its branch of the register tree, by whole levels of buffers, to the
# net that brings its macro clock pin nearest the target. A move loads the upper nets and
# shifts the registers' mean, so further rounds choose again from the new arrivals.
proc hang_macro_gates {macros lead levels rounds} {
  foreach macro $macros {
    set branch($macro) [lmap choice [tree_levels [macro_gate $macro] $levels] {lindex $choice 0}]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set target [expr {[mean_clock_arrival clk slow] - $lead}]
    set moves {}
    foreach macro $macros {
      set clock_pin [[macro_gate $macro] findITerm CLK]
      set latency [clock_latency "[$macro getName]/clk"]
      set here [pin_arrival "[[[net_driver [$clock_pin getNet]] getInst] getName]/Y"]
      set best [list [expr {abs($latency - $target)}] [$clock_pin getNet]]
      foreach net $branch($macro) {
        set there [pin_arrival "[[[net_driver $net] getInst] getName]/Y"]
        set cost [expr {abs($latency + $there - $here - $target)}]
        if {$cost < [lindex $best 0]} {
          set best [list $cost $net]
        }
      }
      lappend moves $clock_pin [lindex $best 1]
    }
    foreach {clock_pin net} $moves {
      if {[$clock_pin getNet] ne $net} {
        $clock_pin disconnect
        $clock_pin connect $net
      }
    }
    estimate_parasitics -placement
  }
}

proc report_macro_clocks {macros lead} {
  set mean [mean_clock_arrival clk slow]
  set worst 0.0
  foreach macro $macros {
    set gate [macro_gate $macro]
    set pin "[$macro getName]/clk"
    set arrival [clock_latency $pin]
    set slew [get_property [get_pins $pin] slew_max]
    set worst [expr {max($worst, abs($arrival - $mean + $lead))}]
    puts [format "macro clock %-50s on %-22s arrival %6.1f ps (%+5.1f from the registers) slew %5.1f ps" $pin [[[$gate findITerm CLK] getNet] getName] $arrival [expr {$arrival - $mean}] $slew]
  }
  utl::info FLW 54 [format "registers' mean arrival %.1f ps, macro clock pins within %.1f ps of %.0f ps before it" $mean $worst $lead]
}
