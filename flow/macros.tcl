# MACRO ROW
# One row along the north core edge, eight facing pairs from west to east, in bank order
# unless MACRO_PAIR_ORDER gives another. In pair b the buffer-0 macro is mirrored (pins
# east) and the buffer-1 macro is not (pins west), with bank b's channel between them.
# Pairs abut back to back.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_buffer\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} [$inst getName] -> buffer bank]} {
    utl::error FLW 10 "macro [$inst getName] names no buffer and bank"
  }
  set macro($buffer,$bank) $inst
}
if {[array size macro] != 16} {
  utl::error FLW 11 "found [array size macro] macros, expected 16 (two buffers of eight banks)"
}

set master [$macro(0,0) getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Channels take what the core leaves, 10 to 14 um, and the row is centred.
set site 0.054
set spare [expr {$core_right - $core_left - 16 * $width}]
set channel [expr {min(14.0, floor($spare / 8 / $site) * $site)}]
if {$channel < 10.0} {
  utl::error FLW 12 "the core leaves [format %.2f $channel] um channels, less than 10 um"
}
set row_width [expr {16 * $width + 8 * $channel}]
set row_left [expr {$core_left + floor(($core_right - $core_left - $row_width) / 2 / $site) * $site}]
set row_bottom [expr {$core_top - $height}]

set pair_order {0 1 2 3 4 5 6 7}
if {[info exists ::env(MACRO_PAIR_ORDER)]} {
  set pair_order $::env(MACRO_PAIR_ORDER)
}
if {[lsort -integer $pair_order] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 14 "MACRO_PAIR_ORDER $pair_order does not name each bank 0 to 7 once"
}

for {set slot 0} {$slot < 8} {incr slot} {
  set bank [lindex $pair_order $slot]
  set pair_left [expr {$row_left + $slot * (2 * $width + $channel)}]
  place_macro -macro_name [$macro(0,$bank) getName] -location [list $pair_left $row_bottom] -orientation MY -exact
  place_macro -macro_name [$macro(1,$bank) getName] -location [list [expr {$pair_left + $width + $channel}] $row_bottom] -orientation R0 -exact
  $macro(0,$bank) setPlacementStatus FIRM
  $macro(1,$bank) setPlacementStatus FIRM
}

utl::info FLW 13 "macro row from [format %.3f $row_left] um, channels [format %.3f $channel] um"
