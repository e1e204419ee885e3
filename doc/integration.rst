Aare-BIN integration notes
==========================

Aare-BIN is delivered as one hardened block, ``aare_bin``, with its four
binning lanes and its compactor already placed inside it. It sits in a
column beside the shader array, with its south edge against the flattener
and the list memory. These notes give what the block expects from the chip
around it and what chip integration gets. ``make handoff`` writes them into
the hand-off folder as its ``README.rst``. The figures name the run that
made them: ``t`` runs are the top's, ``r`` runs the partitions'. This is
release 1.2: the top's and the lanes' layouts of release 1.1 (runs ``t16``
and ``r16``) and the compactor after its header queue ECO (run ``r18``),
whose views the top's final stage, flat timing and sign-off read. Run
``t19`` (``r19`` for the partitions) rebuilt every level and the ECO from a
clean checkout and ran the whole sign-off on it. ``make eco-top-handoff``
writes release 1.2's hand-off; ``make handoff`` still writes release
1.1's.

Changes from release 1.1
------------------------

Release 1.2 changes the compactor by its header queue ECO (32 entries, the
specification, Headers) and nothing else in the design. These files of the
hand-off differ from release 1.1's (first 16 hex digits of their SHA-256,
from ``make handoff`` on a build of tag ``v1.1`` and ``make eco-top-handoff``
in the release run ``t19``); every other file is unchanged, the lane's
views and the top's LEF, netlist and parasitics among them. The pin table's
content is unchanged in its pins, which the top's unchanged DEF places.

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.1
     - Release 1.2
   * - ``aare_bin.gds``
     - 858bf98b37ea311b
     - 4d72cd433ff877da
   * - ``aare_bin_FF.lib``
     - edf616d237b01892
     - 4834e8770fef35b6
   * - ``aare_bin_SS.lib``
     - e04dfb205ccba23f
     - 7f5c8fa4b63e36fa
   * - ``aare_bin_TT.lib``
     - f422b09e7305b9d3
     - 8927acb68cfe6921
   * - ``aare_bin_pins.csv``
     - e2771d383098f961
     - 8cba0e12ee3be99b
   * - ``bin_compactor.v``
     - 73f785e745ff0e91
     - bfb191ef060325c1
   * - ``bin_compactor_FF.lib``
     - 9e32224a4dbf147b
     - 1348dd8f37951212
   * - ``bin_compactor_FF.spef``
     - 405e9d72032e16ad
     - d448e952cb13a2fc
   * - ``bin_compactor_SS.lib``
     - 9094bd3e76228b13
     - 17dc64eb1b355f1f
   * - ``bin_compactor_SS.spef``
     - 71a113b7b26dac70
     - 40592a078f0b9d8e
   * - ``bin_compactor_TT.lib``
     - 692015b87833d021
     - 3cbf19af6a5f953e
   * - ``bin_compactor_TT.spef``
     - ecb3ddd23bd57af1
     - b0b8a52a3f9bf7a1
   * - ``bin_compactor_func.sdc``
     - 4b78687819ac6b24
     - aa12981a7d1897d3
   * - ``bin_compactor_shift.sdc``
     - 7a81dba36ead9b32
     - b410b2a0c7b5a471
   * - ``interface.rst``
     - 324222578fac2ab8
     - ad5f5f01abd84d15
   * - ``spec.rst``
     - fb9e70924a0705c5
     - 25243ebd45315d57

Hand-off
--------

