==========================================================
E6: the hold ECO on the released database, touched nets only
==========================================================

E6 is a trial of the ECO stage's touched-net route on the released
database (the ``eco`` variant of R5, equal to F8's), in a clone of its own at
FLOW_THREADS = 4, beside the release runs. It did not end in time for the
release, and its changes to flow/eco.tcl and flow/eco.mk are not in the
project. This record says where it stands.

At the stage's 5 ps margin the released database lists one endpoint, so the
trial raised the margin to 10 ps, which lists three and puts one BUFx2
ahead of each (6 nets touched, 12 untouched nets over the new cells). With
no other change the route stopped in its first pass, as on R3::

   [ERROR DRT-1231] Pin u_res_stream.loaded_any$_SDFFE_PP0P_/SE does not have access point

The SE and SI pins of the scan flops have an M2 bar about 1 um long whose
access points sit at one end, and the flow's router had joined kept wires to
the bar elsewhere. Where a routing window's edge falls between that contact
and the access points, the router finds no access point inside the window
and stops. The trial finds such nets before the route, by checking each kept
wire's contacts with pins above M1 against the access points in every
window of the first passes, and takes their wires off as well: 761 kept nets
on this database, 779 nets to route in all. That route converged::

   eco: 779 nets routed again, 0 markers left, 0 of them on routed nets

The session then stopped on a Tcl error after writing its results, so the
final report, the GDS and the count of nets whose wires changed
(flow/wire_diff.py on DEFs of both databases) were not made. A first version
that ran the router's pin access ahead of the edits lost the wires of every
kept net (91,661 nets changed), and the trial's stage now fails when a kept
net has no wires after the route.

Not done: the stage as changed has not been run to its end, its all-net
mode has not been run again, and the wire count is not measured.
