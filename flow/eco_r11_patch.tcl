# Release 1.1 patch: FRAME_SATURATED on the routed database of release 1.0

# On its own the script writes the patched database for the hold session.
# flow/eco_r11.tcl sources it again into the route session, on the released
# database as loaded there, so that the global router sees every edit.
set source $::env(ECO_SOURCE)
set route_session [info exists ::r11_route_session]
if {!$route_session} {
  source $::env(SCRIPTS_DIR)/util.tcl
  if {[env_var_exists_and_non_empty PLATFORM_TCL]} {
    source $::env(PLATFORM_TCL)
  }
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $source/6_final.odb
  read_sdc $source/6_final.sdc
}

set db [ord::get_db]
set block [ord::get_db_block]
remove_fillers
if {$route_session} {
  global_route -start_incremental
}

# Released cells
# Names are those of the netlist of release 1.0, with the database's
# escapes before brackets. A cell that is missing or has changed its
# function stops the patch.
proc released {name pattern} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco_r11: released cell $name is missing"
  }
  set master [[$inst getMaster] getName]
  if {![regexp $pattern $master]} {
    error "eco_r11: released cell $name is $master, expected $pattern"
  }
  return $inst
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_r11: [$inst getName]/$pin has no net"
  }
  return $net
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The saturation event
# SATURATED's next state is rst_n & (saturated | event) in one OA21, whose
# OR reaches it as eight terms over three gates: synthesis merged the
# enable's OR with the hold term, so no single net carries the event. The
# patch takes the eight term nets at the inputs of those gates, which leaves
# the adders and the macros' outputs as they are.
set saturated_next [released {_161851_} {^OA21x}]
set enable_or [released {_161807_} {^OR4x}]
set enable_ao [released {_161806_} {^AO21x}]
set hold_or [released {_161805_} {^OR4x}]
set saturated_flop [released {u_demand_acc.saturated$_SDFFE_PP0P_} {^SDFHx}]
if {[net_of $hold_or A] ne [net_of [released {_089437_} {^INVx}] Y]
    || [net_of [released {_089437_} {^INVx}] A] ne [net_of $saturated_flop QN]} {
  error "eco_r11: the hold term of SATURATED is not where the release had it"
}
set event_terms [list [net_of $enable_or A] [net_of $enable_or B] [net_of $enable_or C] \
  [net_of $enable_ao A1] [net_of $enable_ao A2] [net_of $hold_or B] [net_of $hold_or C] \
  [net_of $hold_or D] [net_of $saturated_next A2]]
set core_reset_n [net_of $saturated_next B]

# Other released nets
set frame_start_n [net_of [released {frame_start$_SDFF_PP0_} {^SDFHx}] QN]
set ring_next [released {_163708_} {^NOR2x}]
set ring_reset [net_of $ring_next B]
set hold_reference [released {u_cdc_status.hold[113]$_DFFE_PP_} {^SDFHx}]
set copy_reference [released {u_cdc_status.dst_data[113]$_SDFFE_PP0P_} {^SDFHx}]
if {[net_of $ring_next A] ne [net_of $hold_reference QN] || [net_of $ring_next Y] ne [net_of $copy_reference D]} {
  error "eco_r11: bit 113 of the status copy is not where the release had it"
}
set hit [net_of [released {_087966_} {^AND5x}] Y]
set address_high [net_of [released {_098733_} {^AND2x}] Y]
set address_low [lmap bit {34 33 32} {net_of [released "u_ring_node.in_data\[$bit\]\$_DFF_P_" {^SDFHx}] QN}]
set response_flop [released {u_ring_node.ring_out_data[2]$_DFF_P_} {^SDFHx}]
set response_bit [net_of $response_flop D]

# New cells and nets
# A net never takes a cell's name: the SPEF reader takes a node NAME:N of
# such a net for a pin of that cell, and drops it.
set added {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco_r11: net $name exists"
  }
  return $net
}

# Names are given as the netlist writes them, and stored with the
# database's escapes before brackets, as the released registers are.
proc new_cell {name master pins} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  if {$cell eq "NULL"} {
    error "eco_r11: cannot add $name ($master)"
  }
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect $net
  }
  lappend ::added $cell
  return $cell
}

set flop_master SDFHx1_ASAP7_75t_L

# Flag or event
# The event's terms arrive late from the saturating adders, where SATURATED
# keeps about 20 ps, so the in-frame flag joins the OR here and each next
# state is one gate beyond it, in SLVT.
set flag_n [new_net eco11_net_frame_flag_n]
set flag [new_net eco11_net_frame_flag]
set event_low [new_net eco11_net_event_low]
set event_mid [new_net eco11_net_event_mid]
set flag_or_event [new_net eco11_net_flag_or_event]
new_cell eco11_frame_flag INVx1_ASAP7_75t_R [list A $flag_n Y $flag]
new_cell eco11_event_low OR4x2_ASAP7_75t_SL [list A [lindex $event_terms 5] B [lindex $event_terms 6] \
  C [lindex $event_terms 7] D $flag Y $event_low]
