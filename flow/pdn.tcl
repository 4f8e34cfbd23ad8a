# Power grid: M1 and M2 rails, M5, M6 and M7 straps, M5 over the SRAMs

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# VDD straps on M7 stand on the feed columns, VSS half a pitch east, so
# every feed point of the lattice lies on a strap of its own rail. These
# pitches leave each strap layer on 6 to 14% of its tracks, under the
# fifth that the specification allows.
set feed_pitch $::env(FEED_PITCH)
set m7_width 0.544
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width \
  -spacing [expr {$feed_pitch / 2.0 - $m7_width}] -pitch $feed_pitch \
  -offset $::env(FEED_OFFSET)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The generated V6 arrays stand too close for the deck's V6 spacing
# (V6.S.1-2-3, 45 nm), so their cut pitch is set by hand.
set v6_cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAM grid
# The SRAM supply pins are M4 rails across the whole macro. M5 straps over
# each macro pick them up and reach the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_256x32 fakeram7_64x21 fakeram7_64x256} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
