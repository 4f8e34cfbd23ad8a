# Release 1.2 restitch: core scan chains rebalanced on release 1.1's database

# On its own the script chooses the moves, applies them and writes the
# restitched database for the screen. flow/eco_r12.tcl sources it again into
# the route session, where it applies the chosen moves inside the
# incremental global route.
set source $::env(ECO_SOURCE)
set moves_file $::env(RESULTS_DIR)/6_0_r12_moves.txt
set route_session [info exists ::r12_route_session]
if {!$route_session} {
  source $::env(SCRIPTS_DIR)/util.tcl
  if {[env_var_exists_and_non_empty PLATFORM_TCL]} {
    source $::env(PLATFORM_TCL)
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
  }
  read_db $source/6_final.odb
}
set block [ord::get_db_block]

proc find_flop {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    error "eco_r12: no scan flop $name"
  }
  return $inst
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  lassign [centre_of $a] x0 y0
  lassign [centre_of $b] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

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

# Released chains
set chains [dict create]
set channel [open $source/scan_chains.txt]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign $line chain order name
  dict lappend chains $chain $name
}
close $channel
set released_lengths [lmap chain [lsort -integer [dict keys $chains]] {llength [dict get $chains $chain]}]

# The load on a chain's last QN net that leads to its scan_out port, past
# the port buffers
proc out_sink {chain} {
  set tail [find_flop [lindex [dict get $::chains $chain] end]]
  set port "scan_out\[$chain\]"
  foreach load [[[$tail findITerm QN] getNet] getITerms] {
    if {![$load isInputSignal] || ![is_buffer [$load getInst]]} continue
    set nets {}
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal]} {
        lappend nets [$output getNet]
      }
    }
    for {set depth 0} {$depth < 16 && $nets ne {}} {incr depth} {
      set next {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if {[string map {\\ {}} [$bterm getName]] eq $port} {
            return $load
          }
        }
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && [is_buffer [$other getInst]]} {
            foreach output [[$other getInst] getITerms] {
              if {[$output isOutputSignal]} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  error "eco_r12: the last flop of chain $chain reaches $port through no buffer"
}

# Whether a flop samples the other clock within a few gates of D, as the
# floorplan check judges a chain's end
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [string map {\\ {}} [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

proc samples_other_clock {flop} {
  set clock [clock_source [$flop findITerm CLK]]
  set nets [list [[$flop findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 4 && $nets ne {}} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [clock_source $clock_pin] ne $clock} {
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

# Choice of moves
# Chain 0 has two flops too many and chains 1, 2 and 5 one too few. One of
# its last flops goes to the start of chain 1, the next strip, and one other
# flop of chain 0 goes between two neighbours in chain 2, so that two flops
# change chain. Chain 1's strip lies between chains 0 and 2, so that hop is
# the long one. A move that the screen rejected is not chosen again.
if {!$route_session} {
  set rejected {}
  set rejected_file $::env(RESULTS_DIR)/6_0_r12_rejected.txt
  if {[file exists $rejected_file]} {
    set channel [open $rejected_file]
    foreach line [split [read $channel] \n] {
      if {$line ne ""} {
        lappend rejected [lindex $line 0]
      }
    }
    close $channel
  }

  set lengths [lmap chain {0 1 2 3 4 5 6} {llength [dict get $chains $chain]}]
  if {$lengths ne {1566 1563 1563 1564 1564 1563 1564}} {
    error "eco_r12: core chains are $lengths, not release 1.1's"
  }
  set longest_hop 0.0
  dict for {chain names} $chains {
    foreach a [lrange $names 0 end-1] b [lrange $names 1 end] {
      set longest_hop [expr {max($longest_hop, [distance_um [find_flop $a] [find_flop $b]])}]
    }
  }
  puts [format "eco_r12: longest released scan hop %.1f um" $longest_hop]

  # Clock arrivals at FF from release 1.1's parasitics, for the ranking
  # A new hop keeps its hold when its launching flop's clock arrives no
  # earlier than its capturing flop's. A port hop is compared with the head
  # that the port fed before, whose hold the release met.
  read_spef $::env(ECO_SPEF)
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  set arrivals [dict create]
  proc arrival {name} {
    if {![dict exists $::arrivals $name]} {
      set pin [get_pins "[[find_flop $name] getName]/CLK"]
      dict set ::arrivals $name [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    return [dict get $::arrivals $name]
  }
  proc margin {launch capture} {
    return [expr {[arrival $launch] - [arrival $capture]}]
  }

  # First move: one of the last flops of chain 0 to the start of chain 1
  set names0 [dict get $chains 0]
  set names1 [dict get $chains 1]
  set candidates {}
  for {set i [expr {[llength $names0] - 3}]} {$i < [llength $names0]} {incr i} {
    set name [lindex $names0 $i]
    set rest [lreplace $names0 $i $i]
    if {[samples_other_clock [find_flop [lindex $rest end]]]} continue
    set margins {}
    if {$i < [llength $names0] - 1} {
      lappend margins [margin [lindex $names0 [expr {$i - 1}]] [lindex $names0 [expr {$i + 1}]]]
    }
    for {set position 0} {$position < 3} {incr position} {
      set key "first:$name@1.$position"
      if {$key in $rejected} continue
      set next [lindex $names1 $position]
      if {$position == 0} {
        set in [margin $next $name]
      } else {
        set in [margin [lindex $names1 [expr {$position - 1}]] $name]
      }
      set score [tcl::mathfunc::min {*}$margins $in [margin $name $next]]
      lappend candidates [list $score [distance_um [find_flop $name] [find_flop $next]] $name $position]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  if {$candidates eq {}} {
    error "eco_r12: no candidate left for the first move"
  }
  lassign [lindex $candidates 0] score length mover position
  set first [list 0 $mover 1 $position]
  puts [format "eco_r12: first move %s to chain 1 at %d, clock margin %.1f ps, %.1f um" $mover $position $score $length]

  # Second move: another flop of chain 0 between two neighbours of chain 2
  # (chain 5 lies over 100 um from chain 0), the shortest longest hop among
  # those with 10 ps of clock margin
  set centres [dict create]
  foreach chain {0 2} {
    foreach name [dict get $chains $chain] {
      lassign [centre_of [find_flop $name]] x y
      dict set centres $name [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  proc apart {a b} {
    lassign [dict get $::centres $a] x0 y0
    lassign [dict get $::centres $b] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set hops2 {}
  set names2 [dict get $chains 2]
  set position 1
  foreach previous [lrange $names2 0 end-1] next [lrange $names2 1 end] {
    if {[lindex [dict get $centres $previous] 0] < 90.0 || [lindex [dict get $centres $next] 0] < 90.0} {
      lappend hops2 [list $previous $next $position]
    }
    incr position
  }
  set candidates {}
  for {set i 1} {$i < [llength $names0] - 1} {incr i} {
    set name [lindex $names0 $i]
    set before [lindex $names0 [expr {$i - 1}]]
    set after [lindex $names0 [expr {$i + 1}]]
    if {$mover in [list $before $name $after]} continue
    if {[lindex [dict get $centres $name] 0] < 40.0} continue
    set closing [apart $before $after]
    foreach hop2 $hops2 {
      lassign $hop2 previous next position
      set hop [expr {max([apart $previous $name], [apart $name $next], $closing)}]
      if {$hop <= 45.0 && "second:$name@2.$position" ni $rejected} {
        lappend candidates [list $hop $name $position $previous $next $before $after]
      }
    }
  }
  set candidates [lsort -real -index 0 $candidates]
  puts "eco_r12: [llength $candidates] candidates for the second move within 45 um"
  set second {}
  set best {}
  foreach candidate $candidates {
    lassign $candidate hop name position previous next before after
    if {$hop > $longest_hop} break
    set score [expr {min([margin $previous $name], [margin $name $next], [margin $before $after])}]
    if {$best eq {} || $score > [lindex $best 0]} {
      set best [list $score $hop $name $position $previous]
    }
    if {$score >= 10.0} {
      break
    }
  }
  if {$best eq {}} {
    error "eco_r12: no candidate left for the second move"
  }
  lassign $best score hop name position previous
  set second [list 0 $name 2 $position]
  puts [format "eco_r12: second move %s to chain 2 at %d after %s, longest new hop %.1f um, clock margin %.1f ps" \
    $name $position $previous $hop $score]
  set channel [open $moves_file w]
  puts $channel "# from flop to position"
  puts $channel $first
  puts $channel $second
  close $channel
}

# Moves
set cells_before [$block getInsts]
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set moves {}
set channel [open $moves_file]
foreach line [split [read $channel] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend moves $line
  }
}
close $channel

# A flop leaves its chain: the pin that its QN fed (the next flop's SI, or
# the port buffer after the last flop) takes the net that fed its SI, hold
# buffers included. It then goes ahead of the flop at a position of another
# chain, or after the last one: its SI takes the net that fed that pin, and
# the pin takes its QN.
set connections {}
foreach move $moves kind {first second} {
  lassign $move from name to position
  set flop [find_flop $name]
  set names [dict get $chains $from]
  set index [lsearch -exact $names $name]
  if {$index < 0} {
    error "eco_r12: $name is not on chain $from"
  }
  set feed [[$flop findITerm SI] getNet]
  if {$index == [llength $names] - 1} {
    set sink [out_sink $from]
  } else {
    set sink [[find_flop [lindex $names [expr {$index + 1}]]] findITerm SI]
  }
  [$flop findITerm SI] disconnect
  $sink disconnect
  $sink connect $feed
  set key $kind:$name@$to.$position
  lappend connections [list $key $from [driver_of $feed] $sink]
  dict set chains $from [lreplace $names $index $index]

  set names [dict get $chains $to]
  if {$position == [llength $names]} {
    set sink [out_sink $to]
  } else {
    set sink [[find_flop [lindex $names $position]] findITerm SI]
  }
  set feed [$sink getNet]
  $sink disconnect
  $sink connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $feed
  lappend connections [list $key $to [driver_of $feed] [$flop findITerm SI]] \
    [list $key $to [$flop findITerm QN] $sink]
  dict set chains $to [linsert $names $position $name]
  puts "eco_r12: $name moves from chain $from to chain $to at position $position"
}

# New chain list
set lengths [lmap chain {0 1 2 3 4 5 6} {llength [dict get $chains $chain]}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "eco_r12: core chains are $lengths after the moves"
}
foreach chain [lsort -integer [dict keys $chains]] {
  if {[samples_other_clock [find_flop [lindex [dict get $chains $chain] end]]]} {
    error "eco_r12: chain $chain ends on a flop that samples the other clock"
  }
}
if {!$route_session} {
  set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
  puts $channel "# chain order instance"
  foreach chain [lsort -integer [dict keys $chains]] {
    set order 0
    foreach name [dict get $chains $chain] {
      puts $channel "$chain $order $name"
      incr order
    }
  }
  close $channel
  puts "eco_r12: chains $released_lengths become [lmap chain [lsort -integer [dict keys $chains]] {llength [dict get $chains $chain]}]"

  # Changed connections with their lengths, for the screen and the record
  set channel [open $::env(RESULTS_DIR)/6_0_r12_connections.txt w]
  puts $channel "# move chain driver load length_um"
  foreach connection $connections {
    lassign $connection move chain driver load
    puts $channel [format "%s %d %s %s %.1f" $move $chain [pin_name $driver] [pin_name $load] \
      [distance_um [$driver getInst] [$load getInst]]]
  }
  close $channel
}

# Nets whose pins changed, for the screen and the route
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict get $pins_before [$net getName]] ne [net_pins $net]} {
    lappend changed_nets [$net getName]
  }
}
if {[llength [$block getInsts]] != [llength $cells_before]} {
  error "eco_r12: the cell count changed"
}
puts "eco_r12: [llength $changed_nets] nets with changed pins: $changed_nets"
if {!$route_session} {
  set channel [open $::env(RESULTS_DIR)/6_0_r12_changed.txt w]
  puts $channel [join $changed_nets \n]
  close $channel
  write_db $::env(RESULTS_DIR)/6_0_r12_restitched.odb
}
