Aare-BIN integration notes
==========================

Aare-BIN is delivered as one hardened block, ``aare_bin``, with its four
binning lanes and its compactor already placed inside it. It sits in a
column beside the shader array, with its south edge against the flattener
and the list memory. These notes give what the block expects from the chip
around it and what chip integration gets. ``make handoff`` writes them into
the hand-off folder as its ``README.rst``. The figures name the run that
made them: ``t`` runs are the top's, ``r`` runs the partitions'.

This is release 1.6, commit 384d0da (tag ``v1.6``). It is release 1.5.1
with three faults of the RTL mended, two of which show at the ports, and
with an ECO stage that also buffers an input port that reaches logic
without a buffer. Its release run (``t36`` for the top, ``r36`` for the
partitions) rebuilt every level from a clean checkout and ran the whole
sign-off on it, and ``make handoff`` writes its hand-off.

The block keeps the pins, outline and budgets of release 1.5.1, and the
third mend, of a lane's stopped flag, stays inside the block. For an
integrator these things changed (figures of runs ``t36`` and ``r36``
against release 1.5.1's ``t34`` and ``r34``):

- A pass-end header leaves once the last list-write beat of its own pass
  has left on every channel. In release 1.5.1 it also waited for a later
  pass's beats in the list-write output registers, and it could wait for
  ever where the list memory waits for the header before it takes them.
- A lane's records leave one a cycle across a change of record store. With
  every ready input high, a pass's list-write beats come without the idle
  cycle that release 1.5.1 had at each change of store and before the end
  of the pass.
- The block draws 136.47 mW on the workload, 1.16 mW more than release
  1.5.1 and 0.14 mW over the 136.33 mW of release 1.4 (run ``t27``),
  mostly because a lane's clock takes 1.388 mW against 1.114 mW (Power,
  below).
- The lanes and the top were laid out again, and the compactor is release
  1.5.1's to the byte. A lane's clock tree has 488 buffers (release 1.5.1:
  283) and the lane holds 927 hold buffers (700), the top 435 (307), and
  the ECO stage buffers the lane's ``lane_id[1]``, so the lane's and the
  top's netlists, parasitics and GDS differ throughout.
- The top's registers now take the clock 582.8 ps after the ``clk`` pin
  at SS, 7.4 ps later than in release 1.5.1. Every partition's mean
  arrival lies within 18.9 ps of the top's at SS and 18.0 ps at FF,
  against 9.4 and 13.1 ps in release 1.5.1 (Clock, below).
- Flat timing's worst setup is +15.6 ps, inside lane 3 (release 1.5.1:
  +15.3 ps, inside lane 2). At the ports the header pins keep 51.6 ps of
  setup (26.7 ps) and the list-write pins 42.7 ps or more (71.2 ps), the
  partitions' scan inputs keep 12.7 ps of hold (14.1 ps), and ``scan_en``
  keeps 5,472.9 ps of setup at the shift clock (5,363.6 ps). Timing at
  the ports, below, gives every port.
- The interface description (``interface.rst``) states more exactly which
  pass takes a register write made while a segment waits for the next
  pass, when a ``PASS_END`` write does nothing, and what ``STATUS``
  reports.

Changes from release 1.5.1
--------------------------

Release 1.5.1's hand-off (``make handoff`` in its release run ``t34``) and
this one (``make handoff`` on the layouts of ``t36`` and ``r36``) list 40
files each in ``SHA256SUMS``. Seventeen are unchanged: the compactor's
eleven (``bin_compactor.lef``, ``bin_compactor.v``, its three timing
models, its three parasitics files, its two constraint files and
``bin_compactor_spares.csv``), ``aare_bin.lef``, ``aare_bin.pins``,
``aare_bin_pins.csv``, ``aare_bin_spares.csv``, ``bin_lane.lef`` and
``bin_lane_spares.csv``. So the outline, the pins, the abstracts, the spare
cells and the whole compactor are release 1.5.1's to the byte. The other
23 differ: the top's and the lane's netlists, timing models, parasitics and
constraints, the merged GDS, the specification, the bus plan, the
interface description and these notes. The four constraint files of the top and the lane
differ from release 1.5.1's only in the register that each delay names as
its reference, the one that stands for the mean clock arrival (Timing at
the ports, below); every budget keeps its value.

