# Kept nets that release 1.1's touched-net route would take up, counted on
# release 1.1's final database before the route: over the whole die, and in
# the windows of the nets that the restitch changes once it is applied

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]

set channel [open $::env(RESULTS_DIR)/6_0_r12_changed.txt]
set changed [split [string trim [read $channel]] \n]
close $channel

set eco_touched_nets $changed
set eco_new_cells {}
set eco_route_select_only 1
set eco_access_file $::env(RESULTS_DIR)/6_0_r12_selection_access.txt
set eco_retry_file $::env(RESULTS_DIR)/6_0_r12_selection.retry
set script [file join [file dirname [info script]] eco_route_touched.tcl]

puts "eco_r12_selection: whole die"
source $script
set whole [llength $at_risk]

puts "eco_r12_selection: windows of the changed nets, with the restitch applied"
set r12_route_session 1
source [file join [file dirname [info script]] eco_r12_restitch.tcl]
set eco_route_window_nets $changed
source $script
set windowed [llength $at_risk]

set channel [open $::env(RESULTS_DIR)/6_0_r12_selection.txt w]
puts $channel "whole_die $whole"
puts $channel "changed_windows $windowed"
close $channel
puts "eco_r12_selection: $whole kept nets at risk over the whole die, $windowed in the windows of [llength $changed] changed nets"
