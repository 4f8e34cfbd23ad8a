# Before global placement: the soft blockage over the demand macro channel
# (place_blockages.tcl), then the port buffers fixed beside their pins
# (port_buffers.tcl)

set here [file dirname [info script]]
source [file join $here place_blockages.tcl]
source [file join $here port_buffers.tcl]
