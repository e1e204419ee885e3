t36: the release run of 1.6
===========================

Release 1.6 is release 1.5.1 with three faults of the RTL mended (the
pass-end header's release at the top, the lane's scatter across a change
of store, the lane's stopped flag), the port and lane benches that failed
on each fault, flat timing and the SLVT share made to judge, and a buffer
behind any input port that reaches logic without one in the partitions'
ECO stage. Its release run cloned commit 384d0da into an empty build
folder and ran ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record``
(``t36`` for the top, ``r36`` for the partitions) from 13:30:48 to
14:47:15: 6 minutes of build for all three levels, about 35 minutes of the
two partitions' sign-offs side by side, 32 minutes of the top's, and the
own checks.

A first run of commit 402e697 was stopped during the partitions'
sign-offs: the lane failed the electrical check's port-buffer item.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 201 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: lane_id[1]

The setup repair of the lane's placed stage had split ``lane_id[1]``'s
net and left a store-data register of walker 0 on the port beside the
rebuffered load. The ECO stage on the routed database now buffers such a
port (commit 384d0da); on the working build it buffered ``lane_id[1]``
alone and left the lane's final slacks as they were (+15.6 ps setup, +10.6
ps hold at its final stage).

.. code-block:: text

   bin_compactor: SIGNOFF PASS bin_compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   bin_lane: SIGNOFF PASS bin_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   aare_bin: SIGNOFF PASS aare_bin: 30 passed; not applicable: frozen, antenna, rebuilt, record
   slvt-share PASS
   scan-proof-negative PASS
   aare_bin: 1676 scan flops, 1676 on its chains, 19 spare flops apart
   bin_lane: 4618 scan flops, 4618 on its chains, 30 spare flops apart
   bin_compactor: 8665 scan flops, 8665 on its chains, 32 spare flops apart
   scan-sim PASS
   xcheck PASS
   latency-netlist PASS
   corner_crossing PASS
   spare reach PASS (lane, compactor, top)
   spare-reach-negative PASS
   signed off: every level and every check passed

The top's sign-off ran five planted faults and saw each fail, among them
``slow_lane_path`` (flat timing's whole-design bar) and ``slvt_lane`` (the
SLVT share). The floorplan checks of all three levels passed. Flat timing
met every flight and the whole design's bars in both modes: worst setup
+15.6 ps (inside lane 3, a register of its setup stage), hold +10.6 ps,
every partition mean within the budgets' 20 ps of the top's. The latency
netlist run gives the first record in lane 3 in cycle 12 after acceptance
(13 for segments that enter the window just below a lane-3 row, as the
model gives) and a record's list-write beat 10 cycles after its read.

The compactor's final DEF equals release 1.5.1's byte for byte. The lane
took 488 clock buffers at its tree stage against 283 (run record r35), and
its hold stage at FF changed no cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t34``/``r34`` (release 1.5.1)
     - ``t36``/``r36`` (release 1.6)
   * - setup at SS, sign-off: lane, compactor, top
     - +23.0, +39.1, +32.2 ps
     - +23.3, +39.1, +42.6 ps
   * - hold at FF, sign-off: lane, compactor, top
     - +10.5, +9.3, +12.2 ps
     - +10.2, +9.3, +11.0 ps
   * - shift-mode setup at SS, sign-off: lane, compactor, top
     - +6.90, +6.19, +5.37 ns
     - +6.67, +6.19, +5.48 ns
   * - power on the workload: lane, compactor, top
     - 25.59, 31.31, 135.31 mW
     - 25.87, 31.32, 136.47 mW
   * - the lane's clock power
     - 1.114 mW
     - 1.388 mW
   * - flat timing: worst setup, worst hold
     - +15.3, +10.7 ps
     - +15.6, +10.6 ps
   * - flat timing: top registers' mean at SS, partition means from it at
       SS and FF
     - 575.4 ps; -3.7 to +9.4, +0.4 to +13.1 ps
     - 582.8 ps; +3.3 to +18.9, +6.8 to +18.0 ps
   * - clock offsets measured less committed
     - up to 11.1 ps
     - up to 18.8 ps
   * - placed cells: lane, compactor, top, chip
     - 27,074, 21,998, 6,451, 136,745
     - 27,584, 21,998, 6,692, 139,026
   * - hold buffers: lane, compactor, top, chip
     - 700, 1,701, 307, 4,808
     - 927, 1,701, 435, 5,844
   * - SLVT share of placed cells: lane, compactor, top, chip
     - 16.3, 1.4, 7.5%, not counted
     - 19.1, 1.4, 13.7, 16.0%
   * - mutants, all and control, with the extra benches: lane, compactor, top
     - 29/30 19/20, 29/30 18/20, 30/30 20/20
     - 29/30 18/20, 29/30 18/20, 30/30 20/20

