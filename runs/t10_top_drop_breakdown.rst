t10: the top's static drop, part by part
========================================

The sign-off of run ``t09`` reads 2.92% (20.4 mV) on VDD and 2.77%
(19.4 mV) on VSS, both at ``u_compactor``, against the top's 2% share. We
took the worst point apart before changing the grid.

Method
------

The sign-off's current file (``ir/VDD.current.csv``) gives the current in
every resistor of the solved grid but not the resistance. We wrote the same
grid from the sign-off's database as a SPICE netlist (``write_pg_spice``,
with the sign-off's layer resistances and instance powers set first). The
command stops with ``map::at`` after the resistors, so the netlist has no
sinks, and we use only its resistors. ``scripts/ir_path.py`` then takes each
node's drop as the least sum of ``|I| R`` from the supply pins, which gives
20.39 mV at the worst node, the sign-off's own figure, and walks back from
that node along the neighbour that feeds it the most current.

The netlist also shows how the load enters. Each partition is one terminal
node at its centre (86.631 um, and y = 43.137 um for the compactor), tied
by 1 mOhm to the node of each of its M6 supply straps at that x. The
sign-off feeds the pins of each supply as one point at the middle of each
pin shape, so each pad is three points 6 um apart (one per M9 strap under
the pad).

Worst paths
-----------

.. list-table:: VDD, compactor strap at y = 13.437 um (run ``t09``'s layout)
   :header-rows: 1

   * - Part
     - Where
     - Drop (mV)
     - Current (mA)
   * - M7, V7, M8 and V8 from the pad at x = 21 um
     - x = 19.8 um, 25 to 14 um
     - 0.2
     - up to 0.04
   * - M8
     - y = 13 to 14.9 um, x = 19.6 to 86.0 um
     - 10.3
     - 0.01 to 3.8
   * - V8, M9, M8 and V7 onto the M7 strap
     - x = 86.0 to 87.2 um
     - 1.2
     - 0.3 to 1.0
   * - M7 strap
     - x = 87.2 um, 13.8 to 13.4 um
     - 0.6
     - 2.2
   * - V6 array
     - (87.2, 13.4) um
     - 2.2
     - 7.6
   * - M6 strap of the compactor
     - 87.2 to 86.631 um
     - 6.3
     - 8.4
   * - total
     -
     - 20.4
     -

.. list-table:: VSS, compactor strap at y = 45.453 um
   :header-rows: 1

   * - Part
     - Drop (mV)
     - Current (mA)
   * - M9 from the pad at (91, 36) um
     - 6.2
     - 0.9 to 4.9
   * - V8, M8, V7
     - 1.7
     - 0.5 to 3.7
   * - M7 strap at x = 88.192 um
     - 1.2
     - 2.8
   * - V6 array
     - 1.1
     - 3.7
   * - M6 strap of the compactor, 88.192 to 86.631 um
     - 9.3
     - 4.5
   * - total
     - 19.4
     -

At lane 2 (VDD, 14.4 mV) the last M6 run and its V6 array take 5.0 mV and
M8 takes 8.6 mV.

Cause
-----

Two parts carry nearly all the drop. The first is the mesh itself: every
partition's current reaches its M7 straps over M8 (VDD) or M9 (VSS) from
pads up to 50 um away. Those straps are 2.0 um wide at 1.0 um spacing,
which is the kit's widest M8 and M9 (``MAXWIDTH 2.0``) at the spacing that
it asks for at that width, so the mesh cannot be made denser. The second is
the load model: all of a strap's current (8.4 mA on the compactor's lowest
VDD strap) enters at one point, so the last 0.57 um of a 0.288 um M6 strap
and its V6 array take 8.5 mV on VDD, and 1.56 um of M6 takes 9.3 mV on VSS.

A partition draws that current along the whole strap, where the top's M7
pairs cross it every 2.592 um, so the same parts would carry a small
fraction of it. The drop at the top's side of the worst V6 array is an
estimate of what such a load would see: 11.9 mV (1.70%) on VDD, 9.0 mV
(1.29%) on VSS and 9.4 mV (1.34%) at lane 2. That figure rests on the
current file of the sign-off's own solve, not on a solve with the load
along the straps; a what-if with split pin shapes in the partitions' LEF
gave 0.27% and 0.47%, because the solver then joined the load to one shape
alone, and we do not use it.

Fix
---

The table points at the partitions' M6 straps, which the load model makes
the weakest part at the top and which also carry each
partition's own drop. They are now 0.576 um wide in both partitions, twice
the width at the same 5.4 um pitch, which halves the M6 run's resistance
and doubles the cuts of each V6 array. By the table that removes about
4.2 mV on VDD and 5.2 mV on VSS at the compactor, to about 2.3% and 2.0%,
so the top is expected to stay just above its share. The wider straps
take 6% of each partition's M6 tracks, where global routing used 21%.

What was not done: no change to the pad grid, the supply voltage or the
partitions' power, and no top M7 strap placed over a partition's centre to
suit the load model.
