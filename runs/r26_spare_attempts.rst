r26: the spare plan and its attempts
=====================================

Release 1.4 gives every level spare cells for a metal-only fix after
tape-out (the specification, section Spare cells). Each attempt below was a
build of the levels from RTL in one build folder at 4 threads, read through
``make cell-counts`` and ``make hold-classes``. The last attempt is the one
that the commit builds, and a second build of it, after the tie nets were
renamed, gave the same cells, slack and hold buffers at every stage.

Sizing the mix
--------------

The cells that release 1.2's functional ECO added (run ``r18``) were
counted by master from the DEF of its base and the DEF after the ECO, both
of the release 1.2 build, less the hold buffers (``holdN``) and repair
buffers that the flow names. Of 2,268 cells, 979 were flops (43%), 777
AND-OR and OR-AND gates (OA332 607, OA331 53, AO21 47, OAI21 27, OA21 17,
OA22 8, AOI21 7, AO32 5 and a few others), 257 wide ANDs and ORs (AND3 114,
AND5 61, AND4 32, OR2 23, NOR2 10, OR3 9, AND2 6 and others), 202 buffers
(128 of them clock leaf buffers) and 23 inverters, 16 clock gates, 4 XOR
or XNOR gates, and 5 tie cells and 5 delay cells. The mix and a cluster's content follow from these classes and
from a typical control fix, as the specification derives them.

Attempts
--------

Release 1.3 rebuilt at 4 threads from its last commit, without spares, in a
scratch build folder gave the release's layouts cell for cell (lane 27,528,
compactor 22,040). Every difference below is that of the spare cells.

.. list-table:: Placed cells without the spares, and hold buffers (lane, compactor, top, chip)
   :header-rows: 1

   * - Attempt
     - Change
     - Spare cells (clusters)
     - Placed cells
     - Hold buffers
   * - release 1.3 (``t23``/``r23``)
     - none
     -
     - 27,528, 22,040, 7,589, 139,741
     - 982, 1,767, 1,301, 6,996
   * - 1
     - greedy cover at 24 um, 24 spares a cluster, 8 inputs a tie
     - 504 (21), 432 (18), top not built
     - 27,660, 22,739
     - 1,058, 2,104
   * - 2
     - 16 spares a cluster, 12 inputs a tie; top 12 a cluster at 24 um
     - 336 (21), 288 (18), 288 (24)
     - 27,734, 22,691, 7,712, 141,339
     - 1,128, 2,065, not read
   * - 3
     - lattice against greedy cover, 20 spares a cluster; top 10 at 26 um
     - 320 (16), 340 (17), 220 (22)
     - 27,778, 22,014, 8,568, 141,694
     - 1,007, 1,938, 2,356, 8,322
   * - 4, taken
     - centres 4 um or more from the die's edges; the pivoted greedy cover
       and the merging of pairs
     - 300 (15), 320 (16), 190 (19)
     - 27,959, 22,249, 7,519, 141,604
     - 1,347, 1,984, 1,336, 8,708

Attempt 2's top held 3.7% spares, over the bar of 3%, which attempt 3's
smaller top clusters mended. In attempt 3 the top's hold buffers nearly
doubled: two of its south clusters stood on the die's bottom rows, among the
ports' buffers and the port stages. The same top without spares, on
attempt 3's partitions, reached routing with 7,724 cells and 1,458 hold
buffers, against 8,509 and 2,292 with them, and hold buffers into the port
stages' D pins made most of the difference (1,571 against 860 at the
release). Attempt 4 keeps every cluster centre 4 um from the die's edges,
and the top came back to 7,519 cells.

The compactor's tree took 952 buffers in attempt 1 against the release's
498, with leaf clusters of 11 sinks over 19 um instead of 20 over 30 um. The
same tree built on attempt 1's placement with the spare cells deleted took
962, so the placement, not the spare cells themselves, set it. The layout's
cell count is sensitive at that scale: the release's own compactor, with
every 200th cell moved one site east and legalized, came out of the clock
tree stage with 21,641 cells against 21,179 (hold buffers 1,200 against
916).

Not met
-------

Every attempt missed two figures that release 1.4 holds from release 1.3:
the chip's placed cells without the spares (at most 140,000) and its hold
buffers (at most 7,700). The lane grew by 132 to 431 cells in the four
attempts, which counts four times against a margin of 259 cells, so no
attempt came within it. The lane's hold buffers into its registers' D pins
rose from 229 to 541, most of them added at global routing. Three different
covers and contents missed the limits, so they stand as open items with the
taken attempt's figures (README, Open items).

