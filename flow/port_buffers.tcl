# Port buffers beside their pins
#
# Every signal port gets a buffer of its own (buffer_ports, as the stock
# flow does it), and each buffer is put on the free sites nearest its pin
# and fixed (FIRM) before global placement. The wire between a pin and its
# buffer is then a few um, so the timing views see the block's paths where
# the chip expects them, and the wire to the logic inside is the block's to
# buffer and time. The stock call is turned off (DONT_BUFFER_PORTS = 1).
#
# The buffers are marked dont_touch here, since global placement first
# removes buffers when it is timing driven, and flow/post_global_place.tcl
# clears the mark again, so that repair may size them.
#
# ORFS sources a hook inside a procedure, so what the procedures below share
# is global (::port_rows, ::port_taken, ::port_dbu).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::port_dbu $dbu

# The stock flow bars its cells (DONT_USE_CELLS) only after this hook, and
# buffer_ports would otherwise take a hold buffer.
set_dont_use $::env(DONT_USE_CELLS)

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  error "port_buffers: buffer_ports added no buffer"
}

# buffer_ports leaves out some inputs (rpt_valid and test_mode here), and
# those get the same buffer by hand. The clocks keep their tree, and the
# scan ports, which meet nothing yet, get theirs when the chains are
# stitched (scan_stitch.tcl).
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffer_master [[lindex $buffers 0] getMaster]
set added {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} continue
  if {[string match scan_in* $name] || [string match scan_out* $name]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [lsearch -exact $buffers [[lindex $iterms 0] getInst]] >= 0} continue
  if {[$bterm getIoType] ne "INPUT"} {
    error "port_buffers: output $name has no buffer"
  }
  set cell_name "port_buffer_[string map {[ _ ] {}} $name]"
  set buffer [odb::dbInst_create $block $buffer_master $cell_name]
  set inner [odb::dbNet_create $block ${cell_name}_net]
  foreach iterm $iterms {
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  lappend buffers $buffer
  lappend added $name
}
puts "port_buffers: buffer_ports buffered [expr {[llength $buffers] - [llength $added]}] ports,\
  [llength $added] more by hand ([join $added {, }])"

# The port pin a buffer serves: the one port on its input or output net
proc port_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  if {[llength $found] != 1} {
    error "port_buffers: [$inst getName] touches [llength $found] ports, not 1"
  }
  return [lindex $found 0]
}

# Free sites by row: each row segment with the intervals that fixed or
# placed instances (taps, macros with their halos left out of the rows)
# already hold
set ::port_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::port_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] \
    [[$row getSite] getWidth] [$row getOrient]]
}
set ::port_taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  dict lappend ::port_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc is_free {y x1 x2} {
  if {![dict exists $::port_taken $y]} {
    return 1
  }
  foreach span [dict get $::port_taken $y] {
    lassign $span a b
    if {$x1 < $b && $a < $x2} {
      return 0
    }
  }
  return 1
}

# The nearest free place to (px, py) for a cell of this width: in every
# row, the site nearest the point and then outwards site by site; the
# distance is from the pin to the cell's centre.
proc nearest_place {px py width height} {
  set best {}
  set best_cost inf
  set reach [expr {round(20.0 * $::port_dbu)}]
  foreach entry $::port_rows {
    lassign $entry row x1 y1 x2 y2 spacing site_width orient
    set cy [expr {$y1 + $height / 2.0}]
    set dy [expr {abs($cy - $py)}]
    if {$dy > $reach || $dy >= $best_cost} continue
    set sites [expr {($x2 - $x1 - $width) / $site_width}]
    if {$sites < 0} continue
    set first [expr {round(($px - $width / 2.0 - $x1) / double($site_width))}]
    set first [expr {max(0, min($sites, $first))}]
    for {set step 0} {$step <= $sites} {incr step} {
      set done 1
      foreach k [list [expr {$first + $step}] [expr {$first - $step}]] {
        if {$k < 0 || $k > $sites} continue
        set done 0
        set x [expr {$x1 + $k * $site_width}]
        set cost [expr {abs($x + $width / 2.0 - $px) + $dy}]
        if {$cost >= $best_cost} continue
        if {[is_free $y1 $x [expr {$x + $width}]]} {
          set best [list $x $y1 $orient]
          set best_cost $cost
        }
      }
      set reach_x [expr {$step * $site_width + $dy}]
      if {$done || $reach_x >= $best_cost} break
    }
  }
  return [list $best $best_cost]
}

# Buffers in the order of their pins along the edge, each on the free
# place nearest its pin
set order {}
foreach inst $buffers {
  set box [[port_of $inst] getBBox]
  lappend order [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set worst 0.0
set worst_name ""
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $order]] {
  lassign $entry inst px py
  set master [$inst getMaster]
  lassign [nearest_place $px $py [$master getWidth] [$master getHeight]] place cost
  if {$place eq ""} {
    error "port_buffers: no free site within 20 um of the pin of [$inst getName]"
  }
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::port_taken $y [list $x [expr {$x + [$master getWidth]}]]
  if {$cost > $worst} {
    set worst $cost
    set worst_name [[port_of $inst] getName]
  }
}
foreach inst $buffers {
  set_dont_touch [get_cells [$inst getName]]
}
puts [format "port_buffers: %d buffers fixed beside their pins, worst %.2f um from its pin (%s)" \
  [llength $buffers] [expr {$worst / double($dbu)}] $worst_name]
