# Hold through every rerouted net of release 1.2, with extracted parasitics

# One corner and mode a session, as in the screen (flow/eco_r12_screen.tcl),
# merged mode standing in for shift. Each changed connection is reported
# again for the record. A path below 0 ps fails the stage.
foreach name {ECO_ODB ECO_SPEF ECO_SDC R12_CORNER R12_MODE R12_RESULTS R12_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_r12_hold: $name is not set"
  }
}
set corner $::env(R12_CORNER)
set mode $::env(R12_MODE)
switch $corner {
  ff { set libs [split $::env(FAST_LIB_FILES)] }
  ss { set libs [split $::env(SLOW_LIB_FILES)] }
  default { error "eco_r12_hold: unknown corner $corner" }
}
suppress_message STA 1212
foreach lib $libs {
  if {$lib ne ""} {
    read_liberty $lib
  }
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc read_lines {path} {
  set channel [open $path]
  set lines {}
  foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match #* $line]} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

proc worst_hold {args} {
  set paths [sta::find_timing_paths {*}$args -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq {}} {
    return ""
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

set report [open $::env(R12_REPORT) w]
foreach connection [read_lines $::env(R12_RESULTS)/6_0_r12_connections.txt] {
  lassign $connection move chain driver load length
  if {[string match */SI $load]} {
    set slack [worst_hold -to [get_pins $load]]
  } else {
    set slack [worst_hold -through [get_pins $load]]
  }
  puts $report [format "connection %s %s %s -> %s %.2f ps" $corner $mode $driver $load $slack]
}

set misses {}
set worst ""
set timed 0
foreach name [read_lines $::env(R12_RESULTS)/6_1_r12_routed.txt] {
  set slack [worst_hold -through [get_nets [string map {\\ {}} $name]]]
  if {$slack eq ""} continue
  incr timed
  puts $report [format "net %s %s %s %.2f ps" $corner $mode $name $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    lappend misses $name
  }
}
set design [expr {[sta::worst_slack_cmd min] * 1e12}]
puts $report [format "summary %s %s %d rerouted nets on hold paths, worst %.2f ps, design worst %.2f ps" \
  $corner $mode $timed $worst $design]
close $report
puts [format "eco_r12_hold: %s %s %d rerouted nets on hold paths, worst %.2f ps, design worst %.2f ps" \
  $corner $mode $timed $worst $design]
if {$misses ne {}} {
  puts "eco_r12_hold: hold misses through [join $misses]"
  exit 1
}
