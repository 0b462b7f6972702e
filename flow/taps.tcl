# TAPS
# Rows are cut 2 um clear of the macros. Every row piece, the short ones in the channels
# included, gets a tap at each end and one every 25 um.
set tap $::env(TAP_CELL_NAME)
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ROW CHECK
set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap} {
    set box [$inst getBBox]
    lappend tap_x([$box yMin]) [$box xMin]
    incr taps
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[info exists tap_x([$box yMin])]} {
    foreach x $tap_x([$box yMin]) {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    incr bare
  }
}
if {$bare} {
  utl::error FLW 30 "$bare row pieces have no tap"
}
utl::info FLW 31 "$taps taps in [llength [$block getRows]] row pieces"
