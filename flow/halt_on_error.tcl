source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED RELEASE LAYOUT
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(CFU_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set record_dir $::env(RESULTS_DIR)

proc stop {text} {
  utl::error FLW 170 "halt_on_error: $text"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stop "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# The cell that drives a net, or an empty string for a port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc is_buffer {inst} {
  return [expr {$inst ne "" && [regexp {^BUF\w*_ASAP7_75t_} [master_of $inst]]}]
}

# The net in front of a chain of buffers
proc behind_buffers {net} {
  while {[is_buffer [driver_of $net]]} {
    set net [pin_net [driver_of $net] A]
  }
  return $net
}

# An input port's net after its input and hold buffers, where the logic reads it
proc port_logic_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    stop "no port $port"
  }
  set net [$bterm getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [pin_net [[lindex $loads 0] getInst] Y]
  }
}

# The other nets of the AND leg of a complex gate that holds the input on NET (pins A1,
# A2 and A3 form leg A, and so on; a single-letter pin is a leg of its own)
proc leg_partners {inst net} {
  set leg ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
      set leg [string index [[$iterm getMTerm] getName] 0]
    }
  }
  if {$leg eq ""} {
    stop "[$inst getName] has no input on [$net getName]"
  }
  set partners {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [string index $pin 0] eq $leg && [$iterm getNet] ne $net
        && [lsearch -exact $partners [$iterm getNet]] < 0} {
      lappend partners [$iterm getNet]
    }
  }
  return $partners
}

proc net_names {nets} {
  return [lmap net $nets {$net getName}]
}

# ENABLE AND ITS LOAD DECODE
# The release's ENABLE register, its next-state gate behind the hold buffer, and the nets
# of that gate's legs: the write data of bit 0 with the load strobe (a CONTROL write, and
# in cfu the reset with it), ENABLE's Q with the inverted strobe, and the reset.
set enable [find_inst {u_regs.enable_q$_DFFE_PP_}]
set fresh [find_inst {u_regs.fresh_q$_DFFE_PP_}]
set error [find_inst {u_regs.error_q$_DFFE_PP_}]
set read0 [find_inst {u_regs.reg_rdata_q[0]$_SDFF_PP0_}]
set read1 [find_inst {u_regs.reg_rdata_q[1]$_SDFF_PP0_}]
set reset_sync [find_inst {u_cfg_reset_sync.stage_q[2]$_DFF_PN1_}]

set enable_d [pin_net $enable D]
set enable_gate [driver_of [behind_buffers $enable_d]]
set enable_qn [pin_net $enable QN]
set enable_q ""
foreach iterm [$enable_qn getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {^INV} [master_of $inst]]
      && [lsearch -exact [input_nets $enable_gate] [pin_net $inst Y]] >= 0} {
    set enable_q [pin_net $inst Y]
  }
}
if {$enable_q eq ""} {
  stop "no inverter of ENABLE's QN feeds [$enable_gate getName]"
}

set write_data0 [port_logic_net {reg_wdata[0]}]
set write_data1 [port_logic_net {reg_wdata[1]}]
set load [leg_partners $enable_gate $write_data0]
set hold [leg_partners $enable_gate $enable_q]
if {[llength $load] != 1 || [llength $hold] != 1} {
  stop "legs of [$enable_gate getName]: load [net_names $load], hold [net_names $hold]"
}

# The reset synchronizer's QN is low in reset, and its inverter gives the reset itself.
set reset_n [pin_net $reset_sync QN]
set reset ""
foreach iterm [$reset_n getITerms] {
  if {[$iterm isInputSignal] && [regexp {^INV} [master_of [$iterm getInst]]]} {
    set reset [pin_net [$iterm getInst] Y]
  }
}
if {$reset eq "" || [lsearch -exact [input_nets $enable_gate] $reset] < 0} {
  stop "the configuration reset does not reach [$enable_gate getName]"
}
set fresh_n [pin_net $fresh QN]
set error_n [pin_net $error QN]

# READ DATA BIT 1
# Every leg of bit 1's read gate carries the read strobe. Its two-input leg C takes the
# new term. The CONTROL decode is the rest of the leg that gates ENABLE's Q into bit 0, in
# bit 0's read cone, less the read strobe and its buffers.
set read1_gate [driver_of [behind_buffers [pin_net $read1 D]]]
set strobe [pin_net $read1_gate C1]
foreach pin {A1 B1} {
  if {[pin_net $read1_gate $pin] ne $strobe} {
    stop "[$read1_gate getName]/$pin is not the read strobe [$strobe getName]"
  }
}
set read1_c2 [pin_net $read1_gate C2]
if {[llength [$read1_c2 getITerms]] != 2} {
  stop "[$read1_c2 getName] has other loads than [$read1_gate getName]"
}

