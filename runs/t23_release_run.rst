t23: the release run of 1.3
============================

Release 1.3 builds every level from RTL with the header queue of 32 entries
in ``rtl/`` and the fixes of run record r22. Its release run cloned commit
53a7183 into an empty build folder and ran
``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` (``t23`` for the top,
``r23`` for the partitions), from 05:29 to 06:45: about 8 minutes of build
for all three levels, 26 and 30 minutes of the two partitions' sign-offs
side by side, 33 of the top's and 4 of the own checks.

.. code-block:: text

   bin_compactor: SIGNOFF PASS bin_compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   bin_lane: SIGNOFF PASS bin_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   aare_bin: SIGNOFF PASS aare_bin: 30 passed; not applicable: frozen, antenna, rebuilt, record
   build/bin_lane/scan_proof: exit 0 after 16 s
   build/bin_compactor/scan_proof: exit 0 after 9 s
   build/aare_bin/scan_proof: exit 0 after 5 s
   build/bin_lane/scan_proof_negative: exit 1 after 57 s
   scan-proof-negative PASS
   aare_bin: 1667 scan flops, 1667 on its chains
   bin_lane: 4615 scan flops, 4615 on its chains
   bin_compactor: 8665 scan flops, 8665 on its chains
   scan-sim PASS
   xcheck PASS
   latency-netlist PASS
   corner_crossing PASS
   signed off: every level and every check passed

Flat timing (``aare_bin-flat``) met every flight in both modes, worst setup
+18.5 ps and hold +10.0 ps in the functional mode, and the floorplan checks
of all three levels passed. The run wrote its figures to
``runs/signoff.csv``.

The build equals the last attempt of r22, made in the working build folder:
every DEF, netlist, timing view, parasitics file, constraint file and the
views' clock means are equal byte for byte. The GDS files differ only in the
dates that each write stamps on its structures (1,536 bytes of the lane's
40 MB), so their checksums are those of this run's files.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t19``/``r19`` (release 1.2)
     - ``t23``/``r23`` (release 1.3)
   * - setup at SS, sign-off: lane, compactor, top
     - +39.5, +27.0, +39.6 ps
     - +39.2, +52.8, +31.8 ps
   * - hold at FF, sign-off: lane, compactor, top
     - +8.1, +11.2, +5.9 ps
     - +9.9, +11.8, +14.7 ps
   * - power on the workload: lane, compactor, top
     - 49.16, 71.15, 269.45 mW
     - 25.78, 30.95, 135.76 mW
   * - static drop, worse rail: lane, compactor, top
     - 0.79, 0.99, 1.80%
     - 0.34, 0.50, 0.79%
   * - cell area: lane, compactor, top
     - 4,180.2, 4,880.3, 1,102.4 um2
     - 4,095.7, 4,563.1, 1,113.1 um2
   * - wire length: lane, compactor, top
     - 199,699, 195,954, 112,118 um
     - 193,227, 181,832, 113,498 um
   * - mutants, all and control: lane, compactor, top
     - 28/30 19/20, 29/30 18/20, 30/30 20/20
     - 28/30 19/20, 29/30 18/20, 30/30 20/20
   * - bench cycles of the workload
     - 10,879
     - 10,879

The survivors are those of release 1.2: lane 2, 28 and 94, compactor 21, 90
and 107.

Release bars
------------

``make signoff-release`` then ran on the same build, the three levels side
by side, from 06:46 to 07:29, and compared each level's figures with the
ones just recorded:

.. code-block:: text

   bin_compactor: SIGNOFF PASS bin_compactor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   bin_lane: SIGNOFF PASS bin_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   aare_bin: SIGNOFF PASS aare_bin: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  record       19 of 19 items passed (lane), 18 of 18 (compactor), 18 of 18 (top)

Hand-off
--------

``make handoff`` on the same build, after the documents of the release were
pulled into the clone, wrote 38 files. Each checksum of its ``SHA256SUMS``
equals the one that the integration notes give (37 files; the notes cannot
hold their own).