new_cell eco11_event_mid AO21x2_ASAP7_75t_SL [list A1 [lindex $event_terms 3] A2 [lindex $event_terms 4] \
  B $event_low Y $event_mid]
new_cell eco11_flag_or_event OR5x2_ASAP7_75t_SL [list A [lindex $event_terms 0] B [lindex $event_terms 1] \
  C [lindex $event_terms 2] D $event_mid E [lindex $event_terms 8] Y $flag_or_event]

# Frame sync seen, high in cycle 2
set frame_start [new_net eco11_net_frame_start]
set swap_next [new_net eco11_net_swap_seen_next]
set swap_seen_n [new_net eco11_net_swap_seen_n]
set swap_seen [new_net eco11_net_swap_seen]
new_cell eco11_frame_start INVx1_ASAP7_75t_R [list A $frame_start_n Y $frame_start]
new_cell eco11_swap_seen_next AND2x2_ASAP7_75t_R [list A $core_reset_n B $frame_start Y $swap_next]
set swap_flop [new_cell {u_demand_acc.swap_seen$_SDFF_PP0_} $flop_master [list D $swap_next QN $swap_seen_n]]
new_cell eco11_swap_seen INVx1_ASAP7_75t_R [list A $swap_seen_n Y $swap_seen]

# In-frame flag, cleared in cycle 2
set flag_next [new_net eco11_net_frame_flag_next]
new_cell eco11_frame_flag_next AND3x2_ASAP7_75t_SL [list A $core_reset_n B $swap_seen_n C $flag_or_event \
  Y $flag_next]
set flag_flop [new_cell {u_demand_acc.frame_flag$_SDFF_PP0_} $flop_master [list D $flag_next QN $flag_n]]

# FRAME_SATURATED, renewed in cycle 2
# Its inverter also drives the holding register beside the ring node, far
# away, hence the size.
set frame_saturated_n [new_net eco11_net_frame_saturated_n]
set frame_saturated [new_net eco11_net_frame_saturated]
set frame_saturated_next [new_net eco11_net_frame_saturated_next]
new_cell eco11_frame_saturated INVx4_ASAP7_75t_R [list A $frame_saturated_n Y $frame_saturated]
new_cell eco11_frame_saturated_next AO33x2_ASAP7_75t_SL [list A1 $flag_or_event A2 $swap_seen A3 $core_reset_n \
  B1 $frame_saturated B2 $swap_seen_n B3 $core_reset_n Y $frame_saturated_next]
set saturated_flop_new [new_cell {u_demand_acc.frame_saturated$_SDFFE_PP0P_} $flop_master \
  [list D $frame_saturated_next QN $frame_saturated_n]]

# Status bit 114: holding register (no reset) and ring copy
set hold_n [new_net eco11_net_hold_114_n]
set copy_next [new_net eco11_net_copy_114_next]
set copy_n [new_net eco11_net_copy_114_n]
set hold_flop [new_cell {u_cdc_status.hold[114]$_DFFE_PP_} $flop_master [list D $frame_saturated QN $hold_n]]
new_cell eco11_copy_114_next NOR2x1_ASAP7_75t_R [list A $hold_n B $ring_reset Y $copy_next]
set copy_flop [new_cell {u_cdc_status.dst_data[114]$_SDFFE_PP0P_} $flop_master [list D $copy_next QN $copy_n]]

# STATUS read: bit 2 of a response to address 0x10 is the copy's bit 114
set copy [new_net eco11_net_copy_114]
set status_read [new_net eco11_net_status_read]
set response_next [new_net eco11_net_response_2_next]
new_cell eco11_copy_114 INVx1_ASAP7_75t_R [list A $copy_n Y $copy]
new_cell eco11_status_read AND5x1_ASAP7_75t_R [list A $hit B $address_high C [lindex $address_low 0] \
  D [lindex $address_low 1] E [lindex $address_low 2] Y $status_read]
new_cell eco11_response_2 AO21x1_ASAP7_75t_R [list A1 $status_read A2 $copy B $response_bit Y $response_next]
[$response_flop findITerm D] disconnect
[$response_flop findITerm D] connect $response_next
puts "eco_r11: [llength $added] cells added"

