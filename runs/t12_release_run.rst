t12 and r12: the release run
============================

A fresh clone of commit aa63d3b went into an empty build folder and ran

.. code-block:: text

   make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record

which rebuilt every level from RTL to GDS in about 7 minutes and then ran
the sign-off of both partitions side by side (7 threads each), the top's
(8 threads) and the project's own checks. The layouts came out equal, cell
for cell and figure for figure, to those of an earlier build of the same
sources, so the run repeats. Two items were then run again on the same
build: the lane's shift constraints missed one rule of the sign-off, and
the lane went through its sign-off once more on commit 4cba584, which
changes only that file; the top's sign-off followed on commit 02543c1,
which adds the top's pending row. The release bars ran after that
(``make signoff-release RELEASE_LEVELS="bin_lane bin_compactor"``). An
attempt to give ``--record`` and ``--release`` to one run stopped at once:

.. code-block:: text

   bin_lane: SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Verdicts
--------

.. code-block:: text

   bin_compactor: SIGNOFF PASS bin_compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   bin_lane: SIGNOFF FAIL bin_lane (not signed off): 28 passed; failed: constrained
           fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): lane_id[0], lane_id[1]
   bin_lane: SIGNOFF PASS bin_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   aare_bin: SIGNOFF OPEN aare_bin (not signed off): 29 passed; open: slack
           fail setup/func/SS: -0.037325 ns (at least 0), scan_in[7] to u_lane3/scan_in[1]; 51 of 4575 endpoints miss

The first lane run failed because the shift mode cut hold from the tied
lane index without the one-cycle bound that the functional mode has; the
second has it. The top's only open item is setup at SS, on the scan inputs
of the lanes and on the register port (run record t11). Its static drop
passes: 1.79% on VDD and 1.52% on VSS at ``u_compactor``.

.. list-table:: Release run against the last whole runs
   :header-rows: 1

   * - Figure
     - Before (r10, t09)
     - Release run (r12, t12)
   * - lane setup at SS / hold at FF (ps)
     - +42.7 / +9.8
     - +40.4 / +9.9
   * - compactor setup at SS / hold at FF (ps)
     - +44.1 / +10.5
     - +43.2 / +10.6
   * - top setup at SS / hold at FF (ps)
     - +7.9 / +10.0
     - -37.3 / +11.1
   * - top drop VDD / VSS (%)
     - 2.92 / 2.77
     - 1.79 / 1.52
   * - lane drop VDD / VSS (%)
     - 0.88
     - 0.76 / 0.79
   * - compactor drop VDD / VSS (%)
     - 0.99
     - 0.94 / 0.99
   * - lane placed cells
     - 29,375
     - 29,596
   * - workload binning rate (%)
     - 82.5
     - 82.4

The project's own checks
------------------------

.. code-block:: text

   scan-sim PASS
   xcheck PASS
   latency-netlist PASS
   corner_crossing PASS
   bin_lane-check, bin_compactor-check, aare_bin-check: pass
   not signed off: bin_lane aare_bin aare_bin-flat

``aare_bin-flat`` misses three sides in the functional mode: the register
port -19.2 ps, the scan inputs of the partitions -12.5 ps and the segment
input -1.9 ps at SS; every hold side and every flight of the shift mode
meets. The ``bin_lane`` entry is the first lane run, which the second
replaced. ``make handoff`` then wrote its 38 files and their checksums.
