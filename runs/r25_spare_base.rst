r25: the spare base, the timed scan enable and the measured clock offsets
=========================================================================

Release 1.4 puts spare cells into every level, times ``scan_en`` in the
shift mode (review finding R31) and measures the top's clock offsets in the
build (R32). This record gives the working build of ``main`` after the three
changes, made at 8 threads in one session. It is not a release run: no
recorded ``make signoff`` was run on the spare base, so no sign-off figure
below stands for it.

Scan enable
-----------

The shift constraints of the three levels no longer hold ``scan_en`` at 1.
The enable is an input of the shift mode with the 2 ns budget of every
port, and the specification's Test section gives the tester's protocol that
sets the bound of one scan period. The partitions' timing views now keep
the enable's arcs for the top's shift mode.

A sign-off of the timing group alone (``signoff run signoff/bin_lane.toml
--only timing``) on release 1.3's lane with the new constraints passed 8 of 8
checks (sdc, constrained, exceptions, clocks, slack among them).
``make scan-enable``'s script read 4,659 SE pins that ``scan_en`` reaches,
with a worst setup slack of 6.757 ns at SS and hold of 0.027 ns at FF. On
release 1.3's build, whose shift constraints still held the enable, the
same script failed ("scan_en reaches no SE pin"), as it should.

Flat timing of the spare base, shift mode, scan flops and clock gates
without the spares' tied pins:

.. list-table:: Scan enable at the SE pins, flat timing of run ``r25``
   :header-rows: 1

   * - Level
     - SE pins
     - Latest arrival at SS
     - Setup at SS
     - Hold at FF
   * - top
     - 1,684
     - 3,445.6 ps
     - +6,894.0 ps
     - +25.6 ps
   * - compactor
     - 8,811
     - 4,531.8 ps
     - +5,892.9 ps
     - +99.8 ps
   * - lane 0 to 3
     - 4,668 each
     - 4,052.2 to 4,270.7 ps
     - +6,151.0 to +6,365.8 ps
     - +198.3 to +300.2 ps

The arrivals include the 2 ns input delay at the top's pin. The enable's
trees take 1.4 to 2.5 ns, so the step from shift to capture needs about
half of the scan period.

Spare cells
-----------

Each partition's cluster holds 20 spares and 4 TIELO cells, and the top's
10 and 2 (specification, Spare cells). The spare stage covers the rows at
24 um (26 um at the top), and ``make LEVEL-spare-reach`` measures the
final layouts:

.. list-table:: Spares of run ``r25``
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Ties
     - Share of placed cells
     - Worst reach (type)
   * - lane
     - 15
     - 300
     - 60
     - 1.1%
     - 25.3 um (buf)
   * - compactor
     - 16
     - 320
     - 64
     - 1.4%
     - 25.9 um (buf)
   * - top
     - 19
     - 190
     - 38
     - 2.6%
     - 27.6 um (nand2)

``make spare-reach-negative`` removed one cluster from a copy of the lane's
DEF, and the reach check failed on it ("spare reach FAIL"), so the target
passed. Every spare of the spare stage is present, at its place and free
in the final layouts (the spare tables).

Attempts on the size of the top's mix, seen in the cell counts of the spare
branch's builds: 288 top spares were 3.7% of the top's cells, over the 3%
bar; 220 in 22 clusters left the top at 8,568 placed cells; 190 in 19
clusters, one spare of each type to a cluster, left it at 7,363 to 7,519.

Cells and hold buffers
----------------------

.. list-table:: Placed design cells, spares left out, and hold buffers
   :header-rows: 1

   * - Figure
     - Release 1.3 (t23)
     - Run ``r25``
     - Target
   * - placed cells, lane
     - 27,528
     - 27,959
     -
   * - placed cells, compactor
     - 22,040
     - 22,249
     -
   * - placed cells, top
     - 7,589
     - 7,376
     -
   * - placed cells, chip
     - 139,741
     - 141,461
     - at most 140,000 (missed)
   * - hold buffers, lane / compactor / top
     - 982 / 1,767 / 1,301
     - 1,347 / 1,984 / 1,189
     -
   * - hold buffers, chip
     - 6,996
     - 8,561
     - at most 7,700 (missed)
   * - SLVT, placed: lane / compactor / top
     - 18.4 / 1.7 / 9.4%
     - 19.2 / 2.1 / 7.5%
     - at most 25%

