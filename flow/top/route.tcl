# ROUTING
# Signals stay on M2 to M7 as in the block. M8 and M9 carry only the grid.
set out $::env(TOP_OUT)
set_routing_layers -signal M2-M7
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 0

# UNROUTED NETS
set block [ord::get_db_block]
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
utl::info FLW 45 "$routed signal nets routed, [llength $unrouted] without wire"
if {[llength $unrouted]} {
  utl::error FLW 46 "nets without wire: [lrange $unrouted 0 9]"
}

write_def $out/$::env(TOP_DESIGN).def