``make handoff`` builds every view from the repository into
``build/handoff/``, with a list of their checksums. Every view is written
from the final database of its level: the top's abstract and timing views
from its final layout, each corner in a session of its own, its netlist and
parasitics in the session that saves that layout, and each partition's
views from the partition's final layout.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
   * - ``aare_bin.gds``
     - layout of the top merged with the partitions' layouts; the SRAM
       macros are empty cells, since the kit has no layout for them
   * - ``aare_bin.lef``
     - abstract: signal pins on M4 and M5 at the outline, supply pins on
       M9, and every layer that the block uses, M1 to M9, closed over it
   * - ``aare_bin_SS.lib``, ``aare_bin_TT.lib``, ``aare_bin_FF.lib``
     - timing model of each corner, from the functional constraints
       without their driving cells; ``scan_en`` is held low there, so it has
       no arcs
   * - ``aare_bin.v``
     - routed netlist of the top, with the partitions as instances and the
       scan chains in place
   * - ``aare_bin_SS.spef``, ``aare_bin_TT.spef``, ``aare_bin_FF.spef``
     - parasitics of the top's wires; the kit has one set of extraction
       rules, so the three files hold the same values
   * - ``aare_bin_func.sdc``, ``aare_bin_shift.sdc``
     - the block's constraints of each mode, written from the final layout,
       with the register that the port budgets count from named in each
       delay
   * - ``aare_bin.pins``
     - the pin file: every port's edge, layer and order
   * - ``aare_bin_pins.csv``
     - the pin table: every pin shape as the final layout placed it from
       the pin file, signal pins in the pin file's order, then the supply
       pins
   * - ``bin_lane.lef``, ``bin_compactor.lef``
     - the partitions' abstracts, closed on M1 to M6
   * - ``bin_lane_SS.lib``, ``bin_lane_TT.lib``, ``bin_lane_FF.lib``,
       ``bin_compactor_SS.lib``, ``bin_compactor_TT.lib``,
       ``bin_compactor_FF.lib``
     - the partitions' timing models, which the top was built and timed
       with
   * - ``bin_lane.v``, ``bin_compactor.v``
     - the partitions' routed netlists, with their scan chains
   * - ``bin_lane_SS.spef``, ``bin_lane_TT.spef``, ``bin_lane_FF.spef``,
       ``bin_compactor_SS.spef``, ``bin_compactor_TT.spef``,
       ``bin_compactor_FF.spef``
     - the partitions' parasitics, one set for each of the four lane
       instances
   * - ``bin_lane_func.sdc``, ``bin_lane_shift.sdc``,
       ``bin_compactor_func.sdc``, ``bin_compactor_shift.sdc``
     - the partitions' budgets: their constraints of each mode, written from
       their final layouts; one lane set serves all four placements
   * - ``spec.rst``
     - the specification, with the floorplan, clocking and power grid that
       these notes cite
   * - ``bus_plan.rst``
     - the bus plan: every bus's route, layers, stations and feedthrough
       ports, the derivation of the partitions' budgets and the slack of
       every flight in flat timing
   * - ``interface.rst``
     - the interface description: ports, registers and stream formats
   * - ``README.rst``
     - these notes
   * - ``SHA256SUMS``
     - checksums of every other file

Figures that rest on the SRAMs' abstract models are estimates. The macros'
timing views are typical only, so every delay through an SRAM in the
Liberty files, and every slack of a path that starts or ends at one, is an
estimate that carries a 10% derate. The macros' power is the stated
2.5 mW for each 128 x 64 and 3.5 mW for each 256 x 64 macro, so the power
and drop figures below are estimates too.

Outline and pins
----------------

The outline is 163.296 x 408.24 um (66,664 um2), 2.5 times as high as it
is wide (run ``t09``). The specification, section Floorplan, derives it from
the partitions and places them.

Every wide interface leaves the south edge in the list memory's order,
west to east: the segment input, the headers, then list-write channels 0
to 3, on M5. The register port, ``clk``, ``rst_n`` and the scan pins stand
on the west edge between 3 and 14.3 um from the south-west corner, on M4.
The pin file is the one source of the pins' edge, layer and order, and the
flow places the pins from it: it reads that file itself, not a copy. The
places are worked out by the flow (each stream centred under the
compactor's pins of the same names, two M5 tracks apart), so ``make
handoff`` writes them as built into the pin table beside the pin file. The
chip's channel router should keep the south buses in this order, so that
none of them crosses another.

Power
-----

The block's grid is a mesh on M7, M8 and M9 (the specification, Power
grid), and its supply pins are on M9. We assume that the application
processor feeds the block at M9 from pads of 16 um on a 50 um grid for each
rail, VSS half a pitch east of VDD. Each supply pin stands where such a pad
meets the block's M9 straps and takes in every strap of its rail under the
pad, 24 pads and 64 pin shapes a rail. The pin table gives every shape.

