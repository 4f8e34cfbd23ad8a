# Clock tree completion, constraints against the built tree, then repair

set block [ord::get_db_block]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SRAM clock tree
# The 21 SRAM clock gates get a small tree of their own from the register
# trunk's root net, two levels of BUFx12: a root beside the trunk's first
# buffer and one buffer for each column of macros. Each gate then drives
# its macro's clock pin (25 fF) through a BUFx12 of its own, since the
# ICGx1 alone took 189 ps at the slow corner to do it. The macros are so
# clocked close to the registers, and they load none of the register
# tree's nets.
set ::buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set trunk [$block findNet core_clk_regs]
if {$trunk eq "NULL"} {
  error "post_cts: the tree builder left no net core_clk_regs"
}

proc clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::buffer_master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# The tap sits SRAM_TAP_LEVELS delay buffers up the chain that the tree
# builder put ahead of the trunk, so the macros are clocked about 80 ps
# before the registers. With the gate and its buffer they came 20 to 28 ps
# after the register mean, and the hold repair then spent about 6,700
# buffers, most at the macro inputs. An early macro clock costs setup only
# on the macro inputs, which have over 400 ps to spare.
set trunk_buffer [[clock_driver $trunk] getInst]
lassign [$trunk_buffer getLocation] trunk_x trunk_y
set tap [[$trunk_buffer findITerm A] getNet]
for {set level 0} {$level < $::env(SRAM_TAP_LEVELS)} {incr level} {
  set driver [clock_driver $tap]
  if {$driver eq "NULL" || ![string match delaybuf* [[$driver getInst] getName]]} break
  set tap [[[$driver getInst] findITerm A] getNet]
}
puts "post_cts: SRAM tree tapped $level delay buffers ahead of the trunk, at net [$tap getName]"
set root_net [clock_buffer clkbuf_sram_root $tap $trunk_x [expr {$trunk_y - 1080}]]

# Columns: gates whose clock pins share an x within 10 um
set pins {}
foreach entry $::sram_clocks {
  lassign $entry name root_name
  if {$root_name ne "core_clk"} {
    error "post_cts: $name was clocked from $root_name, not core_clk"
  }
  set iterm [[$block findInst $name] findITerm CLK]
  lassign [$iterm getAvgXY] ok x y
  lappend pins [list $iterm $x $y]
}
set columns {}
foreach pin [lsort -integer -index 1 $pins] {
  if {[llength $columns] > 0 && [lindex $pin 1] - [lindex $columns end 0 1] < 10000} {
    lset columns end [concat [lindex $columns end] [list $pin]]
  } else {
    lappend columns [list $pin]
  }
}

set column_index 0
foreach column $columns {
  set xs [lmap pin $column {lindex $pin 1}]
  set ys [lmap pin $column {lindex $pin 2}]
  set x [expr {[lindex [lsort -integer $xs] 0] - 2000}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  set column_net [clock_buffer clkbuf_sram_column_$column_index $root_net $x $y]
  foreach pin $column {
    [lindex $pin 0] connect $column_net
  }
  puts "post_cts: SRAM column $column_index, [llength $column] gates near x [expr {$x / 1000.0}] um"
  incr column_index
}

# Leaf buffers between each gate and its macro
set leaf_index 0
foreach entry $::sram_clocks {
  set gate [$block findInst [lindex $entry 0]]
  set gated [[$gate findITerm GCLK] getNet]
  set macro_pins [lmap iterm [$gated getITerms] {
    expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
  }]
  if {[llength $macro_pins] != 1} {
    error "post_cts: [$gate getName] drives [llength $macro_pins] macro clock pins"
  }
  lassign [[lindex $macro_pins 0] getAvgXY] ok pin_x pin_y
  lassign [$gate getLocation] gate_x gate_y
  set leaf_net [clock_buffer clkbuf_sram_leaf_$leaf_index $gated \
    [expr {($gate_x + $pin_x) / 2}] $gate_y]
  [lindex $macro_pins 0] disconnect
  [lindex $macro_pins 0] connect $leaf_net
  incr leaf_index
}
puts "post_cts: $leaf_index SRAM gates drive their macros through a BUFx12"
detailed_placement
global_connect
estimate_parasitics -placement

# Free register tree leaves
# The tree builder clusters the sinks of a tree only above 200 of them, so
# the free register tree (110 registers) ends in H-tree buffers that drive
# their registers over up to 90 um of low-metal wire. Routed, one such net
# reached 194 ps of clock slew at the typical corner and left a port
# register 71 ps late at the slow one (run W4). Each leaf net's registers
# are split here into groups of at most FREE_LEAF_SINKS within
# FREE_LEAF_SPAN um (half perimeter), by halving the longer side, and each
# group gets a buffer at its centre. Every register of the tree then sits
# one buffer deeper, and the trunk delay step below takes that out again.
proc leaf_groups {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::env(FREE_LEAF_SINKS) && $width + $height <= $::env(FREE_LEAF_SPAN)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                 [leaf_groups [lrange $sorted $half end]]]
}

