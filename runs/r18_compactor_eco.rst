r18: the header queue ECO on the routed compactor
=================================================

Release 1.2 deepens the compactor's header queue from 16 to 32 entries
(review finding R29) as a functional ECO on the routed compactor of release
1.1. The RTL change is ``eco/header_queue/rtl.patch`` and the bench's is
``eco/header_queue/tb.patch``; make applies both to a copy of ``rtl/``,
``tb/`` and ``tests/`` under ``build/eco/src``, so the frozen design still
rebuilds from its own files. ``eco/eco.mk`` holds the steps and
``flow/eco_function.tcl`` the layout stage.

Choice of depth
---------------

Run ``r17`` measured the backlog of 49 passes. The R29 pass peaks at 23, so
it needs at least 27 entries, and the workload's first pass and the latency
bench's passes peak at 20 to 28. Depths above 32 only help passes that the
header rate binds anyway (workload passes 2 to 6 carry 1,215 to 1,271
headers in 1,024 steps) or single bands of dense glyphs. The cells are the
synthesized compactor's, with the release's script.

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesized cells
     - Stall-free passes of 49
     - Stall cycles of all 49
     - R29 pass
   * - 16 (release 1.1)
     - 16,178
     - 22
     - 2,836
     - 44
   * - 24
     - about 16,950 (estimate, 95 cells an entry)
     - 27
     - 2,157
     - 12
   * - 32
     - 17,757
     - 30
     - 1,671
     - 0
   * - 48
     - about 19,300 (estimate)
     - 42
     - 1,138
     - 0
   * - 64
     - 20,799
     - 42
     - 1,026
     - 0

32 entries clear R29 and every pass of the latency bench for 1,579 cells,
and keep the compactor under its 19,000-cell estimate; 48 would pass it
and 64 clears no further pass. The entries stay flops in four banks by the
low bits of their position, one clock gate a row as before. The read picks
rows 0 to 3 and rows 4 to 7 apart and then chooses by the pointer's top
bit, so that the new half's multiplexer can stand beside the new entries.
With a single 32-way read the routed attempts below left two to three
times more violations at the same place.

The stage
---------

1. Base: ``build/bin_compactor/bin_compactor.odb``, rebuilt from committed
   files. Its DEF, the top's and the lane's hand-off views equal those of
   a build of tag ``v1.1`` in a fresh clone (``make eco-base-check``,
   checksums in ``eco/header_queue/release_1_1.sha256``; the check failed
   as it should on a copy with one checksum changed). The release run
   ``t16`` kept no checksums, so this is the comparison that stands.
2. ``scripts/eco_target.py`` gives the new netlist the base's scan flops
   (masters by name, new ones the scan twin of their synthesized flop) and
   each old flop its scan predecessor, traced back through the base's
   buffers. New flops take their own output as a place holder.
3. The layout tool's ``update_netlist`` (a hook in ``tools/``) takes the
   routed database to that netlist: 503 cells go and 2,082 come (979
   flops, 16 clock gates, 1,087 gates), 4,042 register and port inputs get
   another signal, and its solver pairs 1,248 nets.
4. Each new row's clock gate takes the clock leaf of the row four below it
   in the same bank.
5. Fill goes, the base's cells are locked, a global placement of the new
   cells alone spreads them by density and routing demand, and the
   legalizer places them; 586 moved over 12 rows, at most 25.6 um, since
   the header unit's rows were full.
6. Each new flop joins the chain of its nearest old flop, on the chain
   that has taken fewer, right behind that flop and behind the last cell
   that the scan path shares with the function. Chains 8 and 9 grow from
   3,843 flops each to 4,333 and 4,332.
7. Each new gate drives a BUFx8 for every group of at most eight of its
   flops, split in halves along the longer side of their spread: 128 leaf
   buffers, legalized with the base held. The old rows have one BUFx16f a
   row, but their flops sit close together.
8. Repair with the base's cells under dont_touch: 80 buffers and 18 new
   cells resized for slew and capacitance, setup repair (14 of those
   buffers removed again) and hold at the ECO margin of 5 ps (1,368
   buffers). The few base cells that the repair nudged go back to their
   places (31).
9. The M5 strips along the macros' pin edges, which the grid stage sets
   up for routing and the final stage takes away, come back for the route.
   Incremental global routing of 2,932 nets leaves an overflow of 25, and
   detailed routing closes with 0 violations in one call.
10. On the extracted wires setup missed by 6.4 ps and hold by 3.1 ps, so a
    second round repaired both (744 hold buffers, no base cell moved) and
    routed again, with 0 violations.
11. The partition's own final stage fills, checks and extracts the result.

Figures of the stage (``build/bin_compactor_eco/7_eco_function.eco`` and
the final stage's figures), on the layout tool's extraction; the release
run ``r19`` rebuilt the same layout, DEF for DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 1.1)
     - After the ECO
   * - placed cells (``6_final``/``8_final``)
     - 22,603
     - 26,607
   * - cells removed / added
     -
     - 503 / 4,507
   * - of the added: flops, clock gates, clock leaf buffers, logic
     -
     - 979, 16, 128, 1,093
   * - of the added: hold buffers, repair buffers
     -
     - 2,112, 179
   * - base cells moved / resized
     -
     - 0 / 0
   * - cell area added
     -
     - 675.6 um2
   * - utilization of the free core area
     - 61.7%
     - 70.4%
   * - setup at SS / hold at FF, own extraction
     - +23.2 / +11.4 ps
     - +8.9 / +7.5 ps

