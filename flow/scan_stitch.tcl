# Scan chains by placement

# Chains 0 to 6 take the core_clk flops and chain 7 the ring_clk flops, so
# no chain crosses clocks. SDFH has only QN, so every stage inverts, which
# the shift simulation allows for.

set block [ord::get_db_block]

proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock domain: the port reached from the clock pin back through buffers,
# inverters and clock gates
proc clock_port_of {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_buffer $inst]} {
      set iterm [input_of $inst]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage, or any register that captures data from
# the other clock, has a flop of that clock within a few gates of its D.
proc samples_other_clock {flop domain domains} {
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
      if {[dict exists $domains [$inst getName]]} {
        if {[dict get $domains [$inst getName]] ne $domain} {
          return 1
        }
        continue
      }
      if {[[$inst getMaster] isSequential]} continue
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

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Down the west half of a strip and up the east half, so that a chain
# starts and ends near its pins on the north edge
proc snake {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[center_of $flop]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# The clock gate nearest a flop on its clock path, or none for a flop on
# the free trunk
proc gate_of {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set iterm [input_of $inst]
  }
  return ""
}

# A strip is shifted one gate domain after the other, so that a stage and
# the next share a branch of the tree and need no hold buffer. Each snake
# starts and ends near the north edge, so the jumps between domains stay
# short.
proc snake_by_gate {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [gate_of $flop] $flop
  }
  set order {}
  foreach gate [lsort [dict keys $groups]] {
    lappend order {*}[snake [dict get $groups $gate]]
  }
  return $order
}

# The port's net, or the output net of the buffer that the flow put on it
proc scan_input_net {port} {
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# The tie cell that holds the scan output low, through any port buffer;
# its load moves to the chain's last QN and the tie is removed.
proc replace_tie {port net} {
  set load ""
  set tied [$port getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $tied]
    if {$driver eq "NULL"} {
      error "scan_stitch: [$port getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      break
    }
    if {![is_buffer $inst]} {
      error "scan_stitch: [$port getName] is driven by [$inst getName], not by a tie cell"
    }
    set load [input_of $inst]
    set tied [$load getNet]
  }
  if {$load eq ""} {
    $port connect $net
  } else {
    $load connect $net
  }
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tied
  }
}

# Scan flops and their domains
set domains {}
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port_of $inst]
  dict set domains [$inst getName] $port
  switch -- $port {
    core_clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "scan_stitch: [$inst getName] is clocked from '$port', not from core_clk or ring_clk" }
  }
}
if {[llength $core_flops] < 7 || [llength $ring_flops] < 1} {
  error "scan_stitch: [llength $core_flops] core_clk and [llength $ring_flops] ring_clk scan flops"
}

# Core chains
# Equal strips by x, each taking the next core chain in the order of the
# chains' scan inputs from west to east
set core_chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  lappend core_chains [list $chain [[$pin getBBox] xMin]]
}
set core_chains [lmap entry [lsort -integer -index 1 $core_chains] {lindex $entry 0}]

set by_x [lmap entry [lsort -integer -index 1 [lmap flop $core_flops {list $flop {*}[center_of $flop]}]] {lindex $entry 0}]
set count [llength $by_x]
set chains {}
for {set strip 0} {$strip < 7} {incr strip} {
  set first [expr {$strip * $count / 7}]
  set last [expr {($strip + 1) * $count / 7 - 1}]
  dict set chains [lindex $core_chains $strip] [snake_by_gate [lrange $by_x $first $last]]
}
dict set chains 7 [snake_by_gate $ring_flops]

# No chain may end on a synchronizer's first stage, whose output would
# then leave the block. The nearest flop that samples only its own clock
# takes the last place.
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  set domain [dict get $domains [[lindex $flops 0] getName]]
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![samples_other_clock [lindex $flops $index] $domain $domains]} break
  }
  if {$index < 0} {
    error "scan_stitch: every flop of chain $chain samples the other clock"
  }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  dict set chains $chain $flops
}

# Stitching
# The chain list names each flop as the netlist does, without the
# database's escapes before brackets.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain order instance"
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  set net [scan_input_net [$block findBTerm "scan_in\[$chain\]"]]
  set order 0
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]__scan_qn"]
      [$flop findITerm QN] connect $net
    }
    puts $chain_file "$chain $order [string map {\\ {}} [$flop getName]]"
    incr order
  }
  replace_tie [$block findBTerm "scan_out\[$chain\]"] $net
  set gates [lsort -unique [lmap flop $flops {gate_of $flop}]]
  puts [format "scan_stitch: chain %d, %s, %d flops in %d gate domains, from %s to %s" $chain \
    [dict get $domains [[lindex $flops 0] getName]] [llength $flops] [llength $gates] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $chain_file

# Port buffers
# A scan port that meets a flop directly gets a buffer beside its pin, so
# that every port has one.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_buffers 0
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]] && ![string match scan_out* [$port getName]]} continue
  set net [$port getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![is_buffer [$iterm getInst]]} {
      set direct 1
    }
  }
  if {!$direct} continue

  set name "scan_port_buffer_[string map {[ _ ] {}} [$port getName]]"
  set buffer [odb::dbInst_create $block $port_master $name]
  set port_net [odb::dbNet_create $block ${name}_net]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm connect $port_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "scan_stitch: $port_buffers scan ports buffered"

# Supply pins
# Timing-driven placement adds buffers, and ORFS connects supplies only in
# its final report, so the new cells are tied to VDD and VSS here.
global_connect
