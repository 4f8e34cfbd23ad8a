=====================================
E1: a post-route ECO that did not route
=====================================

E1 tried to mend F1's electrical failures on R2's routed database with a
scripted ECO stage: extraction with the kit's RC rules, the constraints
against the tree, ``remove_fillers`` and ``global_route -start_incremental``,
then a buffer at each scan port that meets a flop directly, ``repair_design``
with a 10% slew margin and ``repair_timing``, legalization of the new and
resized cells alone, ``odb::dbWire_destroy`` on every net of a changed cell,
``global_route -end_incremental`` and ``detailed_route``. The edits went as
planned:

.. code-block:: text

   eco: 6 scan ports buffered
   [INFO RSZ-0034] Found 27 slew violations.
   [INFO RSZ-0038] Inserted 19 buffers in 27 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 66 nets to route again

The detailed route, though, took the guides of every net and routed them on
top of the wires already there:

.. code-block:: text

   [INFO DRT-0184] Done with 406586 vertical wires in 8 frboxes and 282877 horizontal wires in 6 frboxes.
   [INFO DRT-0199]   Number of violations = 3123559.
   [INFO DRT-0199]   Number of violations = 3122290.

After two iterations the count had not moved, so the run was stopped and the
stage left out of the flow. The final database is R2's as ``make route`` left
it, and the slew and port buffer misses stand in signoff/pending.

Both misses belong in the flow rather than in an ECO. The scan ports can be
buffered where the chains are stitched (flow/scan_stitch.tcl), before the
repair that follows placement, and the slew can be held with a margin in the
repair at global route, where F1's 25 pins were still inside the limit by
the router's estimate. A later ECO should keep the existing guides and route
only the touched nets, which needs the guides that ``make grt`` wrote.
