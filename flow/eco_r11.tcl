# Release 1.1 repair and route: hold buffers, legalization, touched-net route, fill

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

# The patch again, inside the incremental global route
set r11_route_session 1
source [file join [file dirname [info script]] eco_r11_patch.tcl]
set block [ord::get_db_block]

# State after the patch (net_pins comes from the patch script)
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

set channel [open $::env(RESULTS_DIR)/6_0_r11_touched.txt]
set patched [lsort -unique [split [string trim [read $channel]] \n]]
close $channel

# Hold buffers
# The endpoints come from a session that timed the patched database as
# sign-off does (flow/eco_hold_targets.tcl). Each gets one buffer ahead of
# its pin for every ECO_HOLD_STEP ps that it lacks of the margin. Nothing
# released is resized or moved.
set channel [open $::env(ECO_HOLD_TARGETS)]
set targets [split [string trim [read $channel]] \n]
close $channel
set hold_buffers 0
foreach line $targets {
  if {$line eq ""} continue
  lassign $line pin_name slack
  set pin [get_pins $pin_name]
  set count [expr {int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / $::env(ECO_HOLD_STEP)))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name eco11_hold_ -net_name eco11_hold_net_
    incr hold_buffers
  }
  puts "eco_r11: $pin_name at $slack ps gets $count hold buffers"
}
puts "eco_r11: $hold_buffers hold buffers ahead of [llength $targets] endpoints"

# Legalization of the hold buffers alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Touched nets: those the patch changed and those the buffers split
set touched $patched
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend touched $name
  }
}
set touched [lsort -unique $touched]

set new_cells {}
set channel [open $::env(RESULTS_DIR)/6_0_r11_added.txt]
foreach line [split [string trim [read $channel]] \n] {
  lappend new_cells [string map {[ \\[ ] \\]} [lindex $line 0]]
}
close $channel
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
puts "eco_r11: [llength $touched] touched nets, [llength $new_cells] new cells"
set channel [open $::env(RESULTS_DIR)/6_1_r11_added.txt w]
foreach name $new_cells {
  set inst [$block findInst $name]
  puts $channel "[string map {\\ {}} $name] [[$inst getMaster] getName]"
}
close $channel

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_r11.rpt

# Route of the touched nets, every other wire kept (flow/eco_route_touched.tcl).
# A stop on a pin without access lists its net and exits with code 3, and
# the stage runs this script again.
set eco_touched_nets $touched
set eco_new_cells $new_cells
set eco_access_file $::env(RESULTS_DIR)/6_1_r11_access.txt
set eco_retry_file $::env(RESULTS_DIR)/6_1_r11.retry
set eco_drc_report $::env(REPORTS_DIR)/6_1_r11_drc.rpt
source [file join [file dirname [info script]] eco_route_touched.tcl]

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
