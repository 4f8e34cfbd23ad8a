# Wire parasitics for estimates before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. Our clock trees route on
# M5 and above, where the wire has about 19.
set_wire_rc -clock -layer M5
