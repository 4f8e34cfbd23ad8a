# Screen of the restitched connections in one corner and mode, before routing

# Each session loads one corner and reads the constraints afresh, as
# sign-off and release 1.1's hold session do. The changed nets carry no
# parasitics (their released wires no longer fit their pins), which is the
# early case for hold. For setup, slew and capacitance they get a wire
# load of their pins' spread instead.
#
# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so shift mode leaves the gated registers unclocked here. The
# merged mode of the flow (scan_en free, test_mode 0) stands in for it: it
# times the same scan paths with the same clock arrivals.
foreach name {ECO_ODB ECO_SPEF ECO_SDC R12_CORNER R12_MODE R12_RESULTS R12_SOURCE R12_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_r12_screen: $name is not set"
  }
}
set corner $::env(R12_CORNER)
set mode $::env(R12_MODE)
set hold_margin 10.0
set setup_margin 10.0
set port_skew_limit 58.8
set wire_ff_per_um 0.185

set macro_libs [lsearch -all -inline -not [split $::env(SLOW_LIB_FILES)] *asap7sc7p5t*]
switch $corner {
  ff { set libs [split $::env(FAST_LIB_FILES)] }
  ss { set libs [split $::env(SLOW_LIB_FILES)] }
  tt { set libs [concat [split $::env(TC_NLDM_LIB_FILES)] $macro_libs] }
  default { error "eco_r12_screen: unknown corner $corner" }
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
set block [ord::get_db_block]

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

proc chain_ends {path} {
  set ends [dict create]
  foreach line [read_lines $path] {
    lassign $line chain order name
    if {![dict exists $ends $chain]} {
      dict set ends $chain [list $name $name]
    }
    dict set ends $chain [list [lindex [dict get $ends $chain] 0] $name]
  }
  return $ends
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc worst_slack {delay args} {
  set paths [sta::find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq {}} {
    return ""
  }
  return [ps [[lindex $paths 0] slack]]
}

set connections [read_lines $::env(R12_RESULTS)/6_0_r12_connections.txt]
set changed_nets [read_lines $::env(R12_RESULTS)/6_0_r12_changed.txt]
set report [open $::env(R12_REPORT) w]
set rejects {}

# Hold of each changed connection, from the port for a chain's head and to
# the port for its tail
foreach connection $connections {
  lassign $connection move chain driver load length
  set pin [get_pins $load]
  if {[string match */SI $load]} {
    set slack [worst_slack min -to $pin]
  } else {
    set slack [worst_slack min -through $pin]
  }
  if {$slack eq ""} {
    error "eco_r12_screen: no hold path through $load"
  }
  puts $report [format "hold %s %s %s -> %s %.1f um %.2f ps" $corner $mode $driver $load $length $slack]
  if {$slack < $hold_margin} {
    lappend rejects [list $move "hold $corner $mode $load [format %.2f $slack] ps"]
  }
}

# Clock arrival at new port registers
# A register that becomes a chain's head or last flop is a port register of
# scan_in or scan_out. Its arrival, midway between early and late, is held
# within the port skew limit of the mean over core_clk's registers.
if {$mode eq "func"} {
  set released [chain_ends $::env(R12_SOURCE)/scan_chains.txt]
  set restitched [chain_ends $::env(R12_RESULTS)/scan_chains.txt]
  set new_ports {}
  dict for {chain ends} $restitched {
    lassign $ends head tail
    lassign [dict get $released $chain] old_head old_tail
    if {$head ne $old_head} {
      lappend new_ports $head
    }
    if {$tail ne $old_tail} {
      lappend new_ports $tail
    }
  }
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  foreach name $new_ports {
    set pin [get_pins $name/CLK]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    set skew [expr {$arrival - $mean}]
    puts $report [format "arrival %s %s %.1f ps against the mean %.1f ps, %+.1f ps" $corner $name $arrival $mean $skew]
    if {abs($skew) > $port_skew_limit} {
      foreach connection $connections {
        lassign $connection move chain driver load
        if {[string match $name/* $driver] || [string match $name/* $load]} {
          lappend rejects [list $move "arrival $corner $name [format %+.1f $skew] ps"]
          break
        }
      }
    }
  }
}

# Setup, slew and capacitance of the changed drivers at SS in func
if {$corner eq "ss" && $mode eq "func"} {
  foreach name $changed_nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x0 y0
    set spread 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      incr spread [expr {abs($x - $x0) + abs($y - $y0)}]
    }
    set_load [expr {$spread / 1000.0 * $wire_ff_per_um}] [get_nets $name]
  }
  foreach connection $connections {
    lassign $connection move chain driver load
    set slack [worst_slack max -through [get_pins $driver]]
    if {$slack eq ""} continue
    puts $report [format "setup %s %s %s %.2f ps" $corner $mode $driver $slack]
    if {$slack < $setup_margin} {
      lappend rejects [list $move "setup $driver [format %.2f $slack] ps"]
    }
  }
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set checks [utl::teeStringEnd]
  set violations [regexp -all {VIOLATED} $checks]
  puts $report "electrical $corner $mode $violations slew or capacitance violations"
  if {$violations > 0} {
    puts $checks
    lappend rejects [list none "electrical $violations violations"]
  }
}
close $report

if {$rejects ne {}} {
  set channel [open $::env(R12_RESULTS)/6_0_r12_rejected.txt a]
  foreach reject $rejects {
    puts $channel $reject
  }
  close $channel
  puts "eco_r12_screen: $corner $mode rejects [join $rejects {; }]"
  exit 3
}
puts "eco_r12_screen: $corner $mode passes [llength $connections] connections"
