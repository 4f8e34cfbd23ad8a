# After global placement: the port buffers (port_buffers.tcl) are handed to
# repair, then the scan chains are stitched (scan_stitch.tcl, which ends by
# connecting the supplies of the new cells). Each port buffer may be sized
# from now on, but the net between it and its pin is dont_touch, so no
# repair removes the buffer or puts another between it and the pin. The
# mark comes off the buffers first, since global_connect skips a cell
# marked dont_touch.

set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
      unset_dont_touch [get_cells [$inst getName]]
      set_dont_touch [get_nets [$net getName]]
      incr port_buffers
    }
  }
}
puts "post_global_place: $port_buffers port buffers may be sized, their pin nets are dont_touch"

source [file join [file dirname [info script]] scan_stitch.tcl]
