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

# The router can stop with DRT-1231 on a pin of a net that keeps its wires
# (seen on H7: the scan enable of a peel lane's flop). The stage then lists
# that pin's net here and runs again, up to two more times, routing it again
# with the others.
set access_file $::env(RESULTS_DIR)/6_0_route_fix_access.txt
set retry_file $::env(RESULTS_DIR)/6_0_route_fix.retry
file delete $retry_file
set access_nets {}
if {[file exists $access_file]} {
  set channel [open $access_file]
  set access_nets [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
}
foreach name $access_nets {
  if {$name ni $names} {
    lappend names $name
  }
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
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $drc_report -droute_end_iter $::env(FIX_ROUTE_ITERATIONS) -verbose 1
} message]
set route_log [utl::teeStringEnd]
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
if {$failed} {
  set access {}
  foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend access [[$iterm getNet] getName]
    }
  }
  set access [lsort -unique $access]
  if {$access eq {} || [llength [lsort -unique [concat $access_nets $access]]] == [llength $access_nets]} {
    error "route_fix: detailed routing failed: $message"
  }
  set channel [open $access_file a]
  puts $channel [join $access \n]
  close $channel
  set channel [open $retry_file w]
  puts $channel [join $access \n]
  close $channel
  error "route_fix: [llength $access] nets without pin access ([join $access]), listed in $access_file for the next run"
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
