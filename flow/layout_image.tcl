# Cell, macro and strap boxes of a database, for flow/layout_image.py
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_BOXES) w]

proc box_text {box} {
  upvar #0 dbu dbu
  format "%.3f %.3f %.3f %.3f" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

puts $out "die [box_text [$block getDieArea]]"

# Cells with their signal nets
# Clock, scan enable and reset nets reach every unit, so nets of more than
# 32 pins are left out of the list that the picture follows from cell to cell.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [box_text [$inst getBBox]]"
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 32} continue
    lappend nets [$net getId]
  }
  puts $out "cell [$inst getName] [box_text [$inst getBBox]] $nets"
}

# M6 and M7 straps
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M6 M7}} continue
      puts $out [format "strap %s %s %s" $net_name $layer [box_text $wire]]
    }
  }
}
close $out
exit
