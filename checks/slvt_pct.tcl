# Share of SLVT cells among the logic cells of the final database

set name slvt_pct
set limit 35.0
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow/results/asap7/gully_sched/base"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]

proc fail {reason} {
  puts "FAIL $::name: $reason"
  exit 1
}

if {![file readable $odb]} {
  fail "$odb is missing or unreadable"
}
read_db $odb

# Logic cells
# Fill and decap cells (CORE SPACER in the kit's LEF), well taps and the
# SRAMs carry no logic, so they count on neither side. Tie cells count.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "no logic cells in $odb"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "FIGURE %s %.2f" $name $share]
if {$share > $limit} {
  fail [format "%d of %d logic cells are SLVT (%.2f%%), limit %.0f%%" $slvt $cells $share $limit]
}
puts "PASS $name"