The new logic's cells (10th to 90th percentile) lie between x = 4.1 and
55.9 um and y = 4.0 and 37.0 um, and the new flops between x = 2.2 and
59.8 um, around the header unit west of slice 0. The hold buffers spread
further (x = 7.0 to 87.8 um), on the endpoints whose fan-in changed.
``doc/images/bin_compactor_eco.png`` draws the new flops dark red, the
other new cells orange, the old header queue light blue and the base's
cells grey (``make eco-pictures``).

Attempts
--------

Each attempt ran the stage on the same base, and each change was made for
the cause that the one before showed. Violations are the router's after
its last call.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
     - Cause found
   * - 1
     - 32-way read, cells legalized from the centres of their
       connections, repair free to size and move
     - 1,918 base cells resized and 327 moved; 861 violations at the 16th
       round, 1,766 at the end
     - repair reached across the partition
   * - 2, 3
     - new flops started on their twin four rows below; base under
       dont_touch for repair (in 2 also for the route)
     - 15,164 violations after one round, "more nets than tracks" at
       x = 1 to 8 um, y = 3 to 6 um
     - the header unit's rows packed solid
   * - 4
     - split read, centres again
     - 1,220, then 2,179 after the second round
     - 6% of the die over its routing capacity
   * - 5
     - 32-way read, centres
     - 3,429
     - as 4
   * - 6
     - one free site beside each new cell, up to four router calls
     - 1,606 to 2,227
     - 8% of the die over capacity, up to 157%
   * - 6, rerouted
     - every signal wire taken off and routed again on attempt 6's
       placement
     - 2,693 ("this layout does not close")
     - the placement, not the incremental route
   * - 7
     - global placement of the new cells alone, base locked (judged at
       global route)
     - overflow 44 after the incremental route, no crowded die warning
     - taken
   * - 8
     - as 7, routed
     - 323, then 376, all at the first offset banks' pin edge
       (x = 37.8 to 38.2 um)
     - the M5 strips of the macros' pins were gone from the routed base
   * - 9
     - the M5 strips put back for the route
     - 0 violations
     - 
   * - 10
     - scan stitch cut behind shared cells
     - 0 violations; ``make eco-proof`` passes
     - see Equivalence
   * - 11
     - one BUFx16f a new row, as the old rows have
     - sign-off's clocks check failed: slew 227.5 ps at new flops' clock
       pins against 60 ps, 840 of 8,665 pins over (first release attempt)
     - the new rows' flops spread over tens of microns
   * - 12
     - a leaf buffer for every eight new flops
     - clocks, slack, electrical and frozen pass (sign-off, ``--only``)
     - 

Equivalence
-----------

``make eco-proof`` proves the ECO's final netlist, with ``scan_en`` held at
0 and the scan outputs off, equal to the new RTL (9 s). The first
stitched netlist failed that proof with 4,380 differing points from the
offset banks' write enables on: repair had left inverter pairs on some
flops' outputs that fed both the function and the next SI pin, and the
stitch moved the shared inverter. It now cuts the scan path behind the last
cell that it shares with the function. ``make eco-proof-old-rtl`` runs the
same proof against the RTL of release 1.1 and passes only when the prover
finds a difference; it found one at ``rbc_out[0]`` (62 s).

.. code-block:: text

   build/bin_compactor_eco/proof: exit 0 after 9 s
   eco-proof PASS
   Found difference for PO: rbc_out[0] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)
   build/bin_compactor_eco/proof_release_1_1: exit 1 after 62 s
   eco-proof-old-rtl PASS

Cost of the hold margin
-----------------------

``make eco-hold-cost`` runs the ECO's hold repair on its placed and
stitched database at several margins, each in a trial that is taken back
(``scripts/hold_margin_cost.tcl``, parasitics estimated from placement).
Up to 10 ps the count stays at the new logic's own misses; beyond it the
base's endpoints, which stood at +11.4 ps, need padding too. The table is
from the final ECO's checkpoint (``build/bin_compactor_eco/hold_margin_cost.txt``).

.. list-table::
   :header-rows: 1

   * - Hold margin (ps)
     - 0
     - 5
     - 10
     - 15
     - 20
   * - hold buffers
     - 1,138
     - 1,139
     - 1,170
     - 2,561
     - 4,871
   * - endpoints under the margin
     - 343
     - 397
     - 458
     - 1,900
     - 4,548

Each picosecond of margin costs about 3 buffers up to 10 ps, 278 from 10
to 15 ps and 462 from 15 to 20 ps in the compactor. The flow's margin of
10 ps (8 ps uncertainty on top) stands just below the knee, and the ECO's
own 5 ps costs no more than 0.

Not done
--------

- The incremental route is whole for the touched nets only; the router may
  shift old wires to make way, and the frozen check does not hold the base
  layers.
- The clock tree of the new rows is a copy of the old rows' structure by
  hand, not balanced by the tree builder; the sign-off's clocks check
  judges it.
