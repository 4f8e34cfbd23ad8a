# Post-route ECO: detailed route of the touched nets, every other wire kept

# Wire elements
# Segments come back as {layer x0 y0 x1 y1} along their centre lines and
# vias as {via x y}, where via is the dbVia or dbTechVia placed there.
proc wire_elements {wire} {
  set segments {}
  set vias {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set previous {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {} && $previous ne $point} {
        lappend segments [list $layer {*}$previous {*}$point]
      }
      set previous $point
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      lappend vias [list [$decoder getVia] {*}$previous]
      set layer [$decoder getLayer]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend vias [list [$decoder getTechVia] {*}$previous]
      set layer [$decoder getLayer]
    }
  }
  rename $decoder ""
  return [list $segments $vias]
}

# Whether a kept wire lies over a new cell
# The legalizer places a new cell without regard to the wires above the
# rows, and the router reaches no new pin through a kept wire on the two
# lowest metals or the cut between them over the cell, so a net with such
# a wire is routed again. The cells' boxes are filed in bins of bin_size.
proc wire_over_cells {segments vias bins bin_size layers} {
  set boxes {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    if {[$layer getName] ni $layers} continue
    set half [expr {[$layer getWidth] / 2}]
    lappend boxes [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
      [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
  }
  foreach placed $vias {
    lassign $placed via x y
    foreach shape [$via getBoxes] {
      if {[[$shape getTechLayer] getName] ni $layers} continue
      lappend boxes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set i [expr {$x0 / $bin_size}]} {$i <= $x1 / $bin_size} {incr i} {
      for {set j [expr {$y0 / $bin_size}]} {$j <= $y1 / $bin_size} {incr j} {
        if {![dict exists $bins $i,$j]} continue
        foreach cell [dict get $bins $i,$j] {
          lassign $cell u0 v0 u1 v1
          if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Gcells whose closed box holds a coordinate, on one axis
# An axis is {start step count low high}, low and high being the die's
# edges, which the first and last gcells reach as the router's do.
proc gcells_at {coord axis} {
  lassign $axis start step count low high
  set index [expr {min($count - 1, max(0, ($coord - $start) / $step))}]
  set found {}
  foreach i [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    if {$i < 0 || $i >= $count} continue
    set lo [expr {$i == 0 ? $low : $start + $i * $step}]
    set hi [expr {$i == $count - 1 ? $high : $start + ($i + 1) * $step}]
    if {$lo <= $coord && $coord <= $hi} {
      lappend found $i
    }
  }
  return $found
}

# Edges of the window of a tiling {size offset} that holds a gcell, on one axis
proc window_edges {gcell axis tiling} {
  lassign $axis start step count low high
  lassign $tiling size offset
  set first [expr {$offset + (($gcell - $offset) / $size) * $size}]
  set last [expr {min($count - 1, $first + $size - 1)}]
  set first [expr {max(0, $first)}]
  set lo [expr {$first == 0 ? $low : $start + $first * $step}]
  set hi [expr {$last == $count - 1 ? $high : $start + ($last + 1) * $step}]
  return [list $lo $hi]
}

# Whether every window of a tiling that holds a point also holds one of the
# access points, each given as {x y}
proc windows_reach {x y points axes tiling} {
  lassign $axes x_axis y_axis
  foreach i [gcells_at $x $x_axis] {
    lassign [window_edges $i $x_axis $tiling] x0 x1
    foreach j [gcells_at $y $y_axis] {
      lassign [window_edges $j $y_axis $tiling] y0 y1
      set reached 0
      foreach point $points {
        lassign $point u v
        if {$x0 <= $u && $u <= $x1 && $y0 <= $v && $v <= $y1} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        return 0
      }
    }
  }
  return 1
}

set block [ord::get_db_block]

# Settings from the calling stage
# eco_touched_nets names the nets whose pins the ECO changed and
# eco_new_cells the new and moved cells. The access and retry files, the
# marker report and the router's pass limit have defaults.
foreach name {eco_touched_nets eco_new_cells} {
  if {![info exists ::$name]} {
    error "eco_route: $name is not set"
  }
}
set access_file [expr {[info exists ::eco_access_file] ? $::eco_access_file : "$::env(RESULTS_DIR)/6_0_eco_access.txt"}]
set retry_file [expr {[info exists ::eco_retry_file] ? $::eco_retry_file : "$::env(RESULTS_DIR)/6_0_eco.retry"}]
set drc_report [expr {[info exists ::eco_drc_report] ? $::eco_drc_report : "$::env(REPORTS_DIR)/6_0_eco_drc.rpt"}]
set end_iteration [expr {[info exists ::eco_route_end_iteration] ? $::eco_route_end_iteration : 64}]
file delete $retry_file

# Touched nets
set routed [dict create]
foreach name $::eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  dict set routed $name $net
}
set touched_count [dict size $routed]

# New cells
set tech [ord::get_db_tech]
set lowest [$tech findRoutingLayer 1]
set lowest_name [$lowest getName]
set low_layers [list $lowest_name [[$lowest getUpperLayer] getName] [[$tech findRoutingLayer 2] getName]]
set bin_size 1000
set bins [dict create]
foreach name $::eco_new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_route: no cell $name"
  }
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $bin_size}]} {$i <= [$box xMax] / $bin_size} {incr i} {
    for {set j [expr {[$box yMin] / $bin_size}]} {$j <= [$box yMax] / $bin_size} {incr j} {
      dict lappend bins $i,$j [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Access points
# These are the flow route's, kept in the database. Running the router's
# own pin access here instead rewrote the wires of every net in an earlier
# trial. A cell's points are relative to the lower left corner of its box,
# in the cell's orientation, and a block pin's are absolute.
set pin_points [dict create]
foreach point [$block getAccessPoints] {
  set mpin [$point getMPin]
  if {$mpin eq "NULL"} continue
  dict lappend pin_points $mpin [list [[$point getLayer] getName] {*}[$point getPoint]]
}
if {[dict size $pin_points] == 0} {
  error "eco_route: the database holds no access points"
}

# Gcell grid, as the router reads it
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "eco_route: no gcell grid, global_route has not run"
}
set die [$block getDieArea]
set axes {}
foreach lines [list [$grid getGridX] [$grid getGridY]] low [list [$die xMin] [$die yMin]] high [list [$die xMax] [$die yMax]] {
  lappend axes [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}] [llength $lines] $low $high]
}

# Kept nets over new cells or at risk of DRT-1231
# The router takes a pin into a window when a kept wire of its net touches
# it there (a via whose bottom or top lies on the pin, or a segment that
# ends on it), and stops unless one of the pin's access points lies in the
# same window. The flow route joined wires to the scan flops' M2 pins up to
# a micron away from their access points. Every window of every pass is a
# block of whole gcells, so a contact is safe when one of the pin's own
# access points lies in each gcell that holds it.
# The database keeps the points of every placement of a cell without
# saying which is which, and on the scan flops some placements have points
# all along the M2 bar, so only the preferred points count as the pin's
# own. A via down onto an M1 pin is safe where it sits on any of the pin's
# points, since M1 carries no routing and the flow route put it there.
set gcells {1 0}
set first_passes {{7 0} {7 -2} {7 -5}}

# Windows of the nets to route
# Where eco_route_window_nets is set, only contacts in a window of the first
# passes that also holds a guide of one of those nets count. Each window is
# kept as a box of gcell indices {i0 i1 j0 j1}.
set windows {}
if {[info exists ::eco_route_window_nets]} {
  foreach name $::eco_route_window_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: no net $name"
    }
    # The guides and the box of the net's pins, which also serves a
    # database whose guides are gone
    set boxes [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set corners {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend corners [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend corners [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMax]]
      }
    }
    if {$corners ne {}} {
      set xs [lmap corner $corners {lindex $corner 0}]
      set ys [lmap corner $corners {lindex $corner 1}]
      lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set span {}
      foreach axis $axes low [list $x0 $y0] high [list $x1 $y1] {
        lappend span [lindex [gcells_at $low $axis] 0] [lindex [gcells_at $high $axis] end]
      }
      lassign $span i0 i1 j0 j1
      foreach tiling $first_passes {
        lassign $tiling size offset
        lappend windows [list [expr {$offset + (($i0 - $offset) / $size) * $size}] \
          [expr {$offset + (($i1 - $offset) / $size) * $size + $size - 1}] \
          [expr {$offset + (($j0 - $offset) / $size) * $size}] \
          [expr {$offset + (($j1 - $offset) / $size) * $size + $size - 1}]]
      }
    }
  }
  set windows [lsort -unique $windows]
  if {$windows eq {}} {
    error "eco_route: the window nets have neither guides nor pins"
  }
  set window_gcells [dict create]
  foreach window $windows {
    lassign $window i0 i1 j0 j1
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        dict set window_gcells $i,$j 1
      }
    }
  }
  puts "eco_route: [llength $windows] windows of [llength $::eco_route_window_nets] nets,\
    [dict size $window_gcells] gcells"
}
proc in_windows {x y axes gcells} {
  lassign $axes x_axis y_axis
  foreach i [gcells_at $x $x_axis] {
    foreach j [gcells_at $y $y_axis] {
      if {[dict exists $gcells $i,$j]} {
        return 1
      }
    }
  }
  return 0
}
set over {}
set at_risk {}
set first_pass_nets 0
set contacts 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue

  lassign [wire_elements $wire] segments vias
  if {[wire_over_cells $segments $vias $bins $bin_size $low_layers]} {
    lappend over $net
    continue
  }

  set points {}
  foreach placed $vias {
    lassign $placed via x y
    lappend points [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]
  }
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    lappend points [list [$layer getName] $x0 $y0] [list [$layer getName] $x1 $y1]
  }
  set points [lsort -unique $points]

  set terms {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend terms $iterm [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend terms $bpin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set risky 0
  set first_pass 0
  foreach {term box} $terms {
    lassign $box box_x0 box_y0 box_x1 box_y1
    set shapes {}
    set touching {}
    foreach point $points {
      lassign $point layer x y
      if {$x < $box_x0 || $x > $box_x1 || $y < $box_y0 || $y > $box_y1} continue
      if {$shapes eq {}} {
        if {[string match *dbBPin* $term]} {
          foreach shape [$term getBoxes] {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        } else {
          foreach geometry [$term getGeometries] {
            lassign $geometry shape_layer rect
            lappend shapes [list [$shape_layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
      foreach shape $shapes {
        lassign $shape shape_layer u0 v0 u1 v1
        if {$shape_layer eq $layer && $u0 <= $x && $x <= $u1 && $v0 <= $y && $y <= $v1} {
          lappend touching [list $x $y $layer]
          break
        }
      }
    }
    if {$touching eq {}} continue

    # Access points of the pin
    # A macro's pins have no preferred point, and an SRAM pin is no larger
    # than a via, so all the points on it are taken as its own.
    set own {}
    set candidates {}
    if {[string match *dbBPin* $term]} {
      foreach point [$term getAccessPoints] {
        lappend own [$point getPoint]
      }
    } else {
      foreach point [$term getPrefAccessPoints] {
        lassign [$point getPoint] x y
        lappend own [list [expr {$box_x0 + $x}] [expr {$box_y0 + $y}]]
      }
      foreach mpin [[$term getMTerm] getMPins] {
        if {![dict exists $pin_points $mpin]} continue
        foreach point [dict get $pin_points $mpin] {
          lassign $point layer x y
          set x [expr {$box_x0 + $x}]
          set y [expr {$box_y0 + $y}]
          foreach shape $shapes {
            lassign $shape shape_layer u0 v0 u1 v1
            if {$shape_layer eq $layer && $u0 <= $x && $x <= $u1 && $v0 <= $y && $y <= $v1} {
              lappend candidates [list $layer $x $y]
              break
            }
          }
        }
      }
      if {$own eq {}} {
        set own [lmap point $candidates {lrange $point 1 2}]
      }
    }

    set safe {}
    foreach contact $touching {
      lassign $contact x y layer
      if {$layer eq $lowest_name && [list $layer $x $y] in $candidates} {
        lappend safe [list $x $y]
      }
    }
    foreach contact [lsort -unique [lmap contact $touching {lrange $contact 0 1}]] {
      incr contacts
      lassign $contact x y
      if {$contact in $safe} continue
      if {$windows ne {} && ![in_windows $x $y $axes $window_gcells]} continue
      if {![windows_reach $x $y $own $axes $gcells]} {
        set risky 1
      }
      foreach tiling $first_passes {
        if {![windows_reach $x $y $own $axes $tiling]} {
          set first_pass 1
        }
      }
    }
  }
  if {$risky} {
    lappend at_risk $net
    incr first_pass_nets $first_pass
  }
}
puts "eco_route: $touched_count touched nets, [llength $over] kept nets over\
  [llength $::eco_new_cells] new cells"
puts "eco_route: [llength $at_risk] kept nets at risk of DRT-1231 in $contacts contacts with pins,\
  $first_pass_nets of them in the windows of the first three passes"
foreach net [concat $over $at_risk] {
  dict set routed [$net getName] $net
}
if {[info exists ::eco_route_select_only] && $::eco_route_select_only} {
  return
}

# Nets that an earlier run stopped on
set listed 0
if {[file exists $access_file]} {
  set channel [open $access_file]
  foreach name [lsort -unique [split [string trim [read $channel]] \n]] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [dict exists $routed $name]} continue
    dict set routed $name $net
    incr listed
  }
  close $channel
  puts "eco_route: $listed more nets listed in $access_file"
}

# Wires and guides
# Each net to route keeps the guides that global_route left it: new ones
# for the touched nets, the flow's for the rest. Every other net loses its
# guides, so that the router takes its wires as they are, and the clock
# nets lose their non-default rule for the route, since the router would
# write it onto their M1 and M2 stubs, which the flow routed without it.
set unguided {}
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {$unguided ne {}} {
  error "eco_route: [llength $unguided] nets to route have no guides, the first [lrange $unguided 0 9]"
}
set kept [dict create]
set rules {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  $net clearGuides
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set kept [$net getName] [list [$wire length] [$wire count]]
  }
}
puts "eco_route: [dict size $routed] nets to route, [dict size $kept] kept nets with wires"

# Detailed route
# A DRT-1231 leaves the database without wires, so the session cannot go
# on. The stopping pins' nets are added to the access file for the next
# run, the retry file tells the calling stage to run again, and the
# session exits with code 3.
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1
} message]
set route_log [utl::teeStringEnd]
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
if {$failed} {
  set names {}
  foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $routed [[$iterm getNet] getName]]} {
      lappend names [[$iterm getNet] getName]
    }
  }
  if {$names eq {}} {
    error "eco_route: detailed routing failed: $message"
  }
  set names [lsort -unique $names]
  set channel [open $access_file a]
  puts $channel [join $names \n]
  close $channel
  set channel [open $retry_file w]
  puts $channel [join $names \n]
  close $channel
  puts "eco_route: stopped on pins without access of [llength $names] kept nets ([join $names]), listed in $access_file"
  exit 3
}