The table gives the full SHA-256 of every changed file; that of these
notes stands in ``SHA256SUMS`` alone. A GDS file carries the date of its
writing on every structure, so ``aare_bin.gds`` of another build differs
from this one in those dates alone. Release 1.5.1's views, rebuilt from its
commit 1a88b7d in an empty build folder on the machine of run ``t36``,
equal its release run's hand-off byte for byte but for the GDS.

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.5.1
     - Release 1.6
   * - ``aare_bin.gds``
     - 222188bf844b6e6e5ddea13d9111c0983c1eb2af2b9cc927124a596d578a3bdd
     - 01d858390703b6dc4784cb65b6d8080fcf5b368dc5137e519b46e3d49b0f5189
   * - ``aare_bin.v``
     - a5c99c38c84f2795ae631c64abd5e9c0cfe06c62b4e315aabec36c3a19d2baea
     - 5159363620e84741f24b61c8296a7c015f068d5ef7fc5e313a5a1d7a9e106be5
   * - ``aare_bin_FF.lib``
     - f90daca81504da16149324cc92bebea5f75a6e2a49fe6892c1b8682d51151225
     - 5a1ba5aa8cfad22bbdfa335f91751204fbab0246ca5a9da57fe066be68570ab5
   * - ``aare_bin_FF.spef``
     - e679ca1b760d10d0ab40c6601826122445fc4f54cf36e8a045484f4e3c4a73b7
     - ae68a1927368a008fa5072a5d41637a0c15719f8111a20b804d2f7d574914f12
   * - ``aare_bin_SS.lib``
     - 28f6f618119655515b9ca4fbb685b07598b6ebc30abf58092f5c1f416037b5ae
     - f18d2e8db2894f98eed14de2d733c7c5b008483b1faf09f246ea90cb58ac8e3e
   * - ``aare_bin_SS.spef``
     - e679ca1b760d10d0ab40c6601826122445fc4f54cf36e8a045484f4e3c4a73b7
     - ae68a1927368a008fa5072a5d41637a0c15719f8111a20b804d2f7d574914f12
   * - ``aare_bin_TT.lib``
     - c557344c24dafe792ea30807dcce7df666a74acef97469574106fb37ff7e1af2
     - 0d377896e28a3dae686e0e41eb2eadb3e1098c7751e008218b2ce4e993914d56
   * - ``aare_bin_TT.spef``
     - e679ca1b760d10d0ab40c6601826122445fc4f54cf36e8a045484f4e3c4a73b7
     - ae68a1927368a008fa5072a5d41637a0c15719f8111a20b804d2f7d574914f12
   * - ``aare_bin_func.sdc``
     - e618dc4eaa3cf47a84090b35c9ca387c8c430c32b1425096bab43839c29520a7
     - 18cb8557ff89a8db7d4bab3718e559fbaad744634d3332fbcc102f02caaccf31
   * - ``aare_bin_shift.sdc``
     - 161c2a946d5ae5234f6fc19f3dcaf1effa555a59560f05170fe2d7eb56f8763e
     - 014719adbccc70f37b724bb90ec2ddf0aef7574227fc1818a7e723911f3004a1
   * - ``bin_lane.v``
     - 8f7d13cc8e69b04a45e9afb89c0212d34943aad2a1cbd55322ea76e3e9f0c748
     - aa11c76270566215570b74c4bdb85cd349cef058f4b4609b31b3d5251ad0772d
   * - ``bin_lane_FF.lib``
     - 4bd219ec7ad02846cf8cadef9898892abc7a69b68f9652511c6755383c2029b1
     - 95444651e7d45fb9369f893cdeada3036895490bfbabda4c3eafc41b7ff5bcc8
   * - ``bin_lane_FF.spef``
     - 0e0e1c1839cc52eb7e94a62972c01f0a77f09c7507558cc8657d28e29ec343af
     - 225df9a9007d6c29cb2e145810f0da979289cdac186d208a14023484b38153db
   * - ``bin_lane_SS.lib``
     - 2fe8ae0c38c9d00dbc286e1de375a45dbee7c4971ad9feb0bdf1f3fcd8804d9f
     - a6ceeacf4afe64706a821bb5bb6442500c778ec4f2d1d3602774699392868edd
   * - ``bin_lane_SS.spef``
     - 4afbd829095aad87eb03af68b236f3118fc3aa16dd031dfb3f0a6f98fe5729bf
     - 3d8848efb844863cdc2ae31d942b067d12ea5f4ba595257ea4fb6dfdd46c0a9b
   * - ``bin_lane_TT.lib``
     - 0b4fecb6d951c7515c99ed896a0e2dbde5ca0ef2b35286c81e0b99e12cf5abdf
     - 8e5c7068bf6d6bc7cfc8d04cd7e37e0977b62a5f53cfdb0fefc88a06e4762aca
   * - ``bin_lane_TT.spef``
     - bc83f9c859a1701b2ab85beabe8ebc569e686a832e0a2b77f1965f2c3d59d138
     - b9714e285a05f8d404287f9cd58e8d5069a18daa1b23dfe85984e4e12351ad93
   * - ``bin_lane_func.sdc``
     - 1a62964d903fcee6ffbf4c566f14af31caaf024b0fdb7f46f1cf4191fff11fb2
     - 243487b1de324ea30b44232e2eac18bb6bcf3ef98d41a02e3a678e8da90ca81d
   * - ``bin_lane_shift.sdc``
     - fa2bc77961d25e0b05859488c8ab8350503d0d59daae7edc1e63a45bdde1070a
     - d723272457e8ac4a6e9fd6d6120d7167a53bf3fc81ac6020833c101de110e039
   * - ``bus_plan.rst``
     - c6fff510aac042d27609666e9f0fec5e222b12e13bb7eb19b7d9b3706a4817e5
     - 23d3596220775fa914e87763085b25f458134044d0901e94c1d4d58dcf48f88e
   * - ``interface.rst``
     - ad5f5f01abd84d159de0f830d3ebd4d88e257eea5cb2c43c21b2336506078322
     - 9553455a8f7e951a3194ebea71a1163c6ca8ed6ccee93f0d2fbad4276a7a04cd
   * - ``spec.rst``
     - 9a1e654c7beec3fcf1860fb73687873389cc84bebe73d9970978fe6cf13199b7
     - 55baf896b73493749da47f80b899127a929d1edc0e95f115efab4807b73e1f1d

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
   * - ``aare_bin_spares.csv``, ``bin_lane_spares.csv``,
       ``bin_compactor_spares.csv``
     - the spare table of each level (section Spare cells)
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
estimate that carries a 10% derate. The macros' power is that of their
typical-only Liberty models with the stated 2.5 mW for each 128 x 64 and
3.5 mW for each 256 x 64 macro on top, so the power and drop figures below
are estimates too.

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

