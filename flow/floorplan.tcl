# Core outline: derived from the netlist, fixed in flow/config.mk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Each flop counts at the area of the scan flop that replaces it after the
# floorplan (scan_replace.tcl), so the core holds the utilization with scan.
set netlist_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive threshold]} {
    set scan_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$threshold"]
    if {$scan_master eq "NULL"} {
      error "floorplan: no scan twin for [$master getName]"
    }
    set master $scan_master
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set netlist_area [expr {$netlist_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}

# The outline at the target utilization and aspect, snapped to sites and
# rows, as this netlist gives it. The core that the flow uses is the one
# fixed in flow/config.mk (FLOORPLAN_CORE_SIZE), derived the same way; this
# netlist is reported against it.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set derived_area [expr {$netlist_area / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]
set derived_width [expr {sqrt($derived_area * $::env(FLOORPLAN_ASPECT))}]
set derived_height [expr {$derived_width / $::env(FLOORPLAN_ASPECT)}]
set derived_width [expr {round($derived_width / $site_width) * $site_width}]
set derived_height [expr {round($derived_height / $row_height) * $row_height}]
puts [format "Floorplan: derived core %.3f x %.3f um at %s%% and %s:1" $derived_width $derived_height \
  $::env(FLOORPLAN_UTILIZATION) $::env(FLOORPLAN_ASPECT)]

lassign $::env(FLOORPLAN_CORE_SIZE) core_width core_height

# The margin is a whole number of sites and rows, and 2.16 um keeps the core
# corner on the M4 and M5 track grids as well.
set margin 2.16
set core_x1 $margin
set core_y1 $margin
set core_x2 [expr {$margin + $core_width}]
set core_y2 [expr {$margin + $core_height}]
set die_x2 [expr {$core_x2 + $margin}]
set die_y2 [expr {$core_y2 + $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x2 $die_y2]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x1 $core_y1 $core_x2 $core_y2]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (aspect %.3f),\
  utilization %.2f%%" [expr {$netlist_area - $macro_area}] $macro_area $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {100.0 * $netlist_area / ($core_width * $core_height)}]]