set decode {}
set frontier [list [driver_of [behind_buffers [pin_net $read0 D]]]]
for {set depth 0} {$depth < 4 && $decode eq {}} {incr depth} {
  set next {}
  foreach inst $frontier {
    if {[lsearch -exact [input_nets $inst] $enable_q] >= 0} {
      foreach net [leg_partners $inst $enable_q] {
        if {[behind_buffers $net] ne $strobe} {
          lappend decode $net
        }
      }
      break
    }
    foreach net [input_nets $inst] {
      set source [driver_of $net]
      if {$source ne "" && ![regexp {^(SDF|DFF)} [master_of $source]]} {
        lappend next $source
      }
    }
  }
  set frontier $next
}
if {[llength $decode] < 1 || [llength $decode] > 2} {
  stop "CONTROL decode in bit 0's read cone: [net_names $decode]"
}

# REVISION BIT
# Revision 3 sets bit 0 of the field (ID bit 4), which moves from the low to the high tie
# cell of its pair.
set revision_low [find_inst {u_regs.u_revision.g_bit[0].u_low}]
set revision_high [find_inst {u_regs.u_revision.g_bit[0].u_high}]
set revision_net [pin_net $revision_low L]
set revision_open [pin_net $revision_high H]
if {[llength [$revision_open getITerms]] != 1} {
  stop "revision bit 0 is already high"
}

utl::info FLW 171 "halt_on_error: ENABLE D [$enable_d getName] from [$enable_gate getName] ([master_of $enable_gate]),\
  load [net_names $load], hold [net_names $hold], write data [$write_data0 getName] [$write_data1 getName],\
  reset [$reset getName] and [$reset_n getName], fresh and error QN [$fresh_n getName] [$error_n getName]"
utl::info FLW 172 "halt_on_error: bit 1 read gate [$read1_gate getName], strobe [$strobe getName],\
  leg C input [$read1_c2 getName], CONTROL decode [net_names $decode], revision net [$revision_net getName]"

# SPARE CELLS
# Each group of new cells comes from the cluster nearest to the logic it joins, among
# those with the kinds it needs. A cluster's spares are taken in name order, and its
# configuration-domain flops are those whose clock is a leaf of cfg_clk.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return [expr {![info exists ::used([$inst getName])]}]
}