The lane's new draw of mutants has control mutant 112 alive (``lane_row.sv``
line 70, the term of ``one_col`` for a row whose last column is the
window's first, held at 0 in walker 0's row unit). The lane bench's
``side_rows`` run was added after the release commit. It fails on a copy
of the RTL with the mutation in every walker (wrong scan counts, or the
walkers stop taking segments), and passes on the RTL and on copies with
the mutation in walker 0 alone or in walker 1 alone (seeds 0 to 3). The
sign-off's mutant run on the lane, repeated with it (``signoff run
signoff/bin_lane.toml --only lock,design,bench,coverage,mutants``), passes
its bars and still lists 112: all 93.3% and control 90.0% by the
top-level bench alone.

The release bars then ran on the same build: ``make signoff-release
RELEASE_LEVELS="bin_lane bin_compactor" PARTITION_SIGNOFF_THREADS=3``
beside the top's sign-off, and ``RELEASE_LEVELS=aare_bin
PARTITION_SIGNOFF_THREADS=8`` after it.

.. code-block:: text

   bin_compactor: SIGNOFF PASS bin_compactor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   bin_lane: SIGNOFF PASS bin_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   aare_bin: SIGNOFF PASS aare_bin: 31 passed; not applicable: frozen, antenna, rebuilt

The metal-only ECO rehearsals then ran on the release build (``make
LEVEL-metal-eco-signoff LEVEL-metal-eco-refusal THREADS=3``). The
compactor's passes frozen, equivalence, slack and electrical with +17.2 ps
of setup and +9.2 ps of hold. The lane's fails its slack:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 304 s
           fail setup/func/SS: -0.029587 ns (at least 0), station_cmd[1]$_DFF_P_/QN to spare_01_dff_1/D; 1 of 9723 endpoints miss, by 0.02959 ns in all

The patch taps the base's net ``_26590_`` (a NOR2 of the scan and scatter
decode, 0.98 ns after the edge) and its five gates stand on spares of
clusters 06, 00 and 01; the first two drive 7.5 and 5.7 fF of wire, and
the five gates with their wires take 276 ps. Both refusal checks pass (the
lane's nearest free flop 6.5 um away at a reach of 2 um, the compactor's
9.5 um).

The binning rate on closed paths comes from ``scripts/run_bench.sh`` on
the release commit's RTL (the port bench's ``closed_paths`` run, seeds 1
to 4), not from the sign-off: 68.9 to 73.3% on paths of 6 to 14 edges
(10.4 to 11.6 records a segment) and 71.6 to 73.1% on paths of 4 to 8
edges (23.9 to 25.0 records a segment), against 75%.

``make handoff`` on the release build, with the documents of release 1.6
as committed after the run, wrote 41 files; the 22 checksums in the
integration notes equal its ``SHA256SUMS``. Release 1.5.1's commit
1a88b7d, checked out into an empty build folder on the same machine, built
every level, flat timing and its hand-off (``make -j2 aare_bin-flat
THREADS=8``, then ``make handoff``): all of its views equal those of release
1.5.1's release run byte for byte but for ``aare_bin.gds``, whose
structures carry the date of their writing, and its lane's tree stage gives
release 1.5.1's 283 clock buffers again (run record r35).

CI on release 1.6's flow and benches: ``.ci/run`` on a clean clone of
45c49cc with an empty HOME, on an idle machine, printed ``ci: 1 passed, 0
failed`` after 734 s (12 minutes 14 s), with the port and lane benches in
the function checks.