set leaf_nets {}
set pending [list $trunk]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      error "post_cts: macro [$inst getName] on the free register tree"
    }
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    } else {
      lappend registers $iterm
    }
  }
  if {[llength $registers] > 0} {
    lappend leaf_nets [list $net $registers]
  }
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set leaf_buffers 0
set leaf_sinks 0
foreach entry $leaf_nets {
  lassign $entry net registers
  set sta_pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    dict set sta_pins [sta::sta_to_db_pin $pin] $pin
  }
  set sinks {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list [dict get $sta_pins $iterm] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  set groups [leaf_groups $sinks]
  puts [format "post_cts: free leaf net %s, %d registers in %d groups" [$net getName] [llength $sinks] [llength $groups]]
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    insert_buffer -buffer_cell $::env(FREE_LEAF_BUFFER) \
      -load_pins [lmap sink $group {lindex $sink 0}] -location [list $x $y] \
      -buffer_name clkbuf_free_leaf_$leaf_buffers -net_name clk_free_leaf_$leaf_buffers
    # insert_buffer may add a number to the net's name, so the new net is
    # taken from a register's clock pin.
    set leaf_net [[sta::sta_to_db_pin [lindex $group 0 0]] getNet]
    if {[$leaf_net getName] eq [$net getName]} {
      error "post_cts: no leaf buffer was inserted on [$net getName]"
    }
    $leaf_net setSigType CLOCK
    incr leaf_buffers
    incr leaf_sinks [llength $group]
  }
}
puts "post_cts: $leaf_sinks registers of the free register tree behind $leaf_buffers leaf buffers"
if {$leaf_sinks == 0} {
  error "post_cts: no registers found on the free register tree"
}

# The port budgets count from the tree's mean arrival, which exists only
# now. ORFS has dropped SDC_FILE by this stage, hence BLOCK_SDC.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# Free trunk delay
# The tree builder delays the free trunk to the deepest gated branch, which
# leaves the port registers on it late against the mean arrival that the
# port budgets count from. Delay buffers come out of the trunk until those
# registers sit at the mean.
proc late_arrival {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc trunk_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    if {[$net getName] eq "core_clk_regs"} {
      return 1
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}

set register_pins {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins -edge_triggered] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}
set port_instances {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_instances [get_full_name [[[$end path] pin] instance]] 1
}
set clock_pin_names {}
foreach pin $register_pins {
  dict set clock_pin_names [get_full_name $pin] 1
}
foreach end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    if {[dict exists $clock_pin_names [get_full_name $pin]]} {
      dict set port_instances [get_full_name [$pin instance]] 1
      break
    }
  }
}
set trunk_port_pins {}
foreach pin $register_pins {
  set name [get_full_name [$pin instance]]
  if {[dict exists $port_instances $name] && [trunk_root [sta::sta_to_db_inst [$pin instance]]]} {
    lappend trunk_port_pins $pin
  }
}
set late [expr {[late_arrival $trunk_port_pins] - [late_arrival $register_pins]}]
puts [format "post_cts: %d port registers on the free trunk, %.1f ps after the mean of %d registers" \
  [llength $trunk_port_pins] $late [llength $register_pins]]

# Delay buffers between the root and the trunk's first buffer
set trunk_buffer [[clock_driver [$block findNet core_clk_regs]] getInst]
set chain {}
set net [[$trunk_buffer findITerm A] getNet]
while {1} {
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![string match delaybuf* [[$driver getInst] getName]] || [llength [$net getITerms]] != 2} break
  lappend chain [$driver getInst]
  set net [[[$driver getInst] findITerm A] getNet]
}
set removed 0
set saved 0.0
foreach buffer $chain {
  set step [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] \
                  - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
  if {$saved + $step / 2 > $late} break
  set saved [expr {$saved + $step}]
  incr removed
}
if {$removed > 0} {
  set last [lindex $chain [expr {$removed - 1}]]
  set feed [[$last findITerm A] getNet]
  [$trunk_buffer findITerm A] connect $feed
  foreach buffer [lrange $chain 0 [expr {$removed - 1}]] {
    set out [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$out getITerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
}
puts [format "post_cts: %d of %d delay buffers taken out of the free trunk, about %.1f ps" $removed [llength $chain] $saved]

estimate_parasitics -placement
source $::env(BLOCK_SDC)

# Port register balance
# The port budgets count from the mean arrival of all registers, and the
# gated branches that hold port registers come out of the tree a few tens
# of ps apart. A port register more than PORT_SKEW_TARGET early gets a
# buffer of its own on its clock pin, one leaf net at a time, since the
# tree builder ignores latencies set on pins. Three rounds at most, as a
# buffer is worth 15 to 30 ps here.
set skew_target $::env(PORT_SKEW_TARGET)
set balance_master BUFx4_ASAP7_75t_L
for {set round 1} {$round <= 3} {incr round} {
  set register_pins {}
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins -edge_triggered] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend register_pins $pin
    }
  }
  set mean [late_arrival $register_pins]
  set early {}
  set latest 0.0
  foreach pin $register_pins {
    if {![dict exists $port_instances [get_full_name [$pin instance]]]} continue
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set latest [expr {max($latest, $offset)}]
    if {$offset < -$skew_target} {
      dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] [get_full_name $pin]
    }
  }
  puts [format "post_cts: balance round %d, %d leaf nets with early port registers, latest %+.1f ps" \
    $round [dict size $early] $latest]
  if {[dict size $early] == 0} break
  set index 0
  dict for {net_name pins} $early {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell $balance_master -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name clkbuf_port_${round}_$index -net_name clk_port_${round}_$index
    incr index
  }
  estimate_parasitics -placement
}

report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