The lane's growth is most of the chip's, since it counts four times: 431
placed cells a lane, 365 of them hold buffers (1,347 against 982). A likely
cause is that the fixed clusters take rows that placement would otherwise
fill around the registers, so that registers and the logic between them
spread further; that is a reading, not a measurement. Nothing was tried
against it in this session.

Clock offsets
-------------

``make clock-offsets`` measured on release 1.3's layouts gave offsets
within 2.4 ps of the typed-in ones of run ``r22``, and the build that used
them moved by at most 2.4 ps again. On the spare base the offsets moved by
up to 13 ps from one top build to the next, since the balance choices they
steer change the routed spine that they are measured on:

.. list-table:: Offsets at SS / FF, committed and then measured, three top builds of run ``r25``
   :header-rows: 1

   * - Partition
     - Build 1: used / measured
     - Build 2: used / measured
     - Build 3: used / measured
   * - compactor
     - 9.8/1.6 · 17.8/8.5
     - 17.8/8.5 · 11.3/5.1
     - 14.6/6.8 · 21.7/11.3
   * - lane 0
     - 8.3/1.4 · 16.0/8.2
     - 16.0/8.2 · 8.3/4.0
     - 12.2/6.1 · 19.2/10.3
   * - lane 1
     - 7.2/0.4 · 18.5/6.7
     - 18.5/6.7 · 5.1/1.0
     - 11.8/3.9 · 18.8/8.7
   * - lane 2
     - 0.6/-4.8 · 10.5/2.1
     - 10.5/2.1 · 1.9/-2.3
     - 6.2/-0.1 · 15.0/5.4
   * - lane 3
     - -1.6/-6.1 · 8.2/0.6
     - 8.2/0.6 · -0.3/-3.6
     - 3.9/-1.5 · 10.1/3.2

The generator now moves the file half way from the committed offsets to
each measurement. Build 3 used the half-way file that is committed. Its
flat timing put the partitions' means at +7.3 to +15.1 ps from the top's at
SS and -2.9 to +7.8 ps at FF: lane 1 at SS misses the 15 ps bar by 0.1 ps.
Builds 1 and 2 had lane 1 at +20.8 ps and lane 0 at -13.5 ps. The offsets
do not settle within the bar's margin, and that item stays open.

Flat timing of build 3 met every flight in both modes, worst setup +24.6 ps
at SS and hold +9.5 ps at FF.

Reproduction
------------

The figures above are those of top build 3. A rebuild of every level from
the committed files of 2887595 (the merged spare branch, whose comments
differ, and flat timing's table without the spares' tied SE pins) gave
the same cell counts and hold buffers in both partitions and a functional
flat timing report equal line for line to build 3's.

Sign-off attempts on the spare base
-----------------------------------

A whole ``signoff run`` of each partition on the first spare base stopped
at its netlist reader: every tie cell ``spare_NN_tie_J`` had the name of
the net it drove, which a Verilog netlist can't hold, so rtl, structure,
crossings, equiv, power and ir ended in ERROR, and the compactor's 64 tie
nets read as without parasitics. The tie nets now end in ``_net`` (commit
244d82c). The layouts after the rename have the same cells, slack and
flat timing.

The same runs on the renamed base (out folders outside the build, not
recorded, started before the last two commits' changes to the lane's
sign-off file):

- compactor: SIGNOFF FAIL with 29 checks passed and only ``record``
  failed, since the record of run ``t23`` predates the timed scan enable
  (timed endpoints 46,841 against 38,046 recorded, exceptions 3 against 4).
  Setup +36.8 ps, hold +9.4 ps, power 31.32 mW on the workload (30.95 mW in
  ``t23``).
- lane: crossings failed on 127 unlisted crossings from ``lane_id`` in the
  shift mode, which now reaches the D pins since ``scan_en`` is free there.
  The lane's static crossing of ``lane_id`` now holds in both modes, and
  ``--only crossings`` then passed. Lock, placement, grid, size, structure,
  design, lvs, equiv, rtl, parasitics, electrical, slack,
  corners, routing, macros, bench and power had passed; the
  rest had not ended when this record was written.
- top: not run.

Not run
-------

No recorded ``make signoff``, no release bars and no ``make handoff`` ran
on the spare base, so its power, static drop, utilization after routing,
mutant bars and scan proofs are not measured here (run record r26 gives the
utilization and a scan proof of the lane from the spare branch's build).
Version 1.4 is not tagged.
