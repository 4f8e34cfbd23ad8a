# Placed design and flow settings against the floorplan and scan targets

set results $::env(FLOW_RESULTS)
set passed 0
set failed 0
set skipped 0

proc item {name ok detail} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  upvar #0 passed passed failed failed skipped skipped
  puts "$passed passed, $failed failed, $skipped skipped"
  exit [expr {$failed > 0 ? 1 : 0}]
}

proc need_file {path} {
  if {![file readable $path]} {
    item "input $path" 0 "missing or unreadable"
    finish
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# Flow settings
need_file flow/config.mk
set settings {}
set config [open flow/config.mk]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {MAX_ROUTING_LAYER FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT FEED_PITCH FEED_OFFSET
              MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} {
    item "setting $name" 0 "not in flow/config.mk"
    finish
  }
}
item "routing layers" [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
  "MAX_ROUTING_LAYER = [dict get $settings MAX_ROUTING_LAYER]"

# Placed database and the floorplan's netlist, with its scan flops
set placed [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$results/3_place.odb"}]
set stage [expr {[info exists ::env(PLACEMENT_STAGE)] ? $::env(PLACEMENT_STAGE) : "detailed"}]
if {$stage ni {global detailed}} {
  item "placement stage" 0 "PLACEMENT_STAGE is '$stage', not global or detailed"
  finish
}
set floorplan [expr {[info exists ::env(FLOORPLAN_ODB)] && $::env(FLOORPLAN_ODB) ne "" ? $::env(FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
need_file $placed
need_file $floorplan
set chains_path [expr {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne "" ? $::env(SCAN_CHAINS) : "$results/scan_chains.txt"}]
need_file $chains_path
need_file signoff/gully_sched.sources.toml

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $floorplan
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
odb::dbDatabase_destroy $synth_db

read_db $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Metal stack
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
set upper [lmap name {M8 M9 V7 V8 V9 Pad} {expr {[$tech findLayer $name] ne "NULL" ? $name : [continue]}}]
item "metal stack" [expr {$routing eq {M1 M2 M3 M4 M5 M6 M7} && [llength $upper] == 0}] \
  "routing layers $routing, upper layers present: [expr {[llength $upper] ? $upper : {none}}]"

set wires_above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 7} {
        incr wires_above
      }
    }
  }
}
item "supply wires above M7" [expr {$wires_above == 0}] "$wires_above"

# Outline
set core [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# The target's band is 0.5 points either way of the figure shown to 0.1
set utilization [format %.1f [expr {100.0 * $synth_area / ($core_width * $core_height)}]]
set target [dict get $settings FLOORPLAN_UTILIZATION]
item "utilization at floorplan" [expr {$utilization >= $target - 0.5 && $utilization <= $target + 0.5}] \
  [format "%s%% of the %.3f x %.3f um core, target %s%% (%.1f to %.1f)" $utilization $core_width $core_height \
     $target [expr {$target - 0.5}] [expr {$target + 0.5}]]

set aspect [expr {$core_width / $core_height}]
set target [dict get $settings FLOORPLAN_ASPECT]
item "aspect" [expr {abs($aspect - $target) <= 0.01}] [format "%.3f, target %s" $aspect $target]

# Macros
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}
proc index_in {inst scope} {
  regexp "${scope}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> index
  return $index
}

set demand [macros_of $block fakeram7_256x32]
set banks [macros_of $block fakeram7_64x21]
set store [macros_of $block fakeram7_64x256]
set macros [concat $demand $banks $store]
item "macro count" [expr {[llength $demand] == 4 && [llength $banks] == 16 && [llength $store] == 1}] \
  "[llength $demand] demand, [llength $banks] banks, [llength $store] store"

set wrong {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getMaster] eq [[lindex $banks 0] getMaster]} {
    set expected [expr {[index_in $inst g_bank] < 8 ? "MY" : "R0"}]
  } elseif {$inst in $demand} {
    set expected MY
  } else {
    set expected R0
  }
  if {[$inst getOrient] ne $expected} {
    lappend wrong "$name [$inst getOrient] (not $expected)"
  }
}
item "macro orientation" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "demand MY, banks 0-7 MY, banks 8-15 R0, store R0"}]

set loose {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [$box xMin] % 54 != 0 || [$box yMin] % 48 != 0} {
    lappend loose [$inst getName]
  }
}
item "macros fixed, inside the core, on the site and M4 track grid" [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? [join $loose ", "] : "all [llength $macros]"}]

# Macro overlaps
set overlapping {}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box_a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set box_b [[lindex $macros $second] getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
        && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      lappend overlapping "[[lindex $macros $first] getName] and [[lindex $macros $second] getName]"
    }
  }
}
item "macros overlap no other macro" [expr {[llength $overlapping] == 0}] \
  [expr {[llength $overlapping] ? [join $overlapping ", "] : "none of [llength $macros]"}]

