# Metal-only repair of the routing markers that sign-off's routing check
# finds on the post-route ECO's database and the router did not report.
# The nets listed in FIX_NETS lose their wires and are routed again, in
# global and detailed routing; no cell is added, removed, resized or moved.
# Every other net keeps its wires and loses its guide, so that the router
# routes only the listed nets.

source $::env(SCRIPTS_DIR)/util.tcl

foreach name {FIX_SOURCE FIX_NETS FIX_ROUTE_ITERATIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "route_fix: $name is not set"
  }
}

if {[env_var_exists_and_non_empty PLATFORM_TCL]} {
  source $::env(PLATFORM_TCL)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FIX_SOURCE)/6_1_fill.odb
read_sdc $::env(FIX_SOURCE)/6_1_fill.sdc
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

set channel [open $::env(FIX_NETS)]
set names {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  lappend names $line
}
close $channel
if {$names eq {}} {
  error "route_fix: $::env(FIX_NETS) lists no net"
}

global_route -start_incremental
set fixed [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_fix: net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "route_fix: net $name has no wire"
  }
  odb::dbWire_destroy $wire
  dict set fixed $name $net
  puts "route_fix: $name is routed again"
}
global_route -end_incremental

# As in the post-route ECO (flow/eco.tcl), only the rerouted nets keep a
# guide, and the other nets' non-default rules are lifted meanwhile.
set rules {}
foreach net [$block getNets] {
  if {[dict exists $fixed [$net getName]]} continue
  $net clearGuides
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
set drc_report $::env(REPORTS_DIR)/6_0_route_fix_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(FIX_ROUTE_ITERATIONS) -verbose 1
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
set markers [drt::detailed_route_num_drvs]
foreach name [dict keys $fixed] {
  if {[[dict get $fixed $name] getWire] eq "NULL"} {
    error "route_fix: net $name was not routed"
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "route_fix: the cell count changed ($cells_before to [llength [$block getInsts]])"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
puts "route_fix: [dict size $fixed] nets routed again, $markers markers left"
if {$markers > 0} {
  error "route_fix: $markers markers left ($drc_report)"
}