The static drop limit of 3% per rail is shared out, 2% to the top from the
pads to the partitions' pins and 1% to each partition. The drop was
analysed at TT and 0.70 V with each level's power on the testbench's
workload. In the top's analysis each partition draws its current at its
centre from every one of its M6 straps and each pad is fed at points, which
makes the top's figure pessimistic at the partitions (run records "t10: the
top's static drop, part by part" and "t11: the top's grid after the
breakdown").

.. list-table:: Power and static drop by level, sign-off
   :header-rows: 1

   * - Level
     - Power (mW)
     - Share
     - VDD
     - VSS
     - Run
   * - lane, each of four
     - 49.16
     - 1%
     - 0.76%
     - 0.79%
     - ``r16``
   * - compactor
     - 71.15
     - 1%
     - 0.94%
     - 0.99%
     - ``r19``
   * - top, pads to the partitions' pins
     - 1.65 of its own cells
     - 2%
     - 1.80% (12.6 mV)
     - 1.53% (10.7 mV)
     - ``t19``
   * - block, the top and the worst partition
     - 269.5
     - 3%
     - 2.74%
     - 2.52%
     - ``t19``

Every level keeps its share on both rails. The block's row adds the top's
worst drop to the worst partition's, as the shares do. The top's worst
point lies at the middle of the compactor on both rails.

Clock
-----

``clk`` is the only clock, 943 ps in the functional mode and 10 ns in scan
shift. The block builds its own tree from the pin: a spine up the west
channel with a branch to each partition's ``clk`` pin and one to the tree
of the top's own registers (the specification, Clocking). The chip's tree
should end at the ``clk`` pin. The port budgets count from the mean arrival
of the clock at the block's own port registers, which flat timing puts
483.9 ps after the pin at SS (late, derated) and 245.3 ps after it at FF
(early), with the top's registers between 468.8 and 493.5 ps at SS (run
``t16``).

Every partition's mean arrival lies within 19.9 ps of the top's registers
at SS (the compactor after its ECO, run ``t19``) and within 13.1 ps at FF, inside the 20 ps of skew that the budgets
keep. The bus plan, section Flight slacks, gives the arrivals of every
level.

Reset
-----