# Stacked macros
# Macros that share a column keep the M4 spacing plus a track between them.
set stack_gap 72
set close {}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box_a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set box_b [[lindex $macros $second] getBBox]
    if {[$box_a xMin] >= [$box_b xMax] || [$box_b xMin] >= [$box_a xMax]} continue
    set gap [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
    if {$gap < $stack_gap} {
      lappend close "[[lindex $macros $first] getName] and [[lindex $macros $second] getName] ([expr {$gap / 1000.0}] um)"
    }
  }
}
item "stacked macros at least [expr {$stack_gap / 1000.0}] um apart" [expr {[llength $close] == 0}] \
  [expr {[llength $close] ? [join $close ", "] : "all [llength $macros]"}]

# Supply pins
# Every supply pin of every instance, macros and taps included, must sit on
# a net of its own kind.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
item "supply pins connected" [expr {[llength $unconnected] == 0}] \
  [expr {[llength $unconnected] ? "[llength $unconnected]: [join [lrange $unconnected 0 4] ", "]" : "every instance"}]

# Columns: demand two by two, banks two by eight, store in the north-east corner
set demand_columns [lsort -unique -integer [lmap inst $demand {[$inst getBBox] xMin}]]
set bank_columns [lsort -unique -integer [lmap inst $banks {[$inst getBBox] xMin}]]
set first_bank_columns [lsort -unique -integer [lmap inst $banks {
  expr {[index_in $inst g_bank] < 8 ? [[$inst getBBox] xMin] : [continue]}}]]
set store_box [[lindex $store 0] getBBox]
set channel [expr {[llength $demand_columns] == 2 ?
  [um [expr {[lindex $demand_columns 1] - [lindex $demand_columns 0]}]] - [um [[[lindex $demand 0] getMaster] getWidth]] : 0}]
item "demand columns" [expr {[llength $demand_columns] == 2 && $channel >= 4.0}] \
  [format "%d columns, channel %.2f um" [llength $demand_columns] $channel]
item "bank columns" [expr {[llength $bank_columns] == 2 && $first_bank_columns eq [lindex $bank_columns 0]}] \
  "[llength $bank_columns] columns, banks 0-7 in the western one"
item "store in the north-east corner" \
  [expr {[$core xMax] - [$store_box xMax] < 54 && [$core yMax] - [$store_box yMax] < 48}] \
  [format "upper right corner %.3f %.3f, core %.3f %.3f" [um [$store_box xMax]] [um [$store_box yMax]] $core_x2 $core_y2]

# Bank columns midway between a VDD and a VSS feed column
set pitch [dict get $settings FEED_PITCH]
set offset [dict get $settings FEED_OFFSET]
foreach column $bank_columns {
  set center [expr {[um $column] + [um [[[lindex $banks 0] getMaster] getWidth]] / 2}]
  set relative [expr {$center - $core_x1 - $offset}]
  set step [expr {$pitch / 2.0}]
  set error [expr {abs($relative - (floor($relative / $step) + 0.5) * $step)}]
  item "bank column at [format %.3f $center] on the feed lattice" [expr {$error <= 0.05}] \
    [format "%.3f um from the midpoint of its feed columns" $error]
}

# Feed points on the straps of their rail, both rails over the store
proc straps_of {block net_name} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend boxes [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
      }
    }
  }
  return $boxes
}
set sources {}
set net ""
set unread {}
set toml [open signoff/gully_sched.sources.toml]
while {[gets $toml line] >= 0} {
  if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\[power\]$} $line] || [regexp {^\]$} $line]} continue
  if {[regexp {^sources\.(\w+) = \[$} $line -> net]} continue
  if {$net ne "" && [regexp {^\s*\["M7", ([-\d.]+), ([-\d.]+)\],?$} $line -> x y]} {
    dict lappend sources $net [list $x $y]
    continue
  }
  lappend unread $line
}
close $toml
item "feed point file read" [expr {[llength $unread] == 0 && [dict size $sources] == 2}] \
  [expr {[llength $unread] ? "unparsed: [lindex $unread 0]" : "[dict size $sources] nets"}]
foreach net {VDD VSS} {
  set boxes [straps_of $block $net]
  set off {}
  set over_store 0
  set points [expr {[dict exists $sources $net] ? [dict get $sources $net] : {}}]
  foreach point $points {
    lassign $point x y
    set found 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend off "($x, $y)"
    }
    if {$x >= [um [$store_box xMin]] && $x <= [um [$store_box xMax]]
        && $y >= [um [$store_box yMin]] && $y <= [um [$store_box yMax]]} {
      incr over_store
    }
  }
  item "$net feed points on $net M7 straps" [expr {[llength $points] > 0 && [llength $off] == 0}] \
    [expr {[llength $off] ? "off the straps: [join [lrange $off 0 4] { }]" : "[llength $points] points"}]
  item "$net feed points over the store" [expr {$over_store > 0}] "$over_store"
}

