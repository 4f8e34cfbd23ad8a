# Cell and macro area over the core area at floorplan

set name utilization_pct
set target 52.0
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow/results/asap7/gully_sched/base"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/2_floorplan.odb"}]

proc fail {reason} {
  puts "FAIL $::name: $reason"
  exit 1
}

if {![file readable $odb]} {
  fail "$odb is missing or unreadable"
}
read_db $odb
set block [ord::get_db_block]

# Cell and macro area
# Well taps and fill are physical only and stay out of the sum, as they
# are out of the area that sets the outline.
set area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$area == 0 || $core_area == 0} {
  fail "no cells or no core area in $odb"
}

# The specification gives 52%, so any figure that rounds to 52 passes.
set utilization [expr {100.0 * $area / $core_area}]
set shown [format %.1f $utilization]
puts "FIGURE $name $shown"
if {$shown < $target - 0.5 || $shown > $target + 0.5} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  fail [format "%s%% of the %.3f x %.3f um core (%d macros), target %.0f%% (51.5 to 52.5)" \
    $shown [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}] $macros $target]
}
puts "PASS $name"
