set spread_max 120.0 ;# ps
set corner SS
set macro fakeram_256x64
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {text} {
  puts "stage_slack: FAIL: $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
# A SPEF brings propagated clocks with it. STAGE_PROPAGATED=1 propagates them on a DEF
# that has its tree but no SPEF yet.
set def_file [setting STAGE_DEF]
set spef_file [setting STAGE_SPEF]
set sdc_file [setting STAGE_SDC $root/constraints/cfu_func.sdc]
set propagated [expr {$spef_file ne "" || [setting STAGE_PROPAGATED 0]}]
if {$def_file eq ""} {
  fail "STAGE_DEF names no layout"
}
foreach path [list $def_file $sdc_file $spef_file] {
  if {$path ne "" && ![file isfile $path]} {
    fail "$path does not exist"
  }
}
# The SDC holds scan_en low, as functional mode does, only where the layout flow's
# switch is unset.
unset -nocomplain ::env(SCAN_EN_FREE)

# DESIGN
source [file join [file dirname [info script]] load_layout.tcl]
puts "layout $def_file"
puts "constraints $sdc_file, clocks [expr {$propagated ? {propagated} : {ideal}}]"
puts "parasitics [expr {$spef_file ne "" ? $spef_file : {estimated from placement}}]"
puts "liberty at $corner for [join [lmap tag [lsort [dict keys $used]] {dict get $vt_names $tag}] {, }]"

# STAGES
# Each group is the register rank that ends a pipeline stage. The FP units have three
# stages, ended by stage1_*, stage2_* and y. A four-stage adder ends its first stage with
# swap_*, so a unit gets four ranks where its swap_ registers are present: the accumulator
# and the subtractor at eight lanes, the accumulator and the half-sum adder (tree level 3)
# at four.
set data_pins {}
set data_names {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {[string match */D $name]} {
    lappend data_pins $pin
    lappend data_names $name
  }
}
set units {
  "lane multiply"  {u_engine\.g_lane\[\d+\]\.u_lane\.u_multiply\.}
  "tree level 1"   {u_engine\.g_level1\[\d+\]\.u_node\.u_add\.}
  "tree level 2"   {u_engine\.g_level2\[\d+\]\.u_node\.u_add\.}
  "tree level 3"   {u_engine\.g_(?:level3\.u_node|halves)\.u_add\.}
  "accumulator"    {u_engine\.u_accumulator\.u_add\.}
  "subtract"       {u_engine\.u_row_tail\.u_subtract\.}
  "rsqrt multiply" {u_engine\.u_row_tail\.u_rsqrt\.u_multiply\.}
  "rsqrt add"      {u_engine\.u_row_tail\.u_rsqrt\.u_add\.}
  "scale"          {u_engine\.u_row_tail\.u_scale\.}
}
set stages {}
foreach {unit prefix} $units {
  set registers [list stage1_ stage2_ {y\[}]
  if {[lsearch -regexp $data_names "^${prefix}swap_"] >= 0} {
    set registers [linsert $registers 0 swap_]
  }
  set rank 0
  foreach register $registers {
    incr rank
    lappend stages "$unit stage $rank" "^$prefix$register"
  }
}

# ENDPOINT SLACK BY STAGE
foreach {stage pattern} $stages {
  set count($stage) 0
  set unconstrained($stage) {}
}
foreach pin $data_pins name $data_names {
  foreach {stage pattern} $stages {
    if {[regexp $pattern $name]} {
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slack > 1e20} {
        lappend unconstrained($stage) $name
      } else {
        incr count($stage)
        if {![info exists worst($stage)] || $slack < $worst($stage)} {
          set worst($stage) $slack
          set worst_pin($stage) $name
        }
      }
      break
    }
  }
}

# TABLE
set failures {}
puts ""
puts [format "%-24s %10s %10s  %s" stage "slack ps" endpoints "worst endpoint"]
foreach {stage pattern} $stages {
  if {[llength $unconstrained($stage)]} {
    lappend failures "$stage has [llength $unconstrained($stage)] unconstrained endpoints, such as [lindex $unconstrained($stage) 0]"
  }
  if {![info exists worst($stage)]} {
    if {![llength $unconstrained($stage)]} {
      lappend failures "$stage: no register endpoint matches $pattern"
    }
    puts [format "%-24s %10s %10d" $stage - 0]
    continue
  }
  puts [format "%-24s %10.1f %10d  %s" $stage $worst($stage) $count($stage) $worst_pin($stage)]
}

# RULES
if {[array size worst]} {
  set ranked [lsort -real -stride 2 -index 1 [array get worst]]
  lassign [lrange $ranked 0 1] low_stage low
  lassign [lrange $ranked end-1 end] high_stage high
  puts ""
  puts [format "worst %.1f ps (%s), best %.1f ps (%s), spread %.1f ps" $low $low_stage $high $high_stage [expr {$high - $low}]]
  foreach {stage slack} $ranked {
    if {$slack < 0} {
      lappend failures [format "%s: worst slack %.1f ps is negative" $stage $slack]
    } elseif {$slack - $low > $spread_max} {
      lappend failures [format "%s: %.1f ps above the worst stage, more than %.0f" $stage [expr {$slack - $low}] $spread_max]
    }
  }
}

foreach text $failures {
  puts "FAIL: $text"
}
if {[llength $failures]} {
  puts "stage_slack: [llength $failures] failures"
  exit 1
}
puts "stage_slack: pass"
