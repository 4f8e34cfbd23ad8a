# Share of the M5, M6 and M7 tracks that the supply straps take

set name strap_share_pct
set limit 20.0
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow/results/asap7/gully_sched/base"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]

proc fail {reason} {
  puts "FAIL $::name: $reason"
  exit 1
}

if {![file readable $odb]} {
  fail "$odb is missing or unreadable"
}
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# A track is taken where a strap overlaps a minimum-width wire centred on
# it. Straps that do not span the core, such as those over the SRAMs, take
# a track only over their own length, so each track counts with the share
# of the core length that straps cover.
set failed {}
foreach layer_name {M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    fail "no layer $layer_name"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no track grid on $layer_name"
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set across {xMin xMax}
    set along {yMin yMax}
    set coordinates [$grid getGridX]
  } else {
    set across {yMin yMax}
    set along {xMin xMax}
    set coordinates [$grid getGridY]
  }
  set low [$core [lindex $across 0]]
  set high [$core [lindex $across 1]]
  set start [$core [lindex $along 0]]
  set end [$core [lindex $along 1]]
  set tracks [lsort -integer [lmap track $coordinates {expr {$track >= $low && $track <= $high ? $track : [continue]}}]]
  if {[llength $tracks] == 0} {
    fail "no $layer_name tracks inside the core"
  }

  # Covered stretches of each track
  set half [expr {[$layer getWidth] / 2}]
  set covered {}
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        incr straps
        set first [expr {[lsearch -sorted -integer -bisect $tracks [expr {[$wire [lindex $across 0]] - $half}]] + 1}]
        set last [lsearch -sorted -integer -bisect $tracks [expr {[$wire [lindex $across 1]] + $half - 1}]]
        set from [expr {max($start, [$wire [lindex $along 0]])}]
        set to [expr {min($end, [$wire [lindex $along 1]])}]
        if {$to <= $from} continue
        for {set index $first} {$index <= $last} {incr index} {
          dict lappend covered $index [list $from $to]
        }
      }
    }
  }
  if {$straps == 0} {
    fail "no supply straps on $layer_name"
  }

  set taken 0.0
  dict for {index stretches} $covered {
    set reach $start
    foreach stretch [lsort -integer -index 0 $stretches] {
      lassign $stretch from to
      set from [expr {max($from, $reach)}]
      if {$to > $from} {
        set taken [expr {$taken + $to - $from}]
        set reach $to
      }
    }
  }
  set share [expr {100.0 * $taken / ([llength $tracks] * double($end - $start))}]
  set figure strap_share_${layer_name}_pct
  puts [format "FIGURE %s %.2f" $figure $share]
  if {$share > $limit} {
    puts [format "FAIL %s: %.2f%% of %d tracks, limit %.0f%%" $figure $share [llength $tracks] $limit]
    lappend failed $layer_name
  } else {
    puts "PASS $figure"
  }
}

if {[llength $failed] > 0} {
  fail "over the limit on [join $failed {, }]"
}
puts "PASS $name"
