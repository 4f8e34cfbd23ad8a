# Clock tree preparation

set block [ord::get_db_block]
set core [$block getCoreArea]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Clock gates at their clock pins
# Each gated branch then starts at the root and grows a tree as deep as
# the free trunk's, so the branches arrive within a gate delay of it. The
# gates of a clock stand in rows of ten beside its pin, and the legalizer
# takes them from there. The SRAM gates stay by their macros.
set sram_gates {}
set gate_count {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[drives_macro [[$inst findITerm GCLK] getNet]]} {
    lappend sram_gates $inst
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_name ""
  for {set depth 0} {$depth < 8 && $clock_name eq ""} {incr depth} {
    if {[llength [$clock_net getBTerms]] > 0} {
      set clock_name [[lindex [$clock_net getBTerms] 0] getName]
      break
    }
    set driver [clock_driver $clock_net]
    if {$driver eq "NULL"} break
    set clock_net [[[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  if {$clock_name ni {core_clk ring_clk}} {
    error "pre_cts: [$inst getName] is not clocked from core_clk or ring_clk"
  }
  set index [expr {[dict exists $gate_count $clock_name] ? [dict get $gate_count $clock_name] : 0}]
  dict set gate_count $clock_name [expr {$index + 1}]
  set pin_box [[lindex [[$block findBTerm $clock_name] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set x [expr {$pin_x - 7000 + ($index % 10) * 1500}]
  set row [expr {$index / 10}]
  if {$clock_name eq "core_clk"} {
    set y [expr {[$core yMax] - 3000 - $row * 1080}]
  } else {
    set y [expr {[$core yMin] + 2000 + $row * 1080}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
dict for {clock_name count} $gate_count {
  puts "pre_cts: $count clock gates moved to the $clock_name pin"
}

# SRAM gates beside the clock pins of their macros
foreach gate $sram_gates {
  set macro_pin ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  lassign [$macro_pin getAvgXY] ok x y
  set macro_box [[$macro_pin getInst] getBBox]
  set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  $gate setLocation [expr {$x + $side * 4000}] [expr {$y - 270}]
  $gate setPlacementStatus PLACED
}
detailed_placement

# SRAM clocks
# The tree builder would put the 21 macros on a tree of their own, which
# arrives apart from the registers around them. Their gates' clock pins
# are taken off the clock net here, and post_cts.tcl gives them a small
# tree from the register trunk's root net.
set ::sram_clocks {}
foreach gate $sram_gates {
  set iterm [$gate findITerm CLK]
  lappend ::sram_clocks [list [$gate getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::sram_clocks] SRAM clock gates taken off the tree"
if {[llength $::sram_clocks] != 21} {
  error "pre_cts: [llength $::sram_clocks] SRAM clock gates, not 21"
}
