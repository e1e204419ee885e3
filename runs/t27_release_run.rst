t27: the release run of 1.4
============================

Release 1.4 builds every level from RTL with spare cells in each (the
specification, section Spare cells), the scan enable timed in the shift
mode at one scan period (the specification, section Test) and the top's
clock offsets generated from flat timing (``make clock-offsets``). Its
release run cloned commit 0e4008d into an empty build folder and ran
``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` (``t27`` for the top,
``r27`` for the partitions), from 16:32 to 17:45: about 6 minutes of build
for all three levels, 24 and 26 minutes of the two partitions' sign-offs
side by side, 35 of the top's and 5 of the own checks.

.. code-block:: text

   bin_compactor: SIGNOFF PASS bin_compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   bin_lane: SIGNOFF PASS bin_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   aare_bin: SIGNOFF PASS aare_bin: 30 passed; not applicable: frozen, antenna, rebuilt, record
   build/bin_lane/scan_proof: exit 0 after 16 s
   build/bin_compactor/scan_proof: exit 0 after 12 s
   build/aare_bin/scan_proof: exit 0 after 5 s
   build/bin_lane/scan_proof_negative: exit 1 after 62 s
   scan-proof-negative PASS
   aare_bin: 1668 scan flops, 1668 on its chains, 19 spare flops apart
   bin_lane: 4615 scan flops, 4615 on its chains, 30 spare flops apart
   bin_compactor: 8665 scan flops, 8665 on its chains, 32 spare flops apart
   scan-sim PASS
   xcheck PASS
   latency-netlist PASS
   corner_crossing PASS
   spare reach PASS (lane, compactor, top)
   spare-reach-negative PASS
   signed off: every level and every check passed

The floorplan checks of all three levels passed, and flat timing
(``aare_bin-flat``) met every flight in both modes, worst setup +24.6 ps
and hold +9.6 ps in the functional mode. The run wrote its figures to
``runs/signoff.csv``. Its partitions' final DEFs and timing views are
byte for byte those of the working build of run record r25, on which the
metal-only ECO stage was rehearsed again (run record r24); its top equals,
DEF for DEF, a top built in a scratch folder from the same partitions with
the committed clock offsets before the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t23``/``r23`` (release 1.3)
     - ``t27``/``r27`` (release 1.4)
   * - setup at SS, sign-off: lane, compactor, top
     - +39.2, +52.8, +31.8 ps
     - +38.0, +36.8, +57.8 ps
   * - hold at FF, sign-off: lane, compactor, top
     - +9.9, +11.8, +14.7 ps
     - +10.3, +9.4, +5.3 ps
   * - shift-mode setup at SS, sign-off: lane, compactor, top
     - +7.13, +7.45, +7.38 ns
     - +6.89, +6.18, +5.83 ns (``scan_en`` now timed)
   * - power on the workload: lane, compactor, top
     - 25.78, 30.95, 135.76 mW
     - 25.83, 31.32, 136.33 mW (+0.42% at the top)
   * - static drop, VDD and VSS: lane, compactor, top
     - 0.33/0.34, 0.45/0.50, 0.79/0.67%
     - 0.33/0.34, 0.53/0.51, 0.80/0.67%
   * - cell area, spares included: lane, compactor, top
     - 4,095.7, 4,563.1, 1,113.1 um2
     - 4,163.6, 4,631.0, 1,126.5 um2
   * - wire length: lane, compactor, top
     - 193,227, 181,832, 113,498 um
     - 196,130, 182,953, 111,078 um
   * - timed endpoints: lane, compactor, top
     - 20,178, 38,046, 10,096
     - 24,837, 46,841, 11,789
   * - mutants, all and control: lane, compactor, top
     - 28/30 19/20, 29/30 18/20, 30/30 20/20
     - 28/30 19/20, 29/30 18/20, 30/30 20/20
   * - bench cycles of the workload
     - 10,879
     - 10,879

The die areas and the FIXED places of every macro and partition in the
three final DEFs equal release 1.3's, and the abstracts, the pin file and
the pin table of the hand-off are release 1.3's byte for byte (Hand-off,
below).

The survivors are those of release 1.3: lane 2, 28 and 94, compactor 21, 90
and 107. The timed endpoints grew because the shift mode now times the
functional D pins too, with ``scan_en`` free, and each level lost one
exception, the shift mode's case analysis that held ``scan_en`` at 1.

Cells and hold buffers
----------------------

``make cell-counts`` and ``make hold-classes`` on the same build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Compactor
     - Top
     - Chip
   * - synthesized
     - 24,160
     - 17,744
     - 4,768
     - 119,152
   * - placed, spares left out
     - 27,959
     - 22,249
     - 7,483
     - 141,568 (target 140,000: missed)
   * - hold buffers
     - 1,347
     - 1,984
     - 1,267
     - 8,639 (target 7,700: missed)
   * - spare cells and tie cells
     - 300 and 60
     - 320 and 64
     - 190 and 38
     - 1,710 and 342
   * - spare cells, share of the placed cells
     - 1.1%
     - 1.4%
     - 2.5%
     - 1.2%
   * - farthest site from a free spare (type)
     - 25.27 um (buf)
     - 25.87 um (buf)
     - 27.57 um (nand2)
     -
   * - SLVT share of the placed cells
     - 19.2%
     - 2.1%
     - 8.0%
     - 15.9%
   * - utilization after routing, the layout's figure (sign-off's)
     - 60.1% (66.8%)
     - 66.8% (69.8%)
     -
     -

The top synthesizes to 20 cells fewer than in release 1.3 from the same RTL
and functional constraints, with one flop more (1,668 scan flops against
1,667). Its synthesis times the partitions by their slow views, which
changed with the spares' layouts, and its mix of logic cells differs across
some forty masters by a few cells each. The top's chain 10 is 790 flops
long against 789 and no longer inverts (``make scan-sim``).
The top's hold buffers into the port stages (``partition_out``, review
finding R33) are 908, against 834 in run r25 and 862 in release 1.3. What
limits the placed cells and the hold buffers is in run record r26: the
lane grew by 431 cells, 365 of them hold buffers, and its clock tree came
out 48 ps longer than release 1.3's.

Scan enable (review finding R31)
--------------------------------

``make scan-enable`` reads the sign-off's shift mode of each level, and
flat timing's own table gives the enable's latest arrival at the SE pins:

.. code-block:: text

   level             SE pins  setup SS ns   hold FF ns
   bin_lane             4659        6.895        0.029
   bin_compactor        8795        6.183        0.040
   aare_bin             1684        6.913        0.018

   SE pins         count    latest at SS ps  setup SS ps   hold FF ps
   top              1684             3488.4       6894.7         30.6
   u_compactor      8811             4575.8       5847.7        118.0
   u_lane0          4668             3997.7       6420.7        176.7
   u_lane1          4668             4152.7       6272.4        258.5
   u_lane2          4668             4219.7       6200.8        281.1
   u_lane3          4668             4280.2       6146.1        302.8

Clock offsets (review finding R32)
----------------------------------

The build used the committed offsets, generated by ``make clock-offsets``
from top build 3 of run r25, half way to its measurement. The offsets that
this build measures (``make clock-offsets-compare``), and flat timing's
register means:

.. code-block:: text

   partition       committed SS/FF     measured SS/FF     change SS/FF
   u_compactor      18.1 /    9.1     12.6 /    6.6    -5.5 /  -2.5
   u_lane0          15.7 /    8.2     13.2 /    7.1    -2.5 /  -1.1
   u_lane1          15.3 /    6.3      8.1 /    3.6    -7.2 /  -2.7
   u_lane2          10.6 /    2.7      4.7 /    0.2    -5.9 /  -2.5
   u_lane3           7.0 /    0.9      2.4 /   -1.3    -4.6 /  -2.2

   registers       count   SS late mean (range)  FF early mean (range)   no clock
   top              1668    616.9 (598.7-630.0)    321.3 (313.1-332.8)          0
   u_compactor      8673    608.6 (465.8-655.2)    318.0 (246.1-339.4)          0
   u_lane0          4621    620.0 (419.8-656.7)    325.7 (222.6-342.3)          0
   u_lane1          4621    615.7 (415.5-652.4)    311.0 (207.9-327.5)          0
   u_lane2          4621    609.5 (409.3-646.2)    317.4 (214.3-333.9)          0
   u_lane3          4423    616.1 (416.0-652.9)    323.0 (219.9-339.6)        198

The partitions' means stand -8.3 to +3.1 ps from the top's at SS and -10.3
to +4.4 ps at FF, within the 15 ps bar. The offsets moved by up to 7.2 ps
from the committed ones, as they did between the top builds of run r25; a
later build that takes this measurement half way moves them again, so the
bar is held by this build and not by a settled loop.

Release bars
------------

``make signoff-release`` then ran on the same build, the three levels side
by side, from 17:54 to 18:41, and compared each level's figures with the
ones just recorded:

.. code-block:: text

   bin_compactor: SIGNOFF PASS bin_compactor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   bin_lane: SIGNOFF PASS bin_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   aare_bin: SIGNOFF PASS aare_bin: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  record       19 of 19 items passed (lane), 18 of 18 (compactor), 18 of 18 (top)

Hand-off
--------

``make handoff`` on the same build, after the documents of the release were
pulled into the clone (commit f566ca2), wrote 41 files in 21 s. Against
release 1.3's hand-off, three files are new (the spare tables), six are
unchanged (``aare_bin.lef``, ``aare_bin.pins``, ``aare_bin_pins.csv``,
``bin_lane.lef``, ``bin_compactor.lef``, ``interface.rst``) and 31 differ;
the integration notes give the checksum of each. The notes then took the
table in (commit 921ee9d) and ``make handoff`` ran again; each of the 33
checksums that the notes give equals the one in its ``SHA256SUMS``.

Release 1.3 from its tag
------------------------

A clean clone of ``v1.3`` (c7cc260) ran ``make -j2 THREADS=7
aare_bin-flat`` in an empty build folder, from 18:56 to 19:02, beside
nothing else. The final DEFs of the lane, the compactor and the top and
flat timing's flight reports of both modes equal those of release 1.3's
release run (``t23``/``r23``) byte for byte. Its sign-off was not run
again.
