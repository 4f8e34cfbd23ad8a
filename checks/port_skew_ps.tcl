# Clock arrival at the port registers against the mean of each clock

set name port_skew_ps
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow/results/asap7/gully_sched/base"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/4_cts.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set libs [expr {[info exists ::env(SLOW_LIB_FILES)] ? $::env(SLOW_LIB_FILES) : ""}]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) build/platform/asap7_m7
}

proc fail {reason} {
  puts "FAIL $::name: $reason"
  exit 1
}

# Inputs
if {[llength $libs] == 0} {
  fail "SLOW_LIB_FILES names no Liberty file"
}
foreach file [concat $libs $odb $spef] {
  if {![file readable $file]} {
    fail "$file is missing or unreadable"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
if {$spef ne ""} {
  read_spef $spef
} else {
  source flow/layer_rc.tcl
  estimate_parasitics -placement
}

# Functional constraints against the built tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source constraints/gully_sched.sdc

# Register arrivals
# Each arrival is taken midway between the early and the late one, as the
# port budgets are. The SRAMs are no registers here.
set arrivals {}
set clock_of {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![$clock is_propagated]} {
    fail "$clock_name is an ideal clock"
  }
  set on_port 0
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    if {[llength [[[sta::sta_to_db_pin $pin] getNet] getBTerms]] > 0} {
      incr on_port
    }
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    dict set arrivals $clock_name [get_full_name $pin] $arrival
    dict set clock_of [get_full_name [$pin instance]] [list $clock_name [get_full_name $pin]]
  }
  if {![dict exists $arrivals $clock_name]} {
    fail "$clock_name reaches no register"
  }
  # Before the tree is built the registers hang on the clock port's net.
  if {$on_port > 0} {
    fail "$clock_name has no clock tree, $on_port of [dict size [dict get $arrivals $clock_name]] registers are on the port net"
  }
}
if {[llength [all_registers -fall_clock [all_clocks] -clock_pins -edge_triggered]] > 0} {
  fail "falling-edge registers are not handled"
}

# Port registers
# Input paths end at a register's data pin. Output paths start at the clock
# port, so their register is the first register clock pin on the path.
set port_pins {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 1000000 -endpoint_path_count 1] {
  set inst [get_full_name [[[$end path] pin] instance]]
  if {[dict exists $clock_of $inst]} {
    dict set port_pins {*}[dict get $clock_of $inst] 1
  }
}
foreach end [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  foreach pin [lreverse [[$end path] pins]] {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $clock_of $inst] && [lindex [dict get $clock_of $inst] 1] eq [get_full_name $pin]} {
      dict set port_pins {*}[dict get $clock_of $inst] 1
      break
    }
  }
}
if {[dict size $port_pins] == 0} {
  fail "no port path reaches a register"
}

# Skew against the mean
# The rule allows 5% of the period or 30 ps, and the larger of the two is
# taken, which is 58.8 ps for core_clk and 500 ps for ring_clk.
set worst 0.0
set over {}
dict for {clock_name pins} $port_pins {
  set times [dict values [dict get $arrivals $clock_name]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set limit [expr {max(30.0, 0.05 * [get_property [get_clocks $clock_name] period])}]
  set clock_worst 0.0
  set worst_pin ""
  foreach pin [dict keys $pins] {
    set skew [expr {abs([dict get $arrivals $clock_name $pin] - $mean)}]
    if {$skew >= $clock_worst} {
      set clock_worst $skew
      set worst_pin $pin
    }
  }
  puts [format "%s: mean %.1f ps over %d registers, %d port registers, largest %.1f ps at %s, limit %.1f ps" \
    $clock_name $mean [llength $times] [dict size $pins] $clock_worst $worst_pin $limit]
  set worst [expr {max($worst, $clock_worst)}]
  if {$clock_worst > $limit} {
    lappend over [format "%s %.1f ps over %.1f ps" $clock_name $clock_worst $limit]
  }
}

puts [format "FIGURE %s %.1f" $name $worst]
if {[llength $over] > 0} {
  fail [join $over ", "]
}
puts "PASS $name"
