# Floorplan copy filled past the utilization band, for check-floorplan-bad

set source_odb $::env(FLOORPLAN_ODB)
set out_odb $::env(OVERFILL_ODB)
set figure $::env(OVERFILL_PCT)

read_db $source_odb
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Area as check_floorplan.tcl counts it, well taps left out
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# Unplaced buffers make up the difference
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL"} {
  puts "FAIL overfill: no BUFx2_ASAP7_75t_R master in $source_odb"
  exit 1
}
set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil(($figure / 100.0 * $core_area - $area) / $cell_area))}]
if {$count <= 0} {
  puts "FAIL overfill: $source_odb already fills [format %.2f [expr {100.0 * $area / $core_area}]]%"
  exit 1
}
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master overfill_$index
}
set area [expr {$area + $count * $cell_area}]
puts [format "overfill: %d buffers added, %.2f%% of the core" $count [expr {100.0 * $area / $core_area}]]
write_db $out_odb
