# Parasitics of the final database for the hand-off

read_db $::env(VIEWS_ODB)

# The technology LEF has no via resistance, so the cut layers take the
# platform's figures (setRC.tcl gives kilohms).
set rc_file [open $::env(VIEWS_PLATFORM)/setRC.tcl]
set via_count 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    incr via_count
  }
}
close $rc_file
if {$via_count == 0} {
  error "extract.tcl: no via resistance in $::env(VIEWS_PLATFORM)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_PLATFORM)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
