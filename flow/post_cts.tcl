# Clock tree completion, constraints against the built tree, then repair

set block [ord::get_db_block]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Leaf nets of a tree: nets below the root, through buffers only, that
# clock at least one register
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set clocks_register 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          set clocks_register 1
        } elseif {[string match BUF* [$master getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      if {$clocks_register && $net ne $root} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc leaf_input {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  error "post_cts: [$buffer getName] has no input"
}

# SRAM clock pins onto the register tree
# Each macro gets a clock buffer of its own beside its clock pin, driven
# from the net above a nearby leaf buffer, so the macro is clocked at the
# same level of the tree as the registers around it. A macro's clock pin
# takes 25 fF, so the buffer is the tree's largest, and no net above a
# leaf takes more than two of them.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_loads {}
set leaves_of {}
foreach entry $::sram_clocks {
  lassign $entry name root_name
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [tree_leaves [$block findNet $root_name]]
  }
  set leaves [dict get $leaves_of $root_name]
  if {[llength $leaves] == 0} {
    error "post_cts: the tree of $root_name has no leaf for $name"
  }
  set macro [$block findInst $name]
  set iterm [$macro findITerm clk]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves {
    set candidate [[clock_driver $net] getInst]
    set above [leaf_input $candidate]
    if {[dict exists $sram_loads [$above getName]] && [dict get $sram_loads [$above getName]] >= 2} continue
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "post_cts: no free net above a leaf for $name"
  }
  set leaf_buffer [[clock_driver $best] getInst]
  set parent [leaf_input $leaf_buffer]
  dict incr sram_loads [$parent getName]
  set buffer_name "clkbuf_sram_[string map {\\ {} [ _ ] _ . _} $name]"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set net [odb::dbNet_create $block "${buffer_name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [$macro getBBox]
  $buffer setLocation [expr {[$macro_box xMin] - 2000}] [expr {$pin_y - 500}]
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %s clock from %s, beside %s (%.1f um away)" $name [$parent getName] \
    [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]
}
detailed_placement
global_connect
estimate_parasitics -placement

# The port budgets count from the tree's mean arrival, which exists only
# now. ORFS has dropped SDC_FILE by this stage, hence BLOCK_SDC.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
