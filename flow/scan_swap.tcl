# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive, with SE on scan_en and SI left open
# for the stitching after placement. The synchronizer stages stay plain flops, and the
# reset synchronizers' flops have no scan twin. Spare cells (spare_*) are left alone.
set db [ord::get_db]
set block [ord::get_db_block]
set synchronizer {\.u_\w+_sync\.(first|second|third)_q}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 1 "scan_en has no net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} $master -> drive vt] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[regexp $synchronizer [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # The masters differ in pins, so the flop is rebuilt under its own name.
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

if {$kept == 0} {
  utl::error FLW 3 "no synchronizer flops found by $synchronizer"
}
utl::info FLW 4 "scan swap: $swapped flops to SDFH, $kept synchronizer flops kept"

# The rebuilt flops have dropped out of the exceptions that named them, so the
# constraints are read again.
read_sdc $::env(CFU_SDC)
