t34: the release run of 1.5.1
=============================

Release 1.5.1 is release 1.5 with three changes: the lane's register
clusters on BUFx8 or BUFx12f drivers (run record r32), a hold stage at FF in
a one-corner session in every partition (run record r33), and the metal-only
ECO stage's taps on buffered copies (run record r31). Its release run cloned
commit 1a88b7d into an empty build folder and ran ``make -j2 signoff
THREADS=8 SIGNOFF_FLAGS=--record`` (``t34`` for the top, ``r34`` for the
partitions), from 03:24:52 to 04:46:58: 6 minutes of build for all three
levels, 35 and 38 minutes of the two partitions' sign-offs side by side,
40 minutes of the top's, beside the partitions' release bars, and 5 of the
own checks. A first run of commit 8a8f734 was stopped after the lane's
sign-off, which read +6.7 ps of hold (run record r33).

.. code-block:: text

   bin_compactor: SIGNOFF PASS bin_compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   bin_lane: SIGNOFF PASS bin_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   aare_bin: SIGNOFF PASS aare_bin: 30 passed; not applicable: frozen, antenna, rebuilt, record
   build/bin_lane/scan_proof: exit 0 after 15 s
   build/bin_compactor/scan_proof: exit 0 after 11 s
   build/aare_bin/scan_proof: exit 0 after 5 s
   build/bin_lane/scan_proof_negative: exit 1 after 65 s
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
flight in both modes, worst setup +15.3 ps (inside lane 2, a walker's row
register, +23.0 ps at the lane's own sign-off) and hold +10.7 ps in the
functional mode. The run wrote its figures to ``runs/signoff.csv``. The
compactor's final DEF equals release 1.5's byte for byte; its new hold
stage found no end under the margin at FF alone (+11.2 ps) and changed no
cell. The lane's hold stage resized three cells (+6.3 to +10.7 ps at FF
alone).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t30``/``r30`` (release 1.5)
     - ``t34``/``r34`` (release 1.5.1)
   * - setup at SS, sign-off: lane, compactor, top
     - +35.7, +39.1, +25.7 ps
     - +23.0, +39.1, +32.2 ps
   * - hold at FF, sign-off: lane, compactor, top
     - +10.3, +9.3, +15.0 ps
     - +10.5, +9.3, +12.2 ps
   * - shift-mode setup at SS, sign-off: lane, compactor, top
     - +6.90, +6.19, +6.02 ns
     - +6.90, +6.19, +5.37 ns
   * - power on the workload: lane, compactor, top
     - 25.87, 31.31, 136.45 mW
     - 25.59, 31.31, 135.31 mW
   * - the lane's clock power, sign-off's breakdown
     - 1.384 mW
     - 1.114 mW
   * - static drop, VDD and VSS: lane, compactor, top
     - 0.33/0.34, 0.53/0.52, 0.80/0.67%
     - 0.33/0.34, 0.53/0.52, 0.80/0.67%
   * - cell area, spares included: lane, compactor, top
     - 4,121.0, 4,621.7, 1,067.5 um2
     - 4,089.8, 4,621.7, 1,046.2 um2
   * - wire length: lane, compactor, top
     - 190,710, 182,554, 111,451 um
     - 194,377, 182,554, 109,682 um
   * - mutants, all and control: lane, compactor, top
     - 29/30 19/20, 29/30 18/20, 30/30 20/20
     - 29/30 19/20, 29/30 18/20, 30/30 20/20
   * - flat timing, worst setup and hold
     - +26.5, +10.4 ps
     - +15.3, +10.7 ps
   * - top registers' mean clock at SS and FF, flat timing
     - 595.8, 307.6 ps
     - 575.4, 296.9 ps
   * - partition means from the top's, SS and FF
     - -12.0 to -1.3, -0.9 to +10.5 ps
     - -3.7 to +9.4, +0.4 to +13.1 ps
   * - measured less committed clock offsets, SS and FF
     - -1.5 to -0.6, -0.5 to -0.2 ps
     - +0.4 to +11.1, -0.3 to +5.6 ps
   * - the lane's tree at SS, tree stage
     - 282.1 to 290.0 ps, skew 7.9 ps
     - 261.0 to 283.6 ps, skew 22.5 ps
   * - bench cycles of the workload
     - 10,879
     - 10,879

