t09: the top on the partitions' signed-off views
================================================

The partitions' views of run ``r10`` (lane 153.216 x 67.5 um, compactor
153.216 x 66.42 um) replaced those of run ``t08``. A first sign-off of the
top against them, on a layout still built from the 68.04 um lane, failed as
it must:

.. code-block:: text

   fail opens: 1413 of 9090 signal nets open: net100 (u_lane3/rb_in[179] on M5 at 139.020 397.812 um
        does not reach u_lane3_100/L) ...
   fail gds/cells: 2 cells differ between the GDS and the database: bin_lane is not drawn as in its
        library, bin_compactor is not drawn as in its library

We rebuilt the top on a copy of the new views and checked before each
sign-off run that the partitions' own views were still equal to it.

Sign-off of timing and layout
-----------------------------

The run ``--only timing,layout`` on the last layout of run ``t08`` had
already found two misses that belong to the top:

.. code-block:: text

   fail port_buffers: 11 ports meet logic with no buffer or pad between: lw0_ready, lw1_ready, ...
   fail drop/VDD: 6.7761 % (at most 2), 47.4 mV at u_compactor (86.631, 43.137)
   fail drop/VSS: 4.1756 % (at most 2), 29.2 mV at u_compactor (86.631, 45.453)

Every input now gets a buffer after placement. On the first layout on the
new views one port, ``seg_valid``, still met logic directly, because the
repair at the tree stage had rebuilt its buffer into an AND gate, so the
layout tool is now told to keep the ports' own buffers.

The drop had been estimated at 1.40% with 40 mW for each partition. The
partitions' own runs give 49.2 mW for a lane and 70.7 mW for the compactor,
269 mW in all, and the sign-off feeds each pad over its single M9 pin shape.
We made the M8 and M9 pairs 2.0 um wide (the kit's widest) every 6.0 um in
place of 1.6 um every 10.8 um, let each supply pin take in every strap of
its rail under the 16 um pad, and added M7 pairs over the partitions midway
between the mesh's. The flow's own analysis now takes the partitions' measured
power and models each pin shape as a row of sources.

.. list-table:: Static drop by the sign-off (%)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M8 and M9 1.6 um every 10.8 um, one strap per pad (last layout of ``t08``)
     - 6.78
     - 4.18
   * - 2.0 um every 6.0 um, every strap under the pad (first layout on the new views)
     - 3.71
     - 2.18
   * - the same with M7 pairs added over the partitions
     - 2.91
     - 2.77

The worst point is the middle of the compactor in every run. The sign-off's
current file shows each partition's current entering the top's grid at the
middle of each of its M6 supply straps (on the compactor's lowest strap,
7.0 mA from the west and 3.8 mA from the east run into x = 86.631 um), while
a partition draws it along the whole strap. The figure is therefore
pessimistic for that part, but it stands as the sign-off's and is open.

Clock aim and setup margin
--------------------------

With the new lane the tree builder left the lanes only 24 to 31 ps before the
top at the slow corner, and the scan outputs of lane 3 missed by 9.9 ps. The
flow could only add delay on a partition's pin, so it now also puts one buffer
at the head of the subtree that holds all of the top's own registers when
even the latest partition is short of the aim. The tree stage's estimate puts
the lanes 15 to 20 ps earlier than flat timing does, so the aim is now 60 ps
at that stage. The top's subtree got a BUFx6f, and the compactor a BUFx12f.

The first sign-off then missed setup on one register-port path by 3.0 ps,
where the flow's own timing had 0.3 ps in hand. The flow and the sign-off
count the port budgets from different registers: the flow's sessions hold
three corners and pick ``u_input_queue.write_pointer[0]`` (531.0 ps late at
SS), the sign-off's one-corner session ``u_pass_control.drain_count[2]``
(547.3 ps). Repair now keeps 10 ps in hand. A margin of 25 ps was worse on
every tight flight, and so was the strongest buffer size on the scan runs'
repeaters.

.. list-table:: Top alone and flat timing at SS (ps)
   :header-rows: 1

   * - Layout
     - Top alone, setup
     - Scan in
     - Scan out
     - Register port
     - Segment input
   * - new views, aim 45
     - -10.2
     - 23.9
     - -9.9
     - -1.9
     - 5.3
   * - aim 60 with the top's head buffer
     - 0.6
     - 12.5
     - 11.1
     - 0.6
     - 33.2
   * - M7 pairs over the partitions, kept port buffers, wide scan wires
     - 0.3
     - 23.9
     - 2.8
     - 0.3
     - 19.1
   * - repair margin 10 ps
     - 10.2
     - 15.1
     - 13.3
     - 10.1
     - 14.4
   * - the rails' via stacks on a cut pitch, aim 54 with the head cell's size
     - -15.6
     - 0.4
     - -15.3
     - -8.7
     - -3.4
   * - the same with aim 60 (this run)
     - 9.7
     - 26.0
     - 18.7
     - 9.7
     - 27.6

The scan runs to and from the lanes have wires of twice the width and
spacing in the last four layouts.

Whole sign-off
--------------

The first whole run, on the layout with the 10 ps margin, found the scan
input of lane 3 short by 7.1 ps where flat timing had 15.1 ps, the drop as
above, and a fault of the grid that no earlier check had looked at:

.. code-block:: text

   fail setup/func/SS: -0.007148 ns (at least 0), scan_in[7] to u_lane3/scan_in[1]; 1 of 4577 endpoints miss
   fail rule/V6.S.1-2-3: 19854 of 'Min. spacing between V6 : 45nm' at (55.03, 7.56) in aare_bin ...
        stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)

The markers stand in the south and west channels, in the via stacks from
the M2 rails to the M7 straps, which had no cut pitch of their own. They now
take the 0.078 um of the other V6 arrays. That moved the whole layout, and
the tight flights with it, until the aim went back to 60 ps. Every other
check passed, LVS and the levels check included, apart from the record,
which wants a run with ``--record``.

The second whole run, with ``--record``, on the last layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 67 s
   PASS  lvs          7 of 7 items passed, 647 s
   OPEN  ir           0 of 2 items passed, 718 s
         fail drop/VDD: 2.915 % (at most 2), 20.4 mV at u_compactor (86.631, 43.137)
         fail drop/VSS: 2.7726 % (at most 2), 19.4 mV at u_compactor (86.631, 45.453)
   PASS  drc          3 of 3 items passed, 1762 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF OPEN aare_bin (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
   rebuilt, faults, record

Its setup slack is +7.9 ps and its hold slack +10.0 ps. The drop is the one
open item, in ``signoff/pending`` with its figure. The DRC deck ran on 140 of
the die's 697 windows, and one mutant survived in the compactor's pass
controller (survivor 92, ``rtl/cmp_pass_control.sv`` line 69), which the
check accepts. The early run on the placed DEF passed its five checks.

Not checked
-----------

The aim and the margin rest on a few layouts of one netlist and one set of
partition views, and each change to the layout moved the tight flights by up
to 25 ps. The flow's three-corner reference and the sign-off's differ
by 16 ps on every port budget, which the margin only covers for setup.
