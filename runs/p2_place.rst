=====================================
P2: placement of the CI flow
=====================================

P2 is the flow as CI runs it, from a fresh clone of commit 53c51c6 with an
empty HOME (``bash .ci/run``, 37 minutes in all, of which the model, bench and
mutants took 8). It differs from P1 only in the supply connection after
detailed placement, and it placed every cell where P1 did.

.. code-block:: text

   floorplan__design__instance__utilization 0.520558
   detailedplace__timing__setup__ws -10.0921
   detailedplace__timing__setup__tns -20.456
   detailedplace__timing__hold__ws -9.6196
   detailedplace__design__instance__count__stdcell 91859
   PASS supply pins connected: every instance
   39 passed, 0 failed

The synthesis in this run gave 90,936 cells (S2's 91,984 came before the
demand clear fix and the constraint changes). ``signoff run --early`` on the
placed database gave SIGNOFF PARTIAL with placement (taps), exceptions,
constrained and sdc passing, and the floorplan check passed all 39 items.
The layout picture in runs/place_layout.png is of this database.
