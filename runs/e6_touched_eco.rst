==========================================================
E6: the hold ECO on the released database, touched nets only
==========================================================

E6 is a trial of the ECO stage's touched-net route on the released
database (the ``eco`` variant of R5, equal to F8's), in a clone of its own at
FLOW_THREADS = 4, beside the release runs (``make eco-touched
ECO_HOLD_MARGIN=10 FLOW_THREADS=4``). Its changes to flow/eco.tcl and
flow/eco.mk are not in the project. This record says where it stands.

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

The router went from 7,122 markers through 582, 205, 13 and 4 to 0 in 30
minutes (pin access included) at most 15.7 GB, and ``check_placement``
passed after fill. The session then stopped on a Tcl error after writing
6_1_fill.odb, because its script was edited while it ran, and the final
report and GDS were made by hand (``do-6_report do-gds``), so the stage left
no stamp.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released (F8)
     - E6
   * - Hold at FF, timed as sign-off does
     - +2.20 ps
     - +11.27 ps
   * - Setup at SS, flow's final report
     - +20.6 ps
     - +21.7 ps

Nets whose wires changed, from DEFs of both databases (``write_def``) and
flow/wire_diff.py::

   nets_same 91109
   nets_changed 595   (3 edited, 12 over new cells, 580 rerouted for pin access)
   nets_removed 0
   nets_added 3       (the new buffers' outputs)

85 clock nets keep their geometry but are written as TAPER, since their
non-default rule was lifted for the route, and are counted apart. Every one
of the 90,885 kept nets still has its wires.

A first version that ran the router's pin access ahead of the edits lost
the wires of every kept net (91,661 nets changed), and the trial's stage now
fails when a kept net has no wires after the route.

Not done: the trial's changes to flow/eco.tcl and flow/eco.mk are not in
the project, since they change the released ECO stage's command. The stage
as changed has not been run again from start to end, its all-net mode has
not been run again, its retry loop was not exercised, and sign-off was not
run on the result.
