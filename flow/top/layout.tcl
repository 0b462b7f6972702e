set scripts [file dirname [info script]]
source $scripts/floorplan.tcl
source $scripts/pdn.tcl
source $scripts/pins.tcl
source $scripts/route.tcl
