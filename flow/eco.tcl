# Post-route ECO: electrical repair on the routed block, new wires for the touched nets alone

source $::env(SCRIPTS_DIR)/util.tcl

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Boxes of a net's wires on the given layers, vias as squares of 40 nm
proc wire_boxes {wire layers} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {} && [$layer getName] in $layers} {
        lassign $previous x0 y0
        lassign $point x1 y1
        set half [expr {[$layer getWidth] / 2}]
        lappend boxes [list [$layer getName] [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      }
      set previous $point
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      if {$previous ne {}} {
        lassign $previous x y
        foreach name $layers {
          lappend boxes [list $name [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]]
        }
      }
      set layer [$decoder getLayer]
    }
  }
  return $boxes
}

# Mark a net for the global router, which takes a reconnected pin as a change
proc mark_net {net} {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}

proc slew_report {label} {
  set text [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -violators -scenes slow; sta::redirect_string_end]
  set over [regexp -all -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $text]
  puts [format "eco: %s, %d slew or capacitance checks over at the slow corner, setup %.1f ps, hold %.1f ps" \
    $label $over [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]]
}

# Routed database and its extracted parasitics
if {[env_var_exists_and_non_empty PLATFORM_TCL]} {
  source $::env(PLATFORM_TCL)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(ECO_SOURCE)
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}
slew_report "before"

# Reference state
# Fillers come out first, so they are neither compared nor in the way of
# the legalizer. They go back in once routing is done.
remove_fillers
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# Clock buffers upsized for clock-pin slew at the typical corner
# (flow/eco_clock_slew.tcl). repair_design leaves clock nets alone.
set channel [open $::env(ECO_CLOCK_RESIZE)]
set clock_resized 0
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} continue
  lassign $line name cell
  set inst [get_cells $name]
  if {[llength $inst] != 1} {
    error "eco: clock buffer $name not found"
  }
  # Both corners are loaded, so the name matches a cell of each library.
  replace_cell $inst [lindex [get_lib_cells $cell] 0]
  incr clock_resized
}
close $channel
puts "eco: $clock_resized clock buffers upsized for clock-pin slew"

# Port buffers
# The chains are stitched after the ports were buffered, so a few scan
# ports meet a flop directly. Each gets the flow's port buffer next to it.
set buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set registered 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      set registered 1
    }
  }
  if {!$registered} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] {get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]}]
  } else {
    set loads [get_ports [$bterm getName]]
  }
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $loads \
    -buffer_name eco_port_ -net_name eco_port_net_
  lappend buffered [$bterm getName]
}
puts "eco: [llength $buffered] ports buffered: $buffered"

# Slew, capacitance and hold
# The limits are judged on extracted wires, and the nets split here are
# routed only afterwards, hence the margins.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin 0

# Hold endpoints as sign-off times them (flow/eco_hold_targets.tcl, one
# list for each corner). This session has both corners loaded, which moves
# the ports' reference register, so repair_timing -hold here would work from
# the wrong slacks. Each listed endpoint gets a chain of hold buffers ahead
# of its pin, one for every ECO_HOLD_STEP ps that it lacks of the margin at
# its worse corner.
set worst_hold [dict create]
foreach file $::env(ECO_HOLD_TARGETS) {
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line pin_name slack
    if {![dict exists $worst_hold $pin_name] || $slack < [dict get $worst_hold $pin_name]} {
      dict set worst_hold $pin_name $slack
    }
  }
  close $channel
}
set targets [dict keys $worst_hold]
set hold_buffers 0
foreach pin_name $targets {
  set slack [dict get $worst_hold $pin_name]
  set pin [get_pins $pin_name]
  set count [expr {int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / $::env(ECO_HOLD_STEP)))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name eco_hold_ -net_name eco_hold_net_
    incr hold_buffers
  }
  puts "eco: $pin_name at $slack ps gets $count hold buffers"
}
puts "eco: $hold_buffers hold buffers ahead of [llength $targets] endpoints"

# Leakage
# Repair took SLVT cells for setup where LVT would have served, and each
# leaks about 30 times as much. An LVT twin has the same footprint and
# pins, and only makes hold slower.
source $::env(FLOW_DIR)/eco_leakage.tcl
recover_leakage $block $::env(ECO_VT_SLACK) $::env(ECO_VT_FLOOR)
slew_report "after repair, with unrouted nets"