# Strap share: the part of each strap layer's track length that a
# minimum-width wire could not use because of a supply strap
foreach layer_name {M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {$vertical} {
          lappend straps [list [$wire xMin] [$wire xMax] [expr {[$wire yMax] - [$wire yMin]}]]
        } else {
          lappend straps [list [$wire yMin] [$wire yMax] [expr {[$wire xMax] - [$wire xMin]}]]
        }
      }
    }
  }
  set blocked 0.0
  foreach track $tracks {
    foreach strap $straps {
      lassign $strap low high length
      if {$track > $low - $reach && $track < $high + $reach} {
        set blocked [expr {$blocked + $length}]
      }
    }
  }
  set extent [expr {$vertical ? [$core dy] : [$core dx]}]
  set share [expr {100.0 * $blocked / ([llength $tracks] * double($extent))}]
  item "$layer_name strap share" [expr {[llength $straps] > 0 && $share <= 20.0}] \
    [format "%.1f%% of the tracks, limit 20%%" $share]
}

# Keep-outs around the macros
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set keepouts [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[um [$box xMin]] - $halo_x + 0.001}] [expr {[um [$box yMin]] - $halo_y + 0.001}] \
    [expr {[um [$box xMax]] + $halo_x - 0.001}] [expr {[um [$box yMax]] + $halo_y - 0.001}] [$inst getName]
}]
set intruders {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$stage eq "global"} continue
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2 macro
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
      lappend intruders "[$inst getName] at $macro"
    }
  }
}
# Global placement spreads cells over the halos, which only legalization
# clears, so a globally placed database leaves the keep-outs unjudged.
if {$stage eq "global"} {
  incr skipped
  puts "SKIP macro keep-outs ($halo_x x $halo_y um): not judged before detailed placement"
} else {
  item "macro keep-outs ($halo_x x $halo_y um)" [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : "no cell inside"}]
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
item "SLVT share" [expr {$share <= 35.0}] [format "%.1f%% of %d cells" $share $cells]

# Pin sides
set sides {
  west  {rpt_* frm_sync}
  east  {cfg_* res_*}
  south {ring_*}
  north {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set counted 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ {}} $name]]} {
        set expected $side
      }
    }
  }
  set pins [$port getBPins]
  if {$expected eq "" || [llength $pins] != 1} {
    lappend misplaced "$name (no side or [llength $pins] pins)"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set actual [expr {[$box xMin] == 0 ? "west" : [$box xMax] == [$die xMax] ? "east" :
                    [$box yMin] == 0 ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {$actual ne $expected} {
    lappend misplaced "$name on $actual, not $expected"
  }
  incr counted
}
item "pin sides" [expr {[llength $misplaced] == 0 && $counted == 384}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] wrong, first [lindex $misplaced 0]" : "$counted pins"}]

# Port buffers beside their pins
# Every signal port but the two clocks meets exactly one cell, a buffer,
# whose pin stands within $reach um (Manhattan, centre to centre) of the port's
# pin (flow/port_buffers.tcl).
set reach 6.0
set far {}
set ported 0
set worst_reach 0.0
set worst_port ""
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND} || $name in {core_clk ring_clk}} continue
  set net [$port getNet]
  set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend far "$name meets [llength $iterms] cells, not one buffer"
    continue
  }
  set pin_box [$port getBBox]
  set cell_box [[lindex $iterms 0] getBBox]
  set distance [um [expr {abs(([$pin_box xMin] + [$pin_box xMax]) - ([$cell_box xMin] + [$cell_box xMax])) / 2 +
                          abs(([$pin_box yMin] + [$pin_box yMax]) - ([$cell_box yMin] + [$cell_box yMax])) / 2}]]
  if {$distance > $worst_reach} {
    set worst_reach $distance
    set worst_port $name
  }
  if {$distance > $reach} {
    lappend far [format "%s %.2f um" $name $distance]
  }
  incr ported
}
item "port buffers beside their pins" [expr {[llength $far] == 0 && $ported == 382}] \
  [format "%d ports, worst %.2f um (%s), limit %.1f um%s" $ported $worst_reach $worst_port $reach \
    [expr {[llength $far] ? ", [llength $far] over, first [lindex $far 0]" : ""}]]

# Scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
}
# Where a pin's signal comes from, past buffers: a port name or INSTANCE/PIN
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [string map {\\ {}} [[lindex $ports 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[input_of $inst] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}
# The port that a scan output finally drives, past buffers
proc port_after {iterm} {
  set nets [list [$iterm getNet]]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach port [$net getBTerms] {
        if {[string match scan_out* [string map {\\ {}} [$port getName]]]} {
          return [string map {\\ {}} [$port getName]]
        }
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [is_buffer [$load getInst]]} {
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# A flop of the other clock within a few gates of D marks a synchronizer's
# first stage or another capture from the other clock.
proc samples_other_clock {flop clock} {
  set nets [list [[$flop findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [source_of $clock_pin] ne $clock} {
          return 1
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

set chains {}
set unread {}
set chain_file [open $chains_path]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain order name]} {
    dict lappend chains $chain [list $order $name]
  } else {
    lappend unread $line
  }
}
close $chain_file
item "chain file read" [expr {[llength $unread] == 0}] \
  [expr {[llength $unread] ? "unparsed: [lindex $unread 0]" : "[dict size $chains] chains"}]
item "chain count" [expr {[lsort -integer [dict keys $chains]] eq {0 1 2 3 4 5 6 7}}] \
  "chains [lsort -integer [dict keys $chains]]"

set scan_by_name {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_by_name [string map {\\ {}} [$inst getName]] $inst
  }
}
set on_chain {}
set core_lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  set entries [lsort -integer -index 0 [dict get $chains $chain]]
  set expected_clock [expr {$chain < 7 ? "core_clk" : "ring_clk"}]
  set faults {}
  set previous "scan_in\[$chain\]"
  set index 0
  foreach entry $entries {
    lassign $entry order name
    set inst [expr {[dict exists $scan_by_name $name] ? [dict get $scan_by_name $name] : "NULL"}]
    if {$inst eq "NULL" || $order != $index} {
      lappend faults "entry $order $name missing or out of order"
      break
    }
    dict set on_chain $name $chain
    if {[source_of [$inst findITerm CLK]] ne $expected_clock} {
      lappend faults "$name clocked by [source_of [$inst findITerm CLK]]"
    }
    if {[source_of [$inst findITerm SI]] ne $previous} {
      lappend faults "$name SI from [source_of [$inst findITerm SI]], not $previous"
    }
    if {[source_of [$inst findITerm SE]] ne "scan_en"} {
      lappend faults "$name SE from [source_of [$inst findITerm SE]]"
    }
    set previous "[$inst getName]/QN"
    incr index
  }
  if {[llength $faults] == 0} {
    set last [dict get $scan_by_name [lindex [lindex $entries end] 1]]
    if {[port_after [$last findITerm QN]] ne "scan_out\[$chain\]"} {
      lappend faults "last QN reaches [port_after [$last findITerm QN]], not scan_out\[$chain\]"
    }
    if {[samples_other_clock $last $expected_clock]} {
      lappend faults "ends on [$last getName], which samples the other clock"
    }
  }
  if {$chain < 7} {
    lappend core_lengths [llength $entries]
  }
  item "chain $chain ($expected_clock)" [expr {[llength $faults] == 0 && [llength $entries] > 0}] \
    [expr {[llength $faults] ? "[llength $faults] faults, first [lindex $faults 0]" : "[llength $entries] flops"}]
}
set spread [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : -1}]
item "core chains balanced" [expr {$spread >= 0 && $spread <= 1}] "lengths $core_lengths"

set off_chain {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [string map {\\ {}} [$inst getName]]]} {
      lappend off_chain [$inst getName]
    }
  }
}
item "every scan flop on a chain" [expr {[llength $off_chain] == 0 && $scan_flops == [dict size $on_chain]}] \
  "$scan_flops scan flops, [dict size $on_chain] on chains[expr {[llength $off_chain] ? ", first missing [lindex $off_chain 0]" : ""}]"

set plain {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]] && ![regexp {^u_(core|ring)_reset\.} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
item "no plain flop outside the reset synchronizers" [expr {[llength $plain] == 0}] \
  [expr {[llength $plain] ? "[llength $plain], first [lindex $plain 0]" : "none"}]

# Every clock gate, from the RTL or from synthesis, passes the clock while
# scan_en is high, or the chains behind it would not shift.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set gates 0
set closed {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set net [[$inst findITerm SE] getNet]
  set reached 0
  # The repairs drive scan_en's 11,000 loads through chains of buffers,
  # some over ten deep.
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {$net eq $scan_enable_net} {
      set reached 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {!$reached} {
    lappend closed [$inst getName]
  }
}
item "every clock gate's SE on scan_en" [expr {$gates > 0 && [llength $closed] == 0}] \
  [expr {[llength $closed] ? "[llength $closed] of $gates not, first [lindex $closed 0]" : "all $gates"}]

finish