# Checks
set markers [drt::detailed_route_num_drvs]
set own 0
set neighbours {}
set channel [open $drc_report]
foreach {all sources} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $channel]] {
  set names {}
  set mine 0
  foreach source $sources {
    if {![string match net:* $source]} continue
    set name [string range $source 4 end]
    lappend names $name
    if {[dict exists $routed $name]} {
      set mine 1
    }
  }
  if {$mine} {
    incr own
  } else {
    lappend neighbours {*}$names
  }
}
close $channel
set lifted [dict create]
foreach {net rule} $rules {
  dict set lifted [$net getName] 1
}
set lost {}
set changed 0
dict for {name size} $kept {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    lappend lost $name
  } elseif {[list [$wire length] [$wire count]] ne $size && ![dict exists $lifted $name]} {
    incr changed
  }
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "eco_route: [dict size $routed] nets routed, $markers markers left ($own on routed nets),\
  $changed kept nets with other wires (besides [dict size $lifted] whose rule was lifted),\
  [llength $lost] kept nets without wires, [llength $unrouted] nets unrouted"

# Markers between kept wires alone
# The router also reroutes kept nets near its markers, without guides, and
# can leave a marker between two of them. Such nets are listed for the
# next run like those without pin access, so that they are routed again
# from their guides.
set neighbours [lsort -unique $neighbours]
if {$lost eq {} && $unrouted eq {} && $markers > 0 && $own == 0 && $neighbours ne {}} {
  set channel [open $access_file a]
  puts $channel [join $neighbours \n]
  close $channel
  set channel [open $retry_file w]
  puts $channel [join $neighbours \n]
  close $channel
  puts "eco_route: $markers markers between kept nets ([join $neighbours]), listed in $access_file"
  exit 3
}
if {$lost ne {} || $unrouted ne {} || $markers > 0} {
  error "eco_route: route failed its checks, kept nets without wires: [lrange $lost 0 9],\
    unrouted nets: [lrange $unrouted 0 9], markers in $drc_report"
}
