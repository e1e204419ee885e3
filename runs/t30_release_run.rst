t30: the release run of 1.5
============================

Release 1.5 builds every level from RTL with the lane's new clock entry,
hold repair that pads only the ends that miss the margin, and the top's
clock delay and offsets of run records r28 and t28. Its release run cloned
commit db3d1f6 into an empty build folder and ran ``make -j2 signoff
THREADS=8 SIGNOFF_FLAGS=--record`` (``t30`` for the top, ``r30`` for the
partitions), from 22:59 to 00:23: 7 minutes of build for all three levels,
31 and 35 minutes of the two partitions' sign-offs side by side, with the
rebuild of release 1.4 (below) beside them at first, 40 minutes of the
top's, beside the partitions' release bars, and 3 of the own checks.

.. code-block:: text

   bin_compactor: SIGNOFF PASS bin_compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   bin_lane: SIGNOFF PASS bin_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   aare_bin: SIGNOFF PASS aare_bin: 30 passed; not applicable: frozen, antenna, rebuilt, record
   build/bin_lane/scan_proof: exit 0 after 16 s
   build/bin_compactor/scan_proof: exit 0 after 15 s
   build/aare_bin/scan_proof: exit 0 after 5 s
   build/bin_lane/scan_proof_negative: exit 1 after 69 s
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

The floorplan checks of all three levels passed, and flat timing met every
flight in both modes, worst setup +26.5 ps and hold +10.4 ps in the
functional mode. The run wrote its figures to ``runs/signoff.csv``. Its
final DEFs of all three levels and both flight reports are byte for byte
those of the working build that ran the same commit's ``make signoff``
before it, whose only failures were the ``record`` items against release
1.4's figures. The metal-only ECO rehearsals ran on that working build's
partitions, which are the release's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t27``/``r27`` (release 1.4)
     - ``t30``/``r30`` (release 1.5)
   * - setup at SS, sign-off: lane, compactor, top
     - +38.0, +36.8, +57.8 ps
     - +35.7, +39.1, +25.7 ps
   * - hold at FF, sign-off: lane, compactor, top
     - +10.3, +9.4, +5.3 ps
     - +10.3, +9.3, +15.0 ps
   * - shift-mode setup at SS, sign-off: lane, compactor, top
     - +6.89, +6.18, +5.83 ns
     - +6.90, +6.19, +6.02 ns
   * - power on the workload: lane, compactor, top
     - 25.83, 31.32, 136.33 mW
     - 25.87, 31.31, 136.45 mW (+0.09%, missed)
   * - static drop, VDD and VSS: lane, compactor, top
     - 0.33/0.34, 0.53/0.51, 0.80/0.67%
     - 0.33/0.34, 0.53/0.52, 0.80/0.67%
   * - cell area, spares included: lane, compactor, top
     - 4,163.6, 4,631.0, 1,126.5 um2
     - 4,121.0, 4,621.7, 1,067.5 um2
   * - wire length: lane, compactor, top
     - 196,130, 182,953, 111,078 um
     - 190,710, 182,554, 111,451 um
   * - mutants, all and control: lane, compactor, top
     - 28/30 19/20, 29/30 18/20, 30/30 20/20
     - 29/30 19/20, 29/30 18/20, 30/30 20/20
   * - flat timing, worst setup and hold
     - +24.6, +9.6 ps
     - +26.5, +10.4 ps
   * - top registers' mean clock at SS and FF, flat timing
     - 616.9, 321.3 ps
     - 595.8, 307.6 ps
   * - partition means from the top's, SS and FF
     - -8.3 to +3.1, -10.3 to +4.4 ps
     - -12.0 to -1.3, -0.9 to +10.5 ps
   * - measured less committed clock offsets, SS and FF
     - up to 7.2 ps
     - -1.5 to -0.6, -0.5 to -0.2 ps
   * - bench cycles of the workload
     - 10,879
     - 10,879

The lane's 29 of 30 counts lane mutant 28 as caught by the entry bench, an
extra bench that the recorded run counts; the release bars count the
top-level bench alone (below). The outlines, pins and the FIXED places of
every macro and partition are release 1.4's; the abstracts and the pin file
of the hand-off are compared below.

Cells and hold buffers
----------------------

