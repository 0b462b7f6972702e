# CLOCK ROUTING RULE
# The trunk and the upper levels of the tree are routed at double spacing. ASAP7's width
# tables have no double width on any layer (M4 allows 0.024 and then 0.12 um), so the
# router would write such wires at the least width anyway.
create_ndr -name clock_trunk -spacing *2

# CLOCK TRUNK
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  source $::env(DESIGN_DIR)/clock_trunk.tcl
}