.. list-table:: Power by level on the testbench's workload, sign-off at TT (mW)
   :header-rows: 1

   * - Level
     - Total
     - Macros
     - Clock
     - Sequential
     - Combinational
     - Leakage, included
     - Run
   * - lane, each of four
     - 25.87
     - 22.76
     - 1.39
     - 1.35
     - 0.37
     - 0.83
     - ``r36``
   * - compactor
     - 31.32
     - 26.84
     - 1.95
     - 1.57
     - 0.96
     - 1.04
     - ``r36``
   * - top, its own cells
     - 1.66
     - none
     - 0.73
     - 0.83
     - 0.09
     - 0.01
     - ``t36``

The top's sign-off counts each lane at 25.87 mW and the compactor at
31.32 mW, as their own runs give them, and adds its own cells, so the
block draws 136.47 mW (run ``t36``), against 135.31 mW in release 1.5.1
(run ``t34``), 136.45 mW in release 1.5 (run ``t30``), 136.33 mW in
release 1.4 (run ``t27``), 135.8 mW in release 1.3 (run ``t23``) and
269.5 mW in release 1.2 (run ``t19``). A lane's clock draws 1.388 mW in
run ``r36`` against 1.114 mW in run ``r34``, because the mended lane
placed differently and the tree builder clustered its registers under
more buffers. The four lanes' clocks thus give 1.10 mW of the 1.16 mW
that the block draws more. The macros' column holds their Liberty power, which
charges every clock edge that reaches them, and the stated estimates of
17 mW a lane and 20 mW for the compactor. By kind, the cells and the
macros' Liberty models draw 7.14 mW of internal, 0.90 mW of switching and
0.83 mW of leakage power in a lane, 8.58, 1.69 and 1.04 mW in the
compactor and 1.16, 0.49 and 0.01 mW in the top's own cells. The activity
comes from a simulation without cell delays, so glitch power is not in
these figures.