``make cell-counts`` and ``make hold-classes`` on the same layouts:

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
     - 4,759
     - 119,143
   * - placed, spares left out
     - 27,283
     - 21,998
     - 6,543
     - 137,673 (target 139,741: met)
   * - hold buffers
     - 779
     - 1,701
     - 366
     - 5,183 (target 6,500: met)
   * - spare cells and tie cells
     - 300 and 60
     - 320 and 64
     - 190 and 38
     - 1,710 and 342

The lane's tree reaches its registers in 282.1 to 290.0 ps at SS (tree
stage), and 75 of its hold buffers sit on D pins. None of the top's hold
buffers sits on a flight from the compactor to a port stage.

Release bars
------------

``make signoff-release`` ran on the same build, the partitions from 23:42
beside the top's sign-off (``RELEASE_LEVELS="bin_lane bin_compactor"``, 4
threads each) and the top from 00:22 to 01:05 (7 threads):

.. code-block:: text

   bin_compactor: SIGNOFF PASS bin_compactor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   bin_lane: SIGNOFF PASS bin_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   aare_bin: SIGNOFF PASS aare_bin: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  record       19 of 19 items passed (lane), 18 of 18 (compactor), 18 of 18 (top)

The release bars count the top-level bench alone, so the lane's mutant item
lists survivor 28 again (28 of 30), above the 85% bar.

Metal-only ECO rehearsals
-------------------------

``make LEVEL-metal-eco-signoff`` and ``make LEVEL-metal-eco-refusal`` ran at
3 threads on the release's partitions:

.. code-block:: text

   bin_lane
   PASS  frozen       3 of 3 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 410 s
   PASS  electrical   13 of 13 items passed, 411 s
   PASS  slack        36 of 36 items passed, 413 s
   figures: period_ns=0.943 setup_slack_ns=0.036614 hold_slack_ns=0.010289
   bin_lane-metal-eco-refusal PASS: the stage refused at a reach of 2 um
   bin_compactor
   PASS  frozen       3 of 3 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  electrical   13 of 13 items passed, 348 s
   PASS  slack        36 of 36 items passed, 351 s
   figures: period_ns=0.943 setup_slack_ns=0.01198 hold_slack_ns=0.007483
   bin_compactor-metal-eco-refusal PASS: the stage refused at a reach of 2 um

The compactor's rehearsal misses the 15 ps of setup that a level's sign-off
holds, at +12.0 ps (release 1.4: +17.3 ps). Its worst path runs from
``hdr_ready`` to ``u_header_queue.count[5]``, the base's worst path too
(+39.1 ps), and the patch's taps add 3.3 and 7.5 fF to two of its nets,
which costs 27 ps there. No attempt was made on it.

Hand-off
--------

``make handoff`` on the same build, after the documents of the release were
copied into the clone, wrote 41 files in 23 s. Against release 1.4's
hand-off, none is new, nine are unchanged (``aare_bin.lef``,
``aare_bin.pins``, ``aare_bin_pins.csv``, ``bin_lane.lef``,
``bin_compactor.lef``, the three spare tables and ``interface.rst``) and 31
differ; the integration notes give the checksum of each but their own. The
six constraint files differ only in the register that each delay names as
its reference. The notes then took the table in, the documents were
committed and pulled into the clone, and ``make handoff`` ran again; each
of the 30 checksums that the notes give equals the one in its
``SHA256SUMS``.

Release 1.4 from its commit
---------------------------

A clean clone checked out at c01e85f, release 1.4's commit, ran ``make -j2
aare_bin-flat THREADS=8`` in an empty build folder from 22:59 to 23:05,
beside this run's build. The final DEFs of the lane, the compactor and the
top and both flight reports equal those of release 1.4's release run
``t27`` byte for byte. Its sign-off was not run again.

Continuous integration
----------------------

A clean clone of a4ca461 (the release's inputs and the review table) ran
``.ci/run`` with an empty HOME from 00:55:07 to 01:10:59, 15 minutes 52 s,
and printed ``ci: 1 passed, 0 failed``. The top's release bars ran beside
it at 7 threads until 01:05, so the machine was not idle for its first 10
minutes. Its steps ran side by side as ``.ci/run`` now starts them
(``make -j3 ci THREADS=4 CI_FUNCTION_THREADS=7``).

What was not checked
--------------------

- The top's flat timing was not run on the partitions that the ECO
  rehearsals changed.
- The power bar of 136.33 mW is missed by 0.12 mW; the lanes' clock trees
  take it (run record r28).
