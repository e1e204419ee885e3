Aare-BIN integration notes
==========================

Aare-BIN is delivered as one hardened block, ``aare_bin``, with its four
lanes and its compactor already placed inside it. It sits in a column
beside the shader array, with its south edge against the flattener and the
list memory. These notes list what the block expects from the chip around
it and what chip integration gets.

Hand-off
--------

``make handoff`` builds every view from the repository into
``build/handoff/``, with a list of their checksums (``SHA256SUMS``). The
timing views, the written constraints and the parasitics come from the final
layout of the top and the final views of the partitions.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``aare_bin.gds``
     - the top merged with the partitions' layouts; the SRAM macros are
       empty cells, since the kit has no layout for them
   * - abstract
     - ``aare_bin.lef``
     - pins on the outline (signals on M4 and M5, supplies on M9); every
       layer that the block uses, M1 to M9, is closed over it
   * - timing
     - ``aare_bin_SS.lib``, ``aare_bin_TT.lib``, ``aare_bin_FF.lib``
     - one view per corner, each written in a session of its own from the
       functional constraints without their driving cells; ``scan_en`` is
       held low there, so it has no arcs; figures that pass through the
       SRAMs rest on their typical-only models and are estimates
   * - netlist
     - ``aare_bin.v``, ``bin_lane.v``, ``bin_compactor.v``
     - the top's routed netlist and each partition's, with scan chains
   * - parasitics
     - ``aare_bin_<corner>.spef``, ``bin_lane_<corner>.spef``,
       ``bin_compactor_<corner>.spef``
     - extracted from the routed layouts; the kit has one set of
       extraction rules, so the three corners' files hold the same values
   * - constraints
     - ``aare_bin_func.sdc``, ``aare_bin_shift.sdc``
     - the block's port budgets by mode, written from the final layout with
       the register that the budgets count from named in each delay
   * - partition abstracts
     - ``bin_lane.lef``, ``bin_compactor.lef``, ``bin_lane_<corner>.lib``,
       ``bin_compactor_<corner>.lib``
     - the views that the top was built and timed with
   * - budgets
     - ``bus_plan.rst``
     - the bus plan, whose section Partition budgets gives each
       partition's port delays and loads
   * - pin file
     - ``aare_bin.pins``
     - every port's edge, layer and order

Pins
----

Every wide interface leaves the south edge in the list memory's order,
west to east: the segment input, the headers, then list-write channels 0
to 3. The register port, ``clk``, ``rst_n`` and the scan pins sit on the
west edge near the south corner. The pin file gives the exact order and
layer of every pin, and the chip's channel router should keep the south
buses in that order so that none of them crosses another.

Clock and reset
---------------

``clk`` is the only clock, 943 ps in functional mode and 10 ns in scan
shift. The block builds its own tree from the pin, balanced with each
partition's own insertion delay. ``rst_n`` is synchronous and must be held
low for at least 8 cycles. The block takes it through four registers, so
it enters and leaves reset four edges after the pin does.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``seg_*``
     - 380 ps (the flattener abuts)
   * - ``hdr_*``, ``lw*``
     - 470 ps (the list memory sits across a channel)
   * - ``reg_*``
     - 520 ps
   * - others in functional mode
     - 520 ps
   * - every port in scan shift
     - 2.0 ns

Budgets count from the mean arrival of the clock at the block's port
registers. The list memory's arbiter and the pass drain count are sized on
the two latency bounds of the specification: a segment's first record is
written in the farthest lane within 13 cycles of its acceptance, and a
record reaches its list-write beat within 12 cycles of its store read.

Power
-----

The block's grid is a mesh on M7, M8 and M9. We assume that the
application processor feeds it at M9 from pads of 16 um on a 50 um grid for
each rail, VSS half a pitch east of VDD, and the block's supply pins stand
where those pads meet its M9 straps. The block draws about 269 mW on the
testbench's workload. The 3% limit per rail is shared
out, 2% to the top from the pads to the partitions' pins and 1% to each
partition. The SRAM power figures are estimates (2.5 mW for each 128 x 64
and 3.5 mW for each 256 x 64 macro).

Using the lists
---------------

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

Scan
----

There are 12 chains, ``scan_in[11:0]`` to ``scan_out[11:0]``, with
``scan_en`` high for shift. Chains 0 to 7 run through the lanes (two each,
lane 0 first), chains 8 and 9 through the compactor, and chains 10 and 11
through the top's own registers.