The static drop limit of 3% per rail is shared out, 2% to the top from the
pads to the partitions' pins and 1% to each partition. The drop was
analysed at TT and 0.70 V with each level's power on the testbench's
workload. In the top's analysis each partition draws its current at its
centre from every one of its M6 straps and each pad is fed at points, which
makes the top's figure pessimistic at the partitions (run records "t10: the
top's static drop, part by part" and "t11: the top's grid after the
breakdown").

.. list-table:: Static drop by level, sign-off
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - lane, each of four
     - 1%
     - 0.33% (2.30 mV)
     - 0.34% (2.39 mV)
     - ``r36``
   * - compactor
     - 1%
     - 0.53% (3.68 mV)
     - 0.52% (3.67 mV)
     - ``r36``
   * - top, pads to the partitions' pins
     - 2%
     - 0.80% (5.58 mV)
     - 0.67% (4.72 mV)
     - ``t36``
   * - block, the top and the worst partition
     - 3%
     - 1.33%
     - 1.19%
     - ``t36``

Every level keeps its share on both rails. The block's row adds the top's
worst drop to the worst partition's, as the shares do. The top's worst
point lies at the middle of the compactor on both rails. The top's drop
is 0.01 mV higher on each rail than in release 1.5.1 (run ``t34``), and
the block's figures are the same as in releases 1.5.1 and 1.5 (runs
``t34`` and ``t30``). They were 1.33% and 1.18% in release 1.4 (run
``t27``), 1.24% and 1.16% in release 1.3 (run ``t23``) and 2.74% and
2.52% in release 1.2 (run ``t19``).

Clock
-----

``clk`` is the only clock, 943 ps in the functional mode and 10 ns in scan
shift. The block builds its own tree from the pin: a spine up the west
channel with a branch to each partition's ``clk`` pin and one to the tree
of the top's own registers (the specification, Clocking). The partitions'
trees reach their registers about 337 ps (a lane) and 340 ps (the
compactor) after their pins at SS (run ``r36``), so the top's registers
hang behind a buffer 75 um up the channel and take their clock as late as
the partitions' registers do. The chip's tree should end
at the ``clk`` pin.

The port budgets count from the mean arrival of the clock at the block's
own port registers, which flat timing puts 582.8 ps after the pin at SS
(late, derated) and 298.4 ps after it at FF (early), with the top's
registers between 566.1 and 594.6 ps at SS (run ``t36``). That is 7.4 ps
later at SS and 1.5 ps later at FF than in release 1.5.1 (575.4 and
296.9 ps, run ``t34``), so a chip tree that lines the flattener's and the
list memory's registers up with that mean reaches the block's ``clk``
pin about that much earlier than it did for release 1.5.1. The block's
timing views give the insertion as their clock tree paths.

Every partition's mean arrival lies within 18.9 ps of the top's registers
at SS (lanes +6.5 to +18.9 ps, the compactor +3.3 ps) and within 18.0 ps
at FF (lanes +6.8 to +18.0 ps, the compactor +6.8 ps), run ``t36``, inside
the 20 ps of skew that the budgets keep, which flat timing holds. That is
wider than in release 1.5.1 (9.4 and 13.1 ps, run ``t34``), and every
lane stands further from the top than the 10 ps that the release aims at,
lane 2 at both corners and the others at one (the specification,
Clocking). The bus plan, section Flight slacks, gives the arrivals of
every level.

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

.. list-table:: Port budgets and their slack in flat timing, run ``t36`` (ps)
   :header-rows: 1

   * - Ports
     - Budget outside, functional
     - Setup at SS
     - Hold at FF
   * - ``seg_valid``, ``seg_data``, ``seg_path_end``, ``seg_ready``
     - 380 (the flattener abuts)
     - 64.9
     - 18.5
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - 470 (the list memory sits across a channel)
     - 51.6
     - 23.3
   * - ``lw0_*``
     - 470
     - 43.7
     - 15.9
   * - ``lw1_*``
     - 470
     - 42.7
     - 19.9
   * - ``lw2_*``
     - 470
     - 60.2
     - 19.1
   * - ``lw3_*``
     - 470
     - 42.8
     - 16.0
   * - ``reg_*``
     - 520
     - 72.6
     - 21.1
   * - ``scan_in`` to the partitions
     - 520
     - cut
     - 12.7
   * - ``scan_out`` from the partitions
     - 520
     - cut
     - 102.8
   * - ``scan_in`` and ``scan_out`` of the top's chains
     - 520
     - cut
     - 20.0