The workload's power meets the bar of 136.33 mW with 1.02 mW to spare. The
lane's wider skew took 12.7 ps of its setup and 11.2 ps of flat timing's
worst setup, which stays above the 15 ps bar by 0.3 ps.

The clock offsets
-----------------

The committed offsets were measured on release 1.5's lanes (run record
t28). The lane's new tree is up to 21 ps shorter at SS and spreads wider,
and the top's tree stage, which balances each partition on the mean arrival
that its views give, put the lanes where its estimate with those offsets
aimed. Flat timing then measured the offsets again up to 11.1 ps from the
committed ones (lane 0 at SS), against the 3 ps bar, and the partitions'
means came out up to 13.1 ps from the top's (lane 0 at FF) against 10 ps:

.. code-block:: text

   partition       committed SS/FF     measured SS/FF     change SS/FF
   u_compactor       9.2 /    4.3     17.8 /    9.2     8.6 /   4.9
   u_lane0          10.1 /    4.8     21.2 /   10.4    11.1 /   5.6
   u_lane1          11.1 /    5.9     16.9 /    7.6     5.8 /   1.7
   u_lane2           8.3 /    2.6      8.7 /    2.3     0.4 /  -0.3
   u_lane3           5.4 /    1.5     10.8 /    2.4     5.4 /   0.9

The offsets stand mainly for the estimate's pessimism on the top's clock
wires, and the partitions' clk pins now sit on other branch cells. The loop
of ``make clock-offsets`` was not run on the new lanes before this release,
so both bars are missed here; the loop's result on these partitions is
given under Clock offsets on the new lanes, below.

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
     - 4,753
     - 119,137
   * - placed, spares left out
     - 27,074
     - 21,998
     - 6,451
     - 136,745 (target 139,741: met)
   * - hold buffers
     - 700
     - 1,701
     - 307
     - 4,808 (target 6,500: met)
   * - clock tree buffers
     - 295
     - 575
     - 146
     - 1,901
   * - spare cells and tie cells
     - 300 and 60
     - 320 and 64
     - 190 and 38
     - 1,710 and 342

27 of the lane's hold buffers sit on D pins (release 1.5: 75). SLVT cells
make up 16.3, 1.4 and 7.5% of the placed cells.

None of the top's hold buffers starts a chain on a net of the compactor,
which is how release 1.5's record counted the buffers on the compactor's
flights to the port stages. A reading of the flight paths showed four of
them (``hold1203`` to ``hold1205`` and ``hold1775``, 25 ps each) behind
logic, ahead of ``u_port_hdr.out_valid``. ``scripts/port_stage_holds.py``
traces every port-stage register's D-pin fan-in in the top's final DEF,
through the top's cells back to a net of the compactor, and counts the
hold buffers on those paths: 11 on the paths into 790 D pins in this release and 17
in release 1.5's final top, so release 1.5's figure of none was short. Both
stand under the bar of 100. The script is not part of ``make signoff``.

.. code-block:: text

   11 hold buffers on paths from u_compactor to 790 port-stage D pins: hold1063 hold1067 hold1068
     hold1069 hold1079 hold1080 hold1081 hold1203 hold1204 hold1205 hold1775

Clock offsets on the new lanes
------------------------------

After the release run, ``make clock-offsets`` on its build wrote the
offsets that it measured, half way from the committed ones, into
``flow/top/clock_offsets.tcl``, now committed after the release. A copy of
the release build then ran the top again from its tree stage with them
(``make clock-offsets-compare``, 4 threads). The loop settled in that one
step, and the means came within 10.2 ps of the top's registers:

