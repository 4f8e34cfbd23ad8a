# Liberty model of the routed block at one corner, or its resolved constraints

suppress_message STA 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::SIGNOFF_MODE $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

if {[info exists ::env(VIEWS_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
  exit
}

# The generator goes on the first lines, ahead of the library group.
set corner $::env(VIEWS_CORNER)
set raw $::env(VIEWS_LIB).raw
write_timing_model -library_name gully_sched_[string tolower $corner] -cell_name gully_sched $raw

set source [open $raw]
set body [read $source]
close $source
set target [open $::env(VIEWS_LIB) w]
puts $target "/* gully_sched timing model, $corner corner, func mode, written by flow/views/timing_model.tcl from the final database (make views) */"
puts $target "/* Do not edit. make views-update copies it here from build/views. */"
puts -nonewline $target $body
close $target
file delete $raw