The register port registers its request pins before it decodes them, so
``reg_ack`` comes in the second cycle after a request starts (the interface
specification, Register port). In the functional mode ``scan_in`` is
ignored and ``scan_out`` has no functional meaning, so that mode times the
scan ports for hold alone ("cut"). The scan proof (``make scan-proof``)
shows that no scan input reaches a functional register while ``scan_en``
is low. In the scan shift mode every port has 2,000 ps outside, and the
ports keep at least 7,400.1 ps of setup and 12.7 ps of hold (run ``t36``).
The scan enable, timed from its pin in the shift mode since release 1.4,
keeps 5,472.9 ps of setup and 26.3 ps of hold at the shift clock. Its
latest arrival at an SE pin, in lane 3, is 4,931.4 ps after the clock
edge at SS, its 2 ns outside included, 107.3 ps earlier than the
5,038.7 ps of release 1.5.1, which was in the compactor (run ``t34``).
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
``t36`` and ``r36``. The spare flops are on no chain.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Runs through
     - Flops
     - Output
   * - 0, 2, 4, 6
     - lanes 0, 1, 2 and 3, first chain
     - 2,309
     - inverted
   * - 1, 3, 5, 7
     - lanes 0, 1, 2 and 3, second chain
     - 2,309
     - inverted
   * - 8
     - the compactor, first chain
     - 4,332
     - as shifted in
   * - 9
     - the compactor, second chain
     - 4,333
     - inverted
   * - 10
     - the top, south channel
     - 798
     - as shifted in
   * - 11
     - the top, west channel
     - 878
     - as shifted in

Spare cells
-----------

Every level carries spare cells for a metal-only fix after tape-out: in
clusters of 20 spares in each partition and 10 at the top, one cluster
within 30 um of every placeable site, of inverters, BUFx2, NAND2, NOR2,
AOI21, OAI21, XOR2, XNOR2, scan flops (SDFHx1) and clock gates (ICGx1), all
RVT. The specification, section Spare cells, gives the mix and the rules.
Every input is tied low through a TIELOx1 cell, the flop's clock too, and
every output is open. The spares are in the netlists and parasitics of the
hand-off, and the timing models have no arcs through them.

.. list-table:: Spare cells by level, runs ``t36`` and ``r36``
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Tie cells
     - Share of the placed cells
     - Farthest site from a spare, worst type
   * - lane (each of four)
     - 15
     - 300
     - 60
     - 1.1%
     - 25.27 um (buf)
   * - compactor
     - 16
     - 320
     - 64
     - 1.5%
     - 25.87 um (buf)
   * - top
     - 19
     - 190
     - 38
     - 2.8%
     - 27.57 um (nand2)

Each level's spare table (``LEVEL_spares.csv``) has a row for every spare
and tie cell: ``instance``, ``cell``, ``cluster``, ``type``, ``x_um`` and
``y_um`` (the instance's origin in the level's own coordinates),
``orientation`` and ``tie_net``, the net that ties the spare's inputs or that
the tie cell drives. A lane's table holds for all four lane instances, each
offset by its instance's place in the top. An ECO that takes a spare cuts
its inputs from the tie net and connects them, and its outputs, to the
design; a spare flop's clock goes to the nearest leaf net of the tree and
its SI and SE to a chain and ``scan_en``, so that the design stays full
scan.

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
runs ``t36`` and ``r36``. A segment that enters the window from beside it
just below a lane-3 row has its first record in lane 3 in cycle 13, as the
specification's model gives, which is still within the bound (14 of the
139 entering segments of that run). Inside the block the pass controller
waits a drain count of 16 cycles before it trusts the lanes' flags, since
a command takes 6 cycles to lane 3's queue and a flag 6 cycles back, and
4 cycles are kept in hand.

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
