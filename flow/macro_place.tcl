# SRAM placement, west to east along the data flow

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Index in brackets after the given scope, as in g_bank[12], which the
# database keeps escaped (g_bank\[12\])
proc index_in {inst scope} {
  if {![regexp "${scope}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> index]} {
    error "macro_place: [$inst getName] has no ${scope}\[N\] in its name"
  }
  return $index
}

proc sorted_by_index {insts scope} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [index_in $inst $scope] $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

proc snap {value step} {
  return [expr {floor($value / $step + 0.5) * $step}]
}

proc place_on_grid {inst x y orientation} {
  global site_width track_pitch
  set x [snap $x $site_width]
  set y [snap $y $track_pitch]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]

# Macros sit on the site grid in x and on the M4 track grid in y, where
# their pins are.
global site_width track_pitch
set site_width 0.054
set track_pitch 0.048

set demand [sorted_by_index [macros_of fakeram7_256x32] g_ram]
set banks [sorted_by_index [macros_of fakeram7_64x21] g_bank]
set store [macros_of fakeram7_64x256]
if {[llength $demand] != 4 || [llength $banks] != 16 || [llength $store] != 1} {
  error "macro_place: expected 4 demand macros, 16 banks and 1 store, found\
    [llength $demand], [llength $banks] and [llength $store]"
}

# Demand macros
# Two columns of two, pins facing east (MY). Each column is one set, rows
# 0 to 15 above rows 16 to 31. The report registers take the band between
# the west pins and the first column, and the first column's pins use the
# channel between the columns.
set demand_master [[lindex $demand 0] getMaster]
set demand_width [expr {[$demand_master getWidth] / double($dbu)}]
set demand_height [expr {[$demand_master getHeight] / double($dbu)}]
set west_band 6.5
set demand_channel 10.0

# Stacked macros stand two M4 tracks apart. Abutted, the lower pin of the
# upper macro sat closer to the lower macro's edge shapes than the M4
# spacing allows.
set stack_gap [expr {2 * $track_pitch}]
set demand_pitch [expr {ceil($demand_height / $track_pitch) * $track_pitch + $stack_gap}]
set demand_bottom [expr {$core_y1 + ($core_height - $demand_pitch - $demand_height) / 2}]
foreach {index column row} {0 0 1  1 0 0  2 1 1  3 1 0} {
  set x [expr {$core_x1 + $west_band + $column * ($demand_width + $demand_channel)}]
  set y [expr {$demand_bottom + $row * $demand_pitch}]
  place_on_grid [lindex $demand $index] $x $y MY
}

# Working banks
# Two columns of eight on either side of the flag and matching array. Banks
# 0 to 7 are mirrored (MY) so that both columns face the array with their
# pins. Each column's centre is put midway between a VDD and a VSS feed
# column, which lie FEED_PITCH / 2 apart from FEED_OFFSET on.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set feed_step [expr {$::env(FEED_PITCH) / 2.0}]
set first_midpoint [expr {$core_x1 + $::env(FEED_OFFSET) + $feed_step / 2}]

# Banks are stacked on a whole number of M4 tracks, so that every bank's
# pins stay on track, with the same gap as the demand macros.
set bank_pitch [expr {ceil($bank_height / $track_pitch) * $track_pitch + $stack_gap}]
set column_height [expr {7 * $bank_pitch + $bank_height}]
set bank_bottom [expr {$core_y1 + ($core_height - $column_height) / 2}]

foreach {first fraction orientation} {0 0.33 MY  8 0.64 R0} {
  set target [expr {$core_x1 + $fraction * $core_width}]
  set center [expr {$first_midpoint + round(($target - $first_midpoint) / $feed_step) * $feed_step}]
  for {set bank 0} {$bank < 8} {incr bank} {
    set x [expr {$center - $bank_width / 2}]
    set y [expr {$bank_bottom + (7 - $bank) * $bank_pitch}]
    place_on_grid [lindex $banks [expr {$first + $bank}]] $x $y $orientation
  }
}

# Schedule store
# North-east corner, pins facing west toward play-out and the array
set store [lindex $store 0]
set store_width [expr {[[$store getMaster] getWidth] / double($dbu)}]
set store_height [expr {[[$store getMaster] getHeight] / double($dbu)}]
set x [expr {floor(($core_x2 - $store_width) / $site_width) * $site_width}]
set y [expr {floor(($core_y2 - $store_height) / $track_pitch) * $track_pitch}]
place_on_grid $store $x $y R0

foreach inst [concat $demand $banks [list $store]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