``rst_n`` is active low and synchronous, and must be held low for at least
8 cycles. The block takes it through four registers (two at the pin, a tap
per partition, and one in each partition or in the top's own logic), so
every level enters and leaves reset four edges after the pin does. A reset
drops every segment, record and header in flight and returns the
configuration registers to their reset values. In reset no port accepts a
transfer: ``seg_ready``, ``reg_ack``, ``hdr_valid`` and every ``lwK_valid``
are low. A register request can start at the fourth edge after ``rst_n``
rises and is taken at the fifth, and ``seg_ready`` rises once every lane has cleared its
counter banks, about 140 cycles later. The specification, section Reset,
gives the exact edges.

Timing at the ports
-------------------

Each budget is the time outside the block, counted from the mean clock
arrival at the block's port registers, with 0 ps for hold. The written
constraints name the register that stands for that mean. The sign-off
picks a register whose arrival at SS is about 16 ps later than the one that
the flow and flat timing count from, so it reads the inputs about that much
tighter (run ``t09``).

.. list-table:: Port budgets and their slack in flat timing, run ``t19`` (ps)
   :header-rows: 1

   * - Ports
     - Budget outside, functional
     - Setup at SS
     - Hold at FF
   * - ``seg_valid``, ``seg_data``, ``seg_path_end``, ``seg_ready``
     - 380 (the flattener abuts)
     - 30.8
     - 20.6
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - 470 (the list memory sits across a channel)
     - 77.7
     - 19.0
   * - ``lw0_*``
     - 470
     - 69.4
     - 25.5
   * - ``lw1_*``
     - 470
     - 71.7
     - 25.8
   * - ``lw2_*``
     - 470
     - 85.6
     - 28.4
   * - ``lw3_*``
     - 470
     - 86.8
     - 26.1
   * - ``reg_*``
     - 520
     - 102.8
     - 20.6
   * - ``scan_in`` to the partitions
     - 520
     - cut
     - 19.9
   * - ``scan_out`` from the partitions
     - 520
     - cut
     - 76.4
   * - ``scan_in`` and ``scan_out`` of the top's chains
     - 520
     - cut
     - 25.0

The register port registers its request pins before it decodes them, so
``reg_ack`` comes in the second cycle after a request starts (the interface
specification, Register port). In the functional mode ``scan_in`` is
ignored and ``scan_out`` has no functional meaning, so that mode times the
scan ports for hold alone ("cut"). The scan proof (``make scan-proof``)
shows that no scan input reaches a functional register while ``scan_en``
is low. In the scan shift mode every port has 2,000 ps outside, and the
ports keep at least 7,428.1 ps of setup and 18.0 ps of hold (run ``t19``).
The sign-off, which times the partitions by their timing views at SS, TT
and FF, meets setup and hold at every corner in both modes (the sign-off
excerpts give its figures). The figures of every flight are in the bus
plan, section Flight slacks.

Scan
----

Every flip-flop is scanned. There are 12 chains, with ``scan_en`` high for
shift at 10 ns. Each chain starts and ends on the west edge, and its pins
are ``scan_in[k]`` and ``scan_out[k]`` there, on M4 and 0.096 um apart:
``scan_en`` at 11.964 um from the south-west corner, ``scan_in[0]`` to
``scan_in[11]`` from 12.060 um and ``scan_out[0]`` to ``scan_out[11]`` from
13.212 um (run ``t09``). The lengths below were counted in the final
netlists and shifted through by ``make scan-sim`` on the netlists of runs
``t19`` and ``r19``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Runs through
     - Flops
     - Output
   * - 0, 2, 4, 6
     - lanes 0, 1, 2 and 3, first chain
     - 2,307
     - inverted
   * - 1, 3, 5, 7
     - lanes 0, 1, 2 and 3, second chain
     - 2,308
     - as shifted in
   * - 8
     - the compactor, first chain
     - 4,333
     - inverted
   * - 9
     - the compactor, second chain
     - 4,332
     - as shifted in
   * - 10
     - the top, south channel
     - 792
     - as shifted in
   * - 11
     - the top, west channel
     - 875
     - inverted

Latency bounds and the list memory
----------------------------------

The list memory's arbiter and the pass drain count are sized on the two
latency bounds of the specification. A segment accepted at the south edge
has its first record written in the farthest lane within 13 cycles, and a
record read from a lane's store reaches its list-write beat at the south
edge within 12 cycles. Both bounds hold on an idle binner with every ready
input high, so a cycle in which the list memory holds ``lwK_ready`` or
``hdr_ready`` low adds to the second for the records behind it.

.. list-table:: Latency bounds, measured by the latency testbench
   :header-rows: 1

   * - Bound
     - Limit (cycles)
     - RTL
     - Final netlists
   * - first record in lane 3 after acceptance
     - 13
     - 12
     - 12
   * - record read in lane 3 to its list-write beat
     - 12
     - 10
     - 10

The netlist figures are from ``make latency-netlist`` on the netlists of
runs ``t19`` and ``r19``. Inside the block the pass controller waits a
drain count of 16 cycles before it trusts the lanes' flags, since a command
takes 6 cycles to lane 3's queue and a flag 6 cycles back, and 4 cycles are
kept in hand.

Using the lists
---------------

Headers leave at most one a cycle. With ``hdr_ready`` held high a pass's
headers are late only where some run of n scan steps issues more than
n + 26 of them, as a band of shapes whose edges cross all four rows over
many consecutive columns can (the specification, Headers). The list
memory should keep ``hdr_ready`` high to keep the scan at 1,024 steps.

A pass's records lie in the list memory from its ``LIST_BASE``, grouped
by tile. Each tile header gives a tile's first slot and record count, and
the span field and span headers give the record-free tiles that lie inside
a fill. A pass that a full record store ends is continued by the next pass,
whose headers carry the continuation bit and whose list starts behind the
first pass's records. The consumer adds the signed windings of a pass and
its continuations per tile first, and applies the fill rule to the sum.

The x positions at row boundaries come from a fixed-point slope, within
``adx / 697 + 1`` u of the true line, under 2 u (1/8 pixel) for lines up
to 43 pixels wide. The flattener should split wider lines where an edge
must be exact to that.
