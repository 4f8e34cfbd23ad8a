# Clock tree preparation

# Unit clock gates at the core_clk pin
# Each gated branch then starts at the root and grows a tree as deep as
# the free trunk's, so the branches arrive within a gate delay of it.
set block [ord::get_db_block]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set gate_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - 6000}]
set gate_y [expr {[$core yMax] - 3000}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst setLocation $gate_x $gate_y
  $inst setPlacementStatus PLACED
  puts "pre_cts: [$inst getName] moved to the core_clk pin"
  set gate_x [expr {$gate_x + 3000}]
}
detailed_placement

# SRAM clock pins
# The tree builder would put the 21 macros on a tree of their own, which
# arrives apart from the registers around them. They are taken off the
# clock net here, and post_cts.tcl joins each to the nearest leaf of the
# register tree.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend ::sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::sram_clocks] SRAM clock pins taken off the tree"