proc take_spares {anchor kinds} {
  lassign [$anchor getLocation] ax ay
  set best ""
  foreach cluster [lsort -dictionary [array names ::cluster_insts]] {
    set chosen {}
    foreach kind $kinds {
      set found ""
      foreach name [lsort -dictionary $::cluster_insts($cluster)] {
        set inst [$::block findInst $name]
        if {[regexp "^spare_c\\d+_${kind}_\\d+$" $name] && [spare_free $inst]
            && [lsearch -exact $chosen $inst] < 0} {
          if {$kind eq "sdfh" && ![string match *cfg_clk* [[pin_net $inst CLK] getName]]} {
            continue
          }
          set found $inst
          break
        }
      }
      if {$found eq ""} {
        set chosen {}
        break
      }
      lappend chosen $found
    }
    if {$chosen eq {}} {
      continue
    }
    lassign $::cluster_centre($cluster) cx cy
    set distance [expr {abs($cx - $ax) + abs($cy - $ay)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $chosen
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stop "no cluster holds [join $kinds {, }]"
  }
  foreach inst $best {
    set ::used([$inst getName]) 1
  }
  return $best
}

foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} {
    lappend cluster_insts($cluster) [$inst getName]
  }
}
foreach cluster [array names cluster_insts] {
  set sx 0
  set sy 0
  foreach name $cluster_insts($cluster) {
    set box [[$block findInst $name] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $cluster_insts($cluster)]
  set cluster_centre($cluster) [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

lassign [take_spares $enable {sdfh inv inv ao32 and2 or2 or2 oa21}] \
  halt_flop halt_inverter next_inverter halt_mux halt_reset keep_halt keep_status enable_gate_new
lassign [take_spares $read1_gate {ao32}] read_leg

# RECONNECTION
# Every net that changes is noted with its pins before and after, and loses its wires so
# that the router routes it again. dont_touch comes off exactly the cells and nets used.
set changed [dict create]
set record {}

proc note_net {net} {
  if {![dict exists $::changed [$net getName]]} {
    dict set ::changed [$net getName] [list $net [lsort [lmap iterm [$net getITerms] {$iterm getName}]]]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend ::cleared_nets [$net getName]
    }
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  note_net $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::cleared_insts [$inst getName]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_net $old
    $iterm disconnect
  }
  note_net $net
  $iterm connect $net
  lappend ::record [list [$inst getName] [master_of $inst] $pin \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc release {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::cleared_insts [$inst getName]
  }
  set old [$iterm getNet]
  note_net $old
  $iterm disconnect
  lappend ::record [list [$inst getName] [master_of $inst] $pin [$old getName] -]
}

set cleared_insts {}
set cleared_nets {}

# HALT_ON_ERROR register: loads bit 1 of a CONTROL write, holds otherwise, and is cleared
# by the configuration reset through an AND on D, since the scan flop has no reset pin.
set halt_qn [new_net halt_on_error_qn]
set halt [new_net halt_on_error]
set halt_next [new_net halt_on_error_next]
set halt_d [new_net halt_on_error_d]
connect $halt_flop QN $halt_qn
connect $halt_inverter A $halt_qn
connect $halt_inverter Y $halt
connect $halt_mux A1 [lindex $load 0]
connect $halt_mux A2 $write_data1
connect $halt_mux A3 $write_data1
connect $halt_mux B1 [lindex $hold 0]
connect $halt_mux B2 $halt
connect $halt_mux Y $halt_next
connect $halt_reset A $halt_next
connect $halt_reset B $reset_n
connect $halt_reset Y $halt_d
connect $halt_flop D $halt_d

# ENABLE: its next state is kept only while the next HALT_ON_ERROR (that of a CONTROL write
# in the same cycle), the live flag or the error flag is low, or in reset, so the halt
# clears it ahead of the write's ENABLE bit.
set halt_next_n [new_net halt_on_error_next_n]
set keep_halt_net [new_net halt_on_error_keep_halt]
set keep_status_net [new_net halt_on_error_keep_status]
set enable_next [new_net halt_on_error_enable_d]
connect $next_inverter A $halt_next
connect $next_inverter Y $halt_next_n
connect $keep_halt A $halt_next_n
connect $keep_halt B $reset
connect $keep_halt Y $keep_halt_net
connect $keep_status A $fresh_n
connect $keep_status B $error_n
connect $keep_status Y $keep_status_net
connect $enable_gate_new A1 $keep_halt_net
connect $enable_gate_new A2 $keep_status_net
connect $enable_gate_new B $enable_d
connect $enable_gate_new Y $enable_next
connect $enable D $enable_next

# CONTROL read: bit 1 reads HALT_ON_ERROR on the leg that the read strobe gates.
set read_c2 [new_net halt_on_error_read]
connect $read_leg A1 [lindex $decode 0]
connect $read_leg A2 [lindex [concat [lrange $decode 1 end] [list $halt]] 0]
connect $read_leg A3 $halt
connect $read_leg B1 $read1_c2
connect $read_leg B2 $read1_c2
connect $read_leg Y $read_c2
connect $read1_gate C2 $read_c2

# Revision 3: the two tie cells of bit 0 swap their nets, so the bit's load moves to the
# high cell and the low cell keeps the open net.
release $revision_high H
connect $revision_low L $revision_open
connect $revision_high H $revision_net

# CHECKS
# Each new net has exactly one driver and at least one load, and no tapped net exceeds
# the fanout limit.
dict for {name entry} $changed {
  set net [lindex $entry 0]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    incr drivers
  }
  if {$drivers != 1} {
    stop "net $name has $drivers drivers after the change"
  }
  if {$loads > 24} {
    stop "net $name has $loads loads after the change"
  }
}

# ROUTING
# Only the changed nets are routed again. The cells, their places and the fill stay.
global_route -start_incremental
dict for {name entry} $changed {
  set net [lindex $entry 0]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 173 "halt_on_error: [dict size $changed] nets to route again"
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/halt_on_error_drc.rpt -verbose 1
global_connect
check_placement

# The cells and nets used keep dont_touch from here on, as the other spares do.
foreach name [lsort -unique $cleared_insts] {
  [$block findInst $name] setDoNotTouch 1
}
foreach name [lsort -unique $cleared_nets] {
  [$block findNet $name] setDoNotTouch 1
}

# RECORD
set file [open $record_dir/halt_on_error_changes.tsv w]
puts $file [join {cell master pin before after} \t]
foreach row $record {
  puts $file [join $row \t]
}
close $file
set file [open $record_dir/halt_on_error_nets.tsv w]
puts $file [join {net pins_before pins_after} \t]
dict for {name entry} $changed {
  lassign $entry net before
  set after [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  puts $file [join [list $name [llength $before] [llength $after]] \t]
}
close $file
# The spare flop and the RTL register it now holds, for the equivalence check's copy
set file [open $record_dir/halt_on_error_registers.txt w]
puts $file "[$halt_flop getName] u_regs.halt_q"
close $file
utl::info FLW 174 "halt_on_error: dont_touch cleared on cells [lsort -unique $cleared_insts] and nets [lsort -unique $cleared_nets]"

# RESULT
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