# Placement
# Each new flop starts on its reference register of release 1.0, and each
# new gate at the centre of the cells it connects to. The legalizer then
# moves only the new cells, every released one being LOCKED.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
foreach {flop reference} [list $swap_flop $saturated_flop $flag_flop $saturated_flop \
    $saturated_flop_new $saturated_flop $hold_flop $hold_reference $copy_flop $copy_reference] {
  $flop setLocation {*}[$reference getLocation]
  $flop setPlacementStatus PLACED
  dict set placed [$flop getName] 1
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach cell $added {
    if {[dict exists $placed [$cell getName]]} continue
    set points {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $cell} continue
        if {[dict exists $cells_before [$inst getName]] || [dict exists $placed [$inst getName]]} {
          lappend points [centre_of $inst]
        }
      }
    }
    if {$points eq {}} continue
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $cell setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $cell setPlacementStatus PLACED
    dict set placed [$cell getName] 1
  }
}
if {[dict size $placed] != [llength $added]} {
  error "eco_r11: [expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}

# Clocks
# Each new flop is clocked from the nearest leaf of the tree that clocks its
# reference register: the free core_clk tree for the demand registers, and
# the clock gates' trees for the holding register and the ring copy.
proc clock_class {flop} {
  set iterm [$flop findITerm CLK]
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco_r11: [$flop getName] has no clock"
    }
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] {*}$path]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "eco_r11: clock net [$net getName] has no driver"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend path [$driver getName]
      set iterm [$driver findITerm CLK]
    } else {
      set iterm ""
      foreach other [$driver getITerms] {
        if {[$other isInputSignal] && [$other getSigType] eq "SIGNAL"} {
          set iterm $other
        }
      }
      if {$iterm eq ""} {
        error "eco_r11: clock driver [$driver getName] has no input"
      }
    }
  }
  error "eco_r11: clock path of [$flop getName] is too deep"
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $cells_before [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  dict lappend leaves [clock_class $inst] [$clock getNet]
}

proc nearest_leaf {flop reference} {
  set class [clock_class $reference]
  lassign [centre_of $flop] x y
  set best ""
  set best_distance 0
  foreach net [lsort -unique [dict get $::leaves $class]] {
    # A net straight from the port has no tree yet (a database before CTS)
    if {[llength [$net getBTerms]] > 0 && $best eq ""} {
      set best $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [centre_of [$iterm getInst]] u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco_r11: no clock leaf for [$flop getName]"
  }
  return [list $best $best_distance]
}

set clock_reference [dict create \
  [$swap_flop getName] $saturated_flop [$flag_flop getName] $saturated_flop \
  [$saturated_flop_new getName] $saturated_flop [$hold_flop getName] $hold_reference \
  [$copy_flop getName] $copy_reference]
set new_flops [list $swap_flop $flag_flop $saturated_flop_new $hold_flop $copy_flop]
foreach flop $new_flops {
  set reference [dict get $clock_reference [$flop getName]]
  lassign [nearest_leaf $flop $reference] leaf distance
  [$flop findITerm CLK] connect $leaf
  puts [format "eco_r11: %s on clock net %s (%s), leaf %.1f um away" [$flop getName] [$leaf getName] \
    [join [clock_class $reference] /] [expr {$distance / 1000.0}]]
}

# Scan
# Each new flop goes into the chain of the nearest scan flop of its own
# clock port, just ahead of that flop, and takes its scan enable net.
set chain_lines {}
set channel [open $source/../base/scan_chains.txt]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lappend chain_lines $line
}
close $channel
set chains [dict create]
foreach line $chain_lines {
  lassign $line chain order name
  dict lappend chains $chain $name
}

proc port_of {flop} {
  return [lindex [clock_class $flop] 0]
}

foreach flop $new_flops {
  set port [port_of [dict get $clock_reference [$flop getName]]]
  lassign [centre_of $flop] x y
  set best ""
  set best_distance 0
  dict for {chain names} $chains {
    set index 0
    foreach name $names {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst ne "NULL" && [dict exists $cells_before [$inst getName]] && [port_of $inst] eq $port} {
        lassign [centre_of $inst] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $chain $index $inst]
          set best_distance $distance
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "eco_r11: no $port scan flop for [$flop getName]"
  }
  lassign $best chain index next
  set scan_in [net_of $next SI]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [net_of $flop QN]
  [$flop findITerm SI] connect $scan_in
  [$flop findITerm SE] connect [net_of $next SE]
  dict set chains $chain [linsert [dict get $chains $chain] $index [string map {\\ {}} [$flop getName]]]
  puts [format "eco_r11: %s joins chain %d ahead of %s (%.1f um)" [$flop getName] $chain [$next getName] \
    [expr {$best_distance / 1000.0}]]
}

set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel "# chain order instance"
foreach chain [lsort -integer [dict keys $chains]] {
  set order 0
  foreach name [dict get $chains $chain] {
    puts $channel "$chain $order $name"
    incr order
  }
  puts "eco_r11: chain $chain has [llength [dict get $chains $chain]] flops"
}
close $channel

# Legalization of the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set channel [open $::env(RESULTS_DIR)/6_0_r11_added.txt w]
foreach cell $added {
  lassign [$cell getLocation] x y
  puts $channel [format "%s %s %.3f %.3f" [string map {\\ {}} [$cell getName]] [[$cell getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $channel

# Nets whose pins changed, for the route
set channel [open $::env(RESULTS_DIR)/6_0_r11_touched.txt w]
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    puts $channel $name
    incr touched
  }
}
close $channel
puts "eco_r11: $touched nets with new or changed pins"

if {!$route_session} {
  write_db $::env(RESULTS_DIR)/6_0_r11_patched.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_r11_patched.sdc
}
