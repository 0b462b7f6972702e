# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M8 runs east to west across the blocks' M7 straps, and M9 north to south over it, with
# its straps as the top's supply pins. Every block strap is crossed by eight or nine M8
# straps of its own net.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.8

# The default via array between M8 and M9 breaks the cut spacing, so the cuts are
# spread to 114 nm.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# BLOCKS
# The blocks' supply pins are their M7 straps, joined from M8 through V7 alone.
set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend block_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells [lsort -unique $block_masters]
add_pdn_connect -grid blocks -layers {M7 M8}

pdngen
