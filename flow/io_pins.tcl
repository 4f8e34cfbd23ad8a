# Pins by interface and edge

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]

# West: reports, then frame sync just above them
set report_pins [concat rpt_valid [bus_bits rpt_src 5] [bus_bits rpt_dst 5] [bus_bits rpt_count 16] rpt_ready]
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names $report_pins -group -order \
  -region [format "left:%.2f-%.2f" [expr {$middle - 20}] [expr {$middle + 10}]]
set_io_pin_constraint -pin_names frm_sync \
  -region [format "left:%.2f-%.2f" [expr {$middle + 12}] [expr {$middle + 16}]]

# East: configuration and residual, below the schedule store in the
# north-east corner
set store_height [expr {[[[ord::get_db] findMaster fakeram7_64x256] getHeight] / double($dbu)}]
set store_bottom [expr {$core_top - $store_height - 2.0}]
set config_pins [concat cfg_load cfg_guard [bus_bits cfg_conn 32] [bus_bits cfg_perm 160]]
set residual_pins [concat res_valid res_first res_last [bus_bits res_src 5] [bus_bits res_dst 5] \
  [bus_bits res_count 21] res_ready]
set_io_pin_constraint -pin_names $config_pins -group -order \
  -region [format "right:%.2f-%.2f" [expr {0.36 * $die_height}] $store_bottom]
set_io_pin_constraint -pin_names $residual_pins -group -order \
  -region [format "right:%.2f-%.2f" [expr {0.12 * $die_height}] [expr {0.34 * $die_height}]]

# South: register ring, with its clock and reset in the middle
set ring_pins [concat ring_in_valid [bus_bits ring_in_data 48] [bus_bits ring_node_id 6] \
  ring_clk ring_rst_n ring_out_valid [bus_bits ring_out_data 48]]
set_io_pin_constraint -pin_names $ring_pins -group -order \
  -region [format "bottom:%.2f-%.2f" [expr {0.28 * $die_width}] [expr {0.72 * $die_width}]]

# North: the core clock at the middle, where its tree starts
set_io_pin_constraint -pin_names {core_rst_n core_clk test_mode scan_en} -group -order \
  -region [format "top:%.2f-%.2f" [expr {$die_width / 2 - 2}] [expr {$die_width / 2 + 2}]]

# Each scan chain's input and output stand together, and the stitching
# takes the core's strips in the order of these pins from west to east.
# They share the north edge west of the schedule store, which fills the
# north-east corner, so that each pin's buffer stands in the rows beside it
# (flow/port_buffers.tcl, scan_stitch.tcl).
set store_width [expr {[[[ord::get_db] findMaster fakeram7_64x256] getWidth] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set scan_span [expr {$core_right - $store_width - $::env(MACRO_ROWS_HALO_X)}]
for {set chain 0} {$chain < 8} {incr chain} {
  set center [expr {($chain + 0.5) * $scan_span / 8}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] -group -order \
    -region [format "top:%.2f-%.2f" [expr {$center - 1.5}] [expr {$center + 1.5}]]
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
