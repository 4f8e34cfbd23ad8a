# Power grid: M1 and M2 rails, M5, M6 and M7 straps, M5 over the SRAMs

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
set feed_pitch $::env(FEED_PITCH)
set feed_offset $::env(FEED_OFFSET)
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 3.84 -offset 0.513

# Each rail gets three M7 straps in every feed pitch. The first VDD strap
# stands on the feed column and the first VSS strap half a pitch east, so
# every feed point of the lattice lies on a strap of its own rail. The
# other two step 2 um at a time toward the other rail, which puts M7 over
# the work bank columns and shortens the M6 run into the banks. M7 is
# already at its widest legal width (0.544 um).
set m7_width 0.544
set m7_step 2.0
foreach strap {0 1 2} {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $feed_pitch \
    -spacing [expr {$feed_pitch / 2.0 - 2 * $strap * $m7_step - $m7_width}] \
    -offset [expr {$feed_offset + $strap * $m7_step}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The generated V6 arrays stand too close for the deck's V6 spacing
# (V6.S.1-2-3, 45 nm), so their cut pitch is set by hand.
set v6_cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAM grid
# The SRAM supply pins are M4 rails across the whole macro. M5 straps over
# each macro pick them up and reach the core grid's M6. The 0.96 um pitch
# keeps the M4 run from the middle of each rail to a strap short. The
# straps stay inside the macro outline, clear of the pin channels.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_256x32 fakeram7_64x21 fakeram7_64x256} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.96 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
