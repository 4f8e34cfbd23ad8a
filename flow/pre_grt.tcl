# Repair margins for the global route's estimate

# The routed wires come out longer than the global route's estimate. On
# run R2 the 25 pins that then broke the slow corner's slew limit had 1.05
# to 1.32 times the slew that the estimate gave them, so the repair after
# global routing keeps slew and capacitance GRT_SLEW_MARGIN and
# GRT_CAP_MARGIN percent under their limits. The earlier repairs keep the
# stock margins.
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(GRT_CAP_MARGIN)
puts "pre_grt: repair margins of $::env(SLEW_MARGIN)% on slew and $::env(CAP_MARGIN)% on capacitance"
