r08: pin access at the compactor's offset banks
===============================================

Detailed routing of the compactor left 2,684 violations at the offset banks'
pin edges on M4 and M5 (runs ``r02``, ``r05`` and ``r06``), and a wider
keep-out did not help. The lane, with the same macros in the same
orientations, routed clean.

Cause
-----

The violations stood at every bank but one, within 0.5 um of its pin edge.
Most were spacing faults between a signal net and the bank's own M4 supply
stripes:

.. code-block:: text

   violation type: Corner Spacing
       srcs: net:_08073_ net:VDD
       bbox = (54.5920, 16.7760) - (54.6130, 16.8000) on Layer M4

In the routed DEF, 117 to 186 nets of each compactor bank reached their pin
by a via from M5 dropped onto the pin, and none of the lane's did. The lane
enters every bank and store pin on M4 from the side. A picture of the pin
edge (KLayout, M4, V4 and M5) showed the vias on the pins, each with its M4
landing within a few tens of nm of the end of a supply stripe. The bank's
LEF draws its signal pins 24 nm from those stripes, so a landing there
breaks the spacing rules, which the router's pin access does not foresee.

The compactor differs in where the logic lies. Its two banks of a slice
stand back to back with their pins outward, and most of the cells on a
bank's nets were placed on the far side of the pair (the slice's logic
serves both banks), so the router crossed the pair on M5 and M6 and came
down onto the pins. In the lane each macro's logic lies in front of its
pins. The one clean compactor bank (slice 3, bank 0) had an M5 strap right
over its pin edge, which barred the vias there.

Fix
---

The grid stage blocks M5 along every macro's pin edge, over the pins and
50 nm either side, so the router must enter the pins on M4 from the side. The
final stage removes the strips again before its own check, since they only
steer the router and one of them overlaps an M5 strap.

We judged the fix on the compactor's own global route with three rounds of
detailed routing, first on ``r06``'s database and then on the new one with
the strips removed again:

.. list-table::
   :header-rows: 1

   * - Database
     - M5 along the pin edges
     - Violations after 3 rounds
   * - ``r06``, global route
     - open
     - 2,886
   * - ``r06``, global route
     - blocked
     - 2
   * - new layout, global route
     - open (strips removed)
     - 2,847
   * - new layout, global route
     - blocked
     - 1

In the whole run, detailed routing ended with no violations, as did the ECO's
routing and the router's check of the final layout. Global routing ended
with no overflow after 2,100 tracks of overflow in its first routes.

.. list-table:: Compactor after the ECO, extracted (setup at SS, hold at FF)
   :header-rows: 1

   * - Run
     - Router violations
     - WNS
     - TNS
     - Hold WNS
     - Cells
     - Utilization
   * - ``r06``
     - 2,684
     - -96.1 ps
     - -22,986 ps
     - +7.2 ps
     - 21,472
     - 60.6 %
   * - this run
     - 0
     - +32.5 ps
     - 0
     - +10.8 ps
     - 21,652
     - 60.2 %

The setup figures also reflect the new budgets of run ``r07``. The same
strips apply to the lane, whose pins were already reached from the side.

Not checked: a DRC deck other than the router's own check, which the
sign-off run covers.
