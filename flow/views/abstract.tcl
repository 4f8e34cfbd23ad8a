# LEF abstract of the final database

read_db $::env(VIEWS_ODB)
set raw $::env(VIEWS_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw

# The abstract also obstructs the threshold implants, which a top has no
# use for, so the obstructions keep the routing layers M1 to M7 only.
set source [open $raw]
set lines [split [string trimright [read $source] \n] \n]
close $source

set kept {}
set in_obs 0
set skip 0
set dropped {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {![regexp {^M[1-7]$} $layer]}]
    if {$skip} {
      lappend dropped $layer
    }
  }
  if {!$skip} {
    lappend kept $line
  }
}
puts "abstract.tcl: obstructions dropped on [join $dropped {, }]"

set target [open $::env(VIEWS_LEF) w]
puts $target "# gully_sched abstract, written by flow/views/abstract.tcl from the final database (make views)"
puts $target "# Do not edit. make views-update copies it here from build/views."
puts $target [join $kept \n]
close $target
file delete $raw