.. code-block:: text

   partition       committed SS/FF     measured SS/FF     change SS/FF
   u_compactor      13.5 /    6.8     14.4 /    7.3     0.9 /   0.5
   u_lane0          15.6 /    7.6     15.9 /    7.6     0.3 /   0.0
   u_lane1          14.0 /    6.8     14.8 /    6.6     0.8 /  -0.2
   u_lane2           8.5 /    2.5      6.6 /    1.3    -1.9 /  -1.2
   u_lane3           8.1 /    1.9      8.6 /    1.4     0.5 /  -0.5

.. list-table:: Flat timing of that working build, means less the top registers' (ps)
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - top's own (mean)
     - 581.8
     - 301.2
   * - ``u_compactor``
     - -0.7
     - +1.8
   * - ``u_lane0``
     - -7.7
     - +8.0
   * - ``u_lane1``
     - +0.1
     - -1.1
   * - ``u_lane2``
     - +6.5
     - +10.2
   * - ``u_lane3``
     - -6.3
     - +6.7

Flat timing kept +15.3 ps of setup and +10.7 ps of hold there, with every
flight met. Lane 2 still stands 0.2 ps outside the 10 ps bar at FF. This
working build was not signed off; the next release run builds with these
offsets.

Metal-only ECO rehearsals
-------------------------

``make bin_lane-metal-eco-signoff`` and ``make bin_lane-metal-eco-refusal``
ran at 3 threads on the release's lane:

.. code-block:: text

   bin_lane
   PASS  frozen       3 of 3 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  electrical   13 of 13 items passed, 281 s
   PASS  slack        36 of 36 items passed, 282 s
   figures: period_ns=0.943 setup_slack_ns=0.022972 hold_slack_ns=0.010522
   bin_lane-metal-eco-refusal PASS: the stage refused at a reach of 2 um

The compactor's final DEF and the ECO stage's scripts are those of run
record r31, whose compactor rehearsal (+17.2 ps of setup, +9.2 ps of hold,
refusal passed) therefore stands for this release and was not run again.

Release bars
------------

``make signoff-release`` ran on the same build, the partitions from 04:10 to 04:57
beside the top's sign-off (``RELEASE_LEVELS="bin_lane bin_compactor"``, 4
threads each) and the top from 04:50 to 05:24 (7 threads):

.. code-block:: text

   bin_compactor: SIGNOFF PASS bin_compactor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   bin_lane: SIGNOFF PASS bin_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   aare_bin: SIGNOFF PASS aare_bin: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  record       19 of 19 items passed (lane), 18 of 18 (compactor), 18 of 18 (top)

The release bars count the top-level bench alone, so the lane's mutant item
lists survivor 28 again (28 of 30), above the 85% bar.

Hand-off
--------

``make handoff`` on the same build wrote 41 files. Against release 1.5's
hand-off, the abstracts (``aare_bin.lef``, ``bin_lane.lef``,
``bin_compactor.lef``), the pin file and its table, the three spare tables,
``interface.rst`` and every file of the compactor (netlist, timing views,
parasitics and constraints) are unchanged; the lane's and the top's
netlists, views, parasitics and constraints, the GDS and the documents
differ. The integration notes then took the table of checksums in, the
documents were committed and pulled into the clone with release 1.5.1's
clock offsets kept (the regenerated ones would rebuild the top), and
``make handoff`` ran again without rebuilding anything; each of the 21
checksums that the notes give equals the one in its ``SHA256SUMS``.

Release 1.5 from its commit
---------------------------

A clean clone checked out at db3d1f6, release 1.5's commit, ran ``make -j2
aare_bin-flat THREADS=8`` in an empty build folder from 05:29:55 to
05:34:20. The final DEFs of the lane, the compactor and the top and both
flight reports equal those of release 1.5's release run ``t30`` byte for
byte. Its sign-off was not run again.

What was not checked
--------------------

- The working build with the regenerated offsets was not signed off, and
  its power was not read.
- ``.ci/run`` was timed on 3298561, whose flow is this commit's with the
  regenerated offsets, not on 1a88b7d itself (run record t32).
- The top's flat timing was not run on the partitions that the ECO
  rehearsals changed.
- The compactor's ECO rehearsal was not run again on this build; its base
  equals release 1.5's byte for byte (run record r31).
