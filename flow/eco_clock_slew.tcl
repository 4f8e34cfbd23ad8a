# Clock-pin slew of the routed block at the typical corner, where sign-off
# judges it (60 ps on ASAP7), and the clock buffers to upsize for it.
#
# repair_design leaves clock nets alone, so a tree leaf that drives a spread
# group of registers keeps its slew to sign-off. On W7's routed database a
# BUFx4 leaf of the tree builder behind one clock gate of u_peel_ctrl drove
# nine registers over 33 um, and three of them read 60.9 ps here and at
# sign-off alike (this session's extraction is the flow's, and it gave the
# same figure to 0.1 ps).
#
# Each clock buffer with a register clock pin over ECO_CLOCK_SLEW (ps) takes
# the next size in ECO_CLOCK_SIZES with its threshold, until every pin is
# under it or the buffer has the largest size. The list goes to
# ECO_CLOCK_RESIZE as lines of instance and cell, for the hold session
# (flow/eco_hold_targets.tcl) and the ECO itself (flow/eco.tcl), which apply
# it before they time or repair anything. The wires stay the extracted ones,
# so the figures here leave out the new cell's pin, which is larger: hence
# the margin under the limit. The stage fails when a pin stays over.

foreach name {ECO_ODB ECO_SPEF ECO_SDC ECO_CLOCK_SLEW ECO_CLOCK_SIZES ECO_CLOCK_RESIZE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_clock_slew: $name is not set"
  }
}
# The typical corner's cells, and the SRAMs' only views
if {[info exists ::env(ECO_LIBS)]} {
  set libs $::env(ECO_LIBS)
} else {
  set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
}

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Register clock pins over the limit, worst first, in ps
proc slow_pins {limit} {
  set rows {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend rows [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $rows]
}

proc pin_driver {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return [$pin instance]
    }
  }
  error "eco_clock_slew: no driver on [get_full_name $net]"
}

# The next size with the same threshold, or "" at the largest
proc next_size {cell} {
  if {![regexp {^BUF([^_]+)(_.*)$} $cell all size suffix]} {
    return ""
  }
  set index [lsearch -exact $::env(ECO_CLOCK_SIZES) $size]
  if {$index < 0} {
    error "eco_clock_slew: $cell is not among ECO_CLOCK_SIZES ($::env(ECO_CLOCK_SIZES))"
  }
  set next [lindex $::env(ECO_CLOCK_SIZES) [expr {$index + 1}]]
  if {$next eq ""} {
    return ""
  }
  set lib_cell [get_lib_cells -quiet BUF$next$suffix]
  if {$lib_cell eq ""} {
    error "eco_clock_slew: no cell BUF$next$suffix"
  }
  return BUF$next$suffix
}

set limit $::env(ECO_CLOCK_SLEW)
set before [slow_pins 0]
puts [format "eco_clock_slew: worst clock-pin slew at the typical corner %.2f ps (%s)" \
  [lindex $before 0 1] [lindex $before 0 0]]

set resized [dict create]
set stuck {}
for {set round 1} {$round <= 10} {incr round} {
  set over [slow_pins $limit]
  if {$over eq {}} break
  set drivers [dict create]
  foreach row $over {
    lassign $row pin_name slew
    set inst [pin_driver $pin_name]
    set name [get_full_name $inst]
    if {[dict exists $drivers $name] || $name in $stuck} continue
    dict set drivers $name $inst
    set cell [get_name [$inst liberty_cell]]
    set next [next_size $cell]
    if {$next eq ""} {
      puts [format "eco_clock_slew: %s (%s) has no larger size, %s at %.2f ps" $name $cell $pin_name $slew]
      lappend stuck $name
      continue
    }
    replace_cell $inst [get_lib_cells $next]
    dict set resized $name $next
    puts [format "eco_clock_slew: round %d, %s %s to %s for %s at %.2f ps" $round $name $cell $next $pin_name $slew]
  }
  if {[dict size $drivers] == [llength $stuck]} break
}

set channel [open $::env(ECO_CLOCK_RESIZE) w]
dict for {name cell} $resized {
  puts $channel "$name $cell"
}
close $channel

set after [slow_pins 0]
puts [format "eco_clock_slew: %d clock buffers upsized, worst clock-pin slew %.2f ps (%s)" \
  [dict size $resized] [lindex $after 0 1] [lindex $after 0 0]]
set over [slow_pins $limit]
if {$over ne {}} {
  error "eco_clock_slew: [llength $over] clock pins stay over $limit ps: [lrange $over 0 4]"
}