What limits the lane was read afterwards from the tree stage's reports of
the taken attempt and of release 1.3's release build (``r23``), not from a
new build. The lane's clock tree came out 48 ps longer: latency 331.5 to
339.4 ps against 283.8 to 292.1 ps, 483 buffers against 453, at the same
skew (7.8 against 8.2 ps). The root buffer stands 16 um from the clock
port, beside cluster 00, where release 1.3's stood at the port, and the
tree below it took another shape: its first branch buffer is a BUFx8
against a BUFx16f, and one buffer of the second level drives 18 others
against 5, so the register clocks part later and further down. The
compactor's tree is 6 to 9 ps longer than release 1.3's. The SDC's derates
(5% early and late) act on the part of two clock paths below the point
where they part, so a longer tree there takes more of the 10 ps hold
margin from the short register paths. That this is the cause of the lane's
365 added hold buffers is a reading of these figures, not a measurement,
and no attempt was built on it.

Final figures
-------------

.. list-table:: Run r26, attempt 4
   :header-rows: 1

   * - Figure
     - Lane
     - Compactor
     - Top
   * - clusters, spare cells, tie cells
     - 15, 300, 60
     - 16, 320, 64
     - 19, 190, 38
   * - spare cells, share of the placed cells
     - 1.1%
     - 1.4%
     - 2.5%
   * - farthest site from a free spare (worst type)
     - 25.27 um (buf)
     - 25.87 um (buf)
     - 27.57 um (nand2)
   * - setup at SS, layout's own extraction
     - +31.0 ps
     - +11.7 ps
     - +29.5 ps
   * - hold at FF, layout's own extraction
     - +10.5 ps
     - +9.6 ps
     - +11.6 ps
   * - utilization after routing (spares included)
     - 60.1%
     - 66.8%
     -
   * - SLVT share of the placed cells
     - 19.2%
     - 2.1%
     - 5.7%

Flat timing: +24.6 ps setup and +9.6 ps hold, every flight met; the
partitions' mean clock arrivals lie -0.1 to +7.0 ps from the top's
registers at SS and -9.2 to +4.1 ps at FF. Setup and hold at each stage's
end:

.. code-block:: text

   lane       2_3_resize +42.5/-12.3  3_cts +27.3/+10.0  4_1_groute +23.4/+10.1  5_eco +31.1/+10.5  6_final +31.0/+10.5
   compactor  2_3_resize +45.4/+1.2   3_cts +1.4/+10.0   4_1_groute +18.9/+10.0  5_eco +11.7/+9.6   6_final +11.7/+9.6
   top        4_place -18.8/-1.6      5_cts +3.4/+15.1   6_route +24.5/+15.2     8_eco +29.5/+11.6   9_final +29.5/+11.6

Checks
------

The floorplan checks of the three levels, the spare reach of each level
and its negative (cluster 08 taken out of the lane, every type then 39.8 to
41.2 um from a site), flat timing, ``make scan-sim`` (twelve chains at
their counted lengths, the spare flops apart: 30 a lane, 32 in the
compactor, 19 at the top), ``make xcheck``, ``make latency-netlist`` and
``make bin_lane-scan-proof`` (exit 0 after 17 s) passed. The spare table of
each level found every spare and tie of the spare stage present, of the
same cell, at its place, and every spare free; on the lane's DEF without
cluster 08 it failed with 24 missing. The flow's constraint check after
stitching, run on a placed lane with an extra non-spare flop whose clock is
tied, failed on that flop's unclocked pin.

The other checks of ``make signoff`` (the compactor's and the top's scan
proofs, the planted scan fault, the corner crossing case) and every level's
whole sign-off were not run.

Sign-off of the lane's netlist
------------------------------

``signoff run signoff/bin_lane.toml -j 4 --only equiv,rtl,structure,crossings,slack``
read the final lane with its 30 spare flops, 15 clock gates and their tie
cells, and passed every item in 7.5 minutes. No check needed an entry for
the spares.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  crossings    3 of 3 items passed, 202 s
   PASS  slack        36 of 36 items passed, 291 s
   PASS  rtl          7 of 7 items passed, 441 s
           note: not a full proof: 322 of 15177 compare points rest on 20000 random cycles
   figures: period_ns=0.943 setup_slack_ns=0.03797 hold_slack_ns=0.010314

The release's lane left 318 of the same 15,177 points to random cycles.
The slack alone (``--only slack``) gave the compactor +36.8 ps setup and
+9.4 ps hold, and the top +39.5 ps and +5.4 ps, on the partitions' views.
Its first run failed every netlist check before any proof: the tie nets
then bore their tie cells' names, and the sign-off's reader refuses a net
and an instance of one name in a module (``Cannot add cell
`\spare_00_tie_0' because a signal with the same name was already
created``). The tie nets now end in ``_net``, and the rebuild gave the same
layouts.
