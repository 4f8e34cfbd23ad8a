# Hold endpoints of the routed block at one corner (ECO_CORNER, SLOW or
# FAST), timed as sign-off times them: that corner alone loaded and the
# constraints read afresh. The stage runs it once for each corner, each in a
# session of its own, and the ECO takes the worse slack of each endpoint.
# The port budgets take the register nearest the mean clock arrival as their
# reference, and with both corners loaded that register is chosen over
# both, so such a session read the ports' hold up to 8 ps off sign-off's
# (R3: +6.2 ps where sign-off read -1.4 ps on the same path). The slow
# corner counts too: the clock arrives latest there, and on H6's database a
# scan input's first flop missed hold at SS alone (-1.28 ps at
# u_demand_acc.frame_flag, above the margin at FF).
#
# Only func mode is timed. With scan_en held at 1, OpenSTA passes no edge
# through the clock gates' test enable, so a shift session here leaves the
# gated registers unclocked and picks another reference register (R3:
# -12.3 ps on scan_in[5], where sign-off read +2.8 ps in both modes).
# Sign-off's hold paths on R3 and H6 were the same in func and shift,
# since the scan inputs keep their hold checks with scan_en at 0.

foreach name {ECO_ODB ECO_SPEF ECO_SDC ECO_HOLD_MARGIN ECO_TARGETS ECO_CLOCK_RESIZE ECO_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_hold_targets: $name is not set"
  }
}
set corner $::env(ECO_CORNER)
if {$corner ni {SLOW FAST}} {
  error "eco_hold_targets: ECO_CORNER is SLOW or FAST, not $corner"
}
if {[info exists ::env(ECO_LIBS)]} {
  set libs $::env(ECO_LIBS)
} else {
  set libs $::env(${corner}_LIB_FILES)
}

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)

# Clock buffers that the ECO upsizes for clock-pin slew
# (flow/eco_clock_slew.tcl), so that hold is timed on the clock the ECO
# leaves. The extracted wires stay.
set channel [open $::env(ECO_CLOCK_RESIZE)]
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} continue
  lassign $line name cell
  replace_cell [get_cells $name] [get_lib_cells $cell]
  puts "eco_hold_targets: $name is $cell"
}
close $channel
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The margin is in the library's unit (ps), the paths' slacks in seconds.
set paths [sta::find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)]
set channel [open $::env(ECO_TARGETS) w]
set count 0
foreach path $paths {
  set pin [$path pin]
  if {[$pin is_top_level_port]} {
    # An output port's hold belongs to the budget outside; none is below
    # the margin on R3, and the stage buffers only register inputs.
    error "eco_hold_targets: output port [get_full_name $pin] is below the hold margin"
  }
  puts $channel [format "%s %.2f" [get_full_name $pin] [expr {[$path slack] * 1e12}]]
  incr count
}
close $channel
puts [format "eco_hold_targets: %d endpoints below %s ps at the %s corner, worst hold %.2f ps" \
  $count $::env(ECO_HOLD_MARGIN) [string tolower $corner] [expr {[sta::worst_slack_cmd min] * 1e12}]]