# Legalization of new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Touched nets
# A net is touched when its pins changed or one of its cells was resized or
# moved. Only these lose their wires, together with the nets over new or
# moved cells and those that an earlier run of this stage found without
# pin access.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
      dict set touched $name $net
      break
    }
  }
}
set new_cells [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "eco: [dict size $touched] nets touched, $new_cells cells added"

# Untouched nets over new and moved cells
# The legalizer can put a new cell under the wires of a net that keeps its
# route, and the router then shorts the new pins to them (two M2 shorts on
# R2). Such a net is routed again with the touched ones. Its M1 and V1
# wires count anywhere on the cell, its M2 wires over one of the cell's pins.
set bin_size 1000
set bins [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
  incr moved
  set box [$inst getBBox]
  set targets {}
  foreach layer {M1 V1} {
    lappend targets [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set rect [$iterm getBBox]
    lappend targets [list M2 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  foreach target $targets {
    lassign $target layer x0 y0 x1 y1
    for {set i [expr {$x0 / $bin_size}]} {$i <= $x1 / $bin_size} {incr i} {
      for {set j [expr {$y0 / $bin_size}]} {$j <= $y1 / $bin_size} {incr j} {
        dict lappend bins $i,$j $target
      }
    }
  }
}
set covered {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set hit 0
  foreach box [wire_boxes $wire {M1 V1 M2}] {
    lassign $box layer x0 y0 x1 y1
    for {set i [expr {$x0 / $bin_size}]} {$i <= $x1 / $bin_size && !$hit} {incr i} {
      for {set j [expr {$y0 / $bin_size}]} {$j <= $y1 / $bin_size && !$hit} {incr j} {
        if {![dict exists $bins $i,$j]} continue
        foreach target [dict get $bins $i,$j] {
          lassign $target target_layer u0 v0 u1 v1
          if {$target_layer eq $layer && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} break
  }
  if {$hit} {
    dict set touched [$net getName] $net
    mark_net $net
    lappend covered [$net getName]
  }
}
puts "eco: [llength $covered] untouched nets over $moved new or moved cells are routed again"

set access_file $::env(RESULTS_DIR)/6_0_eco_access.txt
set retry_file $::env(RESULTS_DIR)/6_0_eco.retry
file delete $retry_file
set access_nets {}
if {[file exists $access_file]} {
  set channel [open $access_file]
  set access_nets [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
}
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $touched $name]} continue
  dict set touched $name $net
  mark_net $net
  puts "eco: $name is routed again for its pin access"
}

# Every net routed again
# On R3's database the router stopped on a pin without access of a net far
# from any edit, and on another one each time the last was routed again
# (DRT-1231, runs E3 and E4). With ECO_ROUTE set to all, every net loses
# its wires and keeps the global route's guides, so the detailed route
# starts as the flow's own did.
if {$::env(ECO_ROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  puts "eco: every net is routed again, [dict size $touched] nets"
} elseif {$::env(ECO_ROUTE) ne "touched"} {
  error "eco: ECO_ROUTE is all or touched, not $::env(ECO_ROUTE)"
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing of the touched nets
# The router takes every net with a guide as one to route, and assigns it
# tracks over its old wires. That drove an earlier attempt to three million
# markers. The guides served the global router, and only the touched nets
# keep theirs. The clock nets' non-default rule is lifted meanwhile: the
# router writes it onto their M1 and M2 stubs, which R2 routed without it,
# and then flags double spacing to the rails on unchanged wires.
set guided 0
set rules {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]]} {
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
    continue
  }
  $net clearGuides
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "eco: $guided nets to route"

# The router can stop with DRT-1231 on a pin of an untouched net. By then it
# has taken every wire out of the database, so the run cannot go on. The
# net is listed for the next run, which routes it again with the others.
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
} message]
set route_log [utl::teeStringEnd]
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
if {$failed} {
  set names {}
  foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  set names [lsort -unique $names]
  if {$names eq {} || [llength [lsort -unique [concat $access_nets $names]]] == [llength $access_nets]} {
    error "eco: detailed routing failed: $message"
  }
  set channel [open $access_file a]
  puts $channel [join $names \n]
  close $channel
  set channel [open $retry_file w]
  puts $channel [join $names \n]
  close $channel
  error "eco: [llength $names] nets without pin access ([join $names]), listed in $access_file for the next run"
}
set markers [drt::detailed_route_num_drvs]

# Markers on routed nets
# Markers that touch no routed net lie in wiring that the ECO kept. The others
# are the ECO's own, and the stage fails on them once its results are
# written, so that they can be looked at.
set channel [open $drc_report]
set own {}
foreach {all sources} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $channel]] {
  foreach source $sources {
    if {[string match net:* $source] && [dict exists $touched [string range $source 4 end]]} {
      lappend own $sources
      break
    }
  }
}
close $channel

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Results for the final report and the GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
puts "eco: [dict size $touched] nets routed again, $markers markers left, [llength $own] of them on routed nets"
if {[llength $own] > 0} {
  error "eco: markers on routed nets: [join $own {; }]"
}
