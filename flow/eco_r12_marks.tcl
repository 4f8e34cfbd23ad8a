# Cells and straight lines of the restitched connections, for flow/layout_image.py
read_db $::env(MARKS_ODB)
set block [ord::get_db_block]
set out [open $::env(MARKS_FILE) w]
set channel [open $::env(MARKS_CONNECTIONS)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign $line move chain driver load
  set centres {}
  foreach pin [list $driver $load] {
    set name [file dirname $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "eco_r12_marks: no cell $name"
    }
    puts $out $name
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  }
  puts $out "line $centres"
}
close $channel
close $out
