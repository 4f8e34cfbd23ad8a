# Release 1.2 route: the restitched scan nets, every other wire kept

source $::env(SCRIPTS_DIR)/util.tcl
if {[env_var_exists_and_non_empty PLATFORM_TCL]} {
  source $::env(PLATFORM_TCL)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The moves again, inside the incremental global route. No cell is added,
# moved or removed, so the fillers stay.
global_route -start_incremental
set r12_route_session 1
source [file join [file dirname [info script]] eco_r12_restitch.tcl]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_r12.rpt

# Route of the changed nets (flow/eco_route_touched.tcl), with the kept
# nets at risk of DRT-1231 taken only from the changed nets' windows. A stop
# on a pin without access lists its net and exits with code 3, and the
# stage runs this script again.
set eco_touched_nets $changed_nets
set eco_new_cells {}
set eco_route_window_nets $changed_nets
set eco_access_file $::env(RESULTS_DIR)/6_1_r12_access.txt
set eco_retry_file $::env(RESULTS_DIR)/6_1_r12.retry
set eco_drc_report $::env(REPORTS_DIR)/6_1_r12_drc.rpt
source [file join [file dirname [info script]] eco_route_touched.tcl]

set channel [open $::env(RESULTS_DIR)/6_1_r12_routed.txt w]
puts $channel [join [lsort [dict keys $routed]] \n]
close $channel
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
