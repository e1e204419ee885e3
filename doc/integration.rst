Aare-BIN integration notes
==========================

Aare-BIN is delivered as one hardened block, ``aare_bin``, with its four
binning lanes and its compactor already placed inside it. It sits in a
column beside the shader array, with its south edge against the flattener
and the list memory. These notes give what the block expects from the chip
around it and what chip integration gets. ``make handoff`` writes them into
the hand-off folder as its ``README.rst``. The figures name the run that
made them: ``t`` runs are the top's, ``r`` runs the partitions'.

This is release 1.3 (tag ``v1.3``), whose sign-off inputs are those of
commit 53a7183. It builds every level
from RTL, with the compactor's header queue of 32 entries, which release
1.2 added by an ECO, now in the RTL. Its release run (``t23`` for the top,
``r23`` for the partitions) rebuilt every level from a clean checkout and
ran the whole sign-off on it, and ``make handoff`` writes its hand-off.

The block does at its ports what release 1.2 did, and its outline, pins,
abstracts and budgets are those of release 1.2. For an integrator three
things changed:

- Inside the partitions each SRAM macro port's clock runs through a clock
  gate enabled by that port's enable, so a macro sees clock edges only in
  the cycles in which it reads or writes. ``make macro-gate-proof`` proves
  both partitions equal at their ports to the same partitions with release
  1.2's memory wrappers.
- The clock trees of the partitions and of the top were rebuilt. The top's
  registers now take the clock 632.9 ps after the ``clk`` pin at SS,
  against 483.9 ps in release 1.2, and every partition's mean arrival lies
  within 13.5 ps of the top's at SS and 7.3 ps at FF (Clock, below).
- The block draws 135.8 mW on the testbench's workload, about half of
  release 1.2's 269.5 mW, and its static drop fell with it (Power, below).

Changes from release 1.2
------------------------

Release 1.2's hand-off (``make eco-top-handoff`` in its release run
``t19``) and this one (``make handoff`` on the layouts of ``t23`` and
``r23``) differ in 32 of the 37 files that ``SHA256SUMS`` lists. Five are
unchanged: ``aare_bin.lef``, ``aare_bin.pins``, ``bin_lane.lef``,
``bin_compactor.lef`` and ``interface.rst``. The pin table differs only in
its first line, which names the layout that it was read from. Its pins are
those of release 1.2, and the file is again release 1.1's to the byte. The
top's three parasitics files hold the same values, as before. The six
constraint files differ from release 1.2's only in the register that each
delay names as its reference, the one that stands for the mean clock
arrival (Timing at the ports, below), so every budget keeps its value.

The table gives the full SHA-256 of every changed file; that of these notes
stands in ``SHA256SUMS`` alone. A GDS file carries the date of its writing
on every structure, so ``aare_bin.gds`` of another build differs from this
one in those dates alone; every other file of a rebuild equals this
release's to the byte (run record t23).

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.2
     - Release 1.3
   * - ``aare_bin.gds``
     - 4d72cd433ff877da376b3558910108e31555909c48844e36f910d96bb9f8c897
     - b045d5d0866bdc9ff520e25f0050dcccb29b902ab3cb6473ef24eae2e20bdac1
   * - ``aare_bin.v``
     - 6620e7cbd4d140352aafcfa5278b2dbdb24f81d986a54c4fada0cf4d853e5a24
     - 32943521189b50a399efc86a8c15d35526a0405dce11149a4e87f3c11c8adaa0
   * - ``aare_bin_FF.lib``
     - 4834e8770fef35b603f41f195cd25e217064eccc6aa8e56ce3bef360e59046eb
     - 3ceee22690821d838730c40144f997d61fcf4cfe049ed9a79e6d7dd42ec8d0a2
   * - ``aare_bin_FF.spef``
     - f86e2734bce03b7e0be0a681134520a766ad308ff8fd5586432022acc73facac
     - df04f27dba971dbbf6b1badc3ff6d57024c877fce2f081f9fb25d64084d841fd
   * - ``aare_bin_SS.lib``
     - 7f5c8fa4b63e36fa62da40dcd704094fb4506d881ba204e544994cba6b95564d
     - b6ea73f4a866f20526ec3711c73e70a3f4a8fdd3d0168ba7d37850ae19935785
   * - ``aare_bin_SS.spef``
     - f86e2734bce03b7e0be0a681134520a766ad308ff8fd5586432022acc73facac
     - df04f27dba971dbbf6b1badc3ff6d57024c877fce2f081f9fb25d64084d841fd
   * - ``aare_bin_TT.lib``
     - 8927acb68cfe6921ec7e1768e7392a99d9957c826981a4eb5981f8e0861e2c72
     - f19693a63401ca6b9c1f299f98e6cf250a8c17e150e46ca9731aa673c2d822e2
   * - ``aare_bin_TT.spef``
     - f86e2734bce03b7e0be0a681134520a766ad308ff8fd5586432022acc73facac
     - df04f27dba971dbbf6b1badc3ff6d57024c877fce2f081f9fb25d64084d841fd
   * - ``aare_bin_func.sdc``
     - d53d51564c4cceaca72d1b97e8504dd1fb66ccf1a5798e31d28f8f68dce8bad3
     - 026d2863fedd85f73e53d16637eb7d70dd415dbda0747f4b0439fbf453d588bf
   * - ``aare_bin_pins.csv``
     - 8cba0e12ee3be99b995b9774ff45a4975666ece0cf38541deb9a47fcdf7b3dec
     - e2771d383098f9617c297c27a487cdb86e9b04037c2b90e898cef83b72d2de2a
   * - ``aare_bin_shift.sdc``
     - 606c41d6053c21bff8b34894b604fb529ecb586abdc1c965d0fc091a1f985f9a
     - cff8575d4a007fe4689dd4d8bc47a127b90da0c67a3798e871358582b8ade365
   * - ``bin_compactor.v``
     - bfb191ef060325c1d647a02c34f9dc429e4ecc556a98a094c5a5a443a6f35f21
     - 9bb1cdd563eac24ff01436debf0dbcef88bdb6920268de8888755713ac73c1fc
   * - ``bin_compactor_FF.lib``
     - 1348dd8f37951212946de53bb5d5ae12f6e166e8cd098713111482637ffd4557
     - 6379a85fa97eceb8e4996bd579b6b55961e209b97e34aa8ae584187c1010beca
   * - ``bin_compactor_FF.spef``
     - d448e952cb13a2fcae4d30181e92d2efbf47ab372d20b200b1cf2f11407a63a7
     - c09a912aff1bb6ee532a8bf634a7c9e579c49f7504b39e1f6421464fa573ef54
   * - ``bin_compactor_SS.lib``
     - 17dc64eb1b355f1f55060cd3797373b04d5eae5f87c92fef2f2621616104496d
     - 68ae76ea7f3310dd771c0729c1a4dc888a357bc7087846a79a6a45091fa2fdfe
   * - ``bin_compactor_SS.spef``
     - 40592a078f0b9d8e3619557d13d47a42b18b99602a5dc53429fb3e04fcd84c59
     - 2f923f86ea24c086259f01907941d79ef1adeec91960e5ae9f29f730191b5157
   * - ``bin_compactor_TT.lib``
     - 3cbf19af6a5f953e25955bd0e0202511604631318e191ca0f77dd9a74e456a10
     - 3b19be7bdc5f598dbf2b21239e58607467b64741fe015a187f786e9a14eb6fb9
   * - ``bin_compactor_TT.spef``
     - b0b8a52a3f9bf7a10de018468c571887ca42f014a158f89b911ff5eb0da49212
     - 3fb2733da99ed1938d2b58cdd3b0fc0a2d22e9edb9b421d936beeeae80485e7f
   * - ``bin_compactor_func.sdc``
     - aa12981a7d1897d3bba4cf875a89a855b3038dfd4ec7e942f15499c152d24c9c
     - 6316afe0813edd2099a24ad927f6c52e284a168eef9ec9df93c374cdf8315d14
   * - ``bin_compactor_shift.sdc``
     - b410b2a0c7b5a4712d44e25acea2ea8bed4276d5a828b71289ef974401956751
     - a1334f0404aab1b7f7f37531d1e35fa7e54113d4ad911966be192b78f09ce1d5
   * - ``bin_lane.v``
     - 0008496a2e660956c936d09b6d521a18d87da32e5a1bc3123cba91c10c8fb82b
     - cad6564d7ff8c4126ab33fd92e0dbe8721c018fec773b0d99ed9f16ec8de8367
   * - ``bin_lane_FF.lib``
     - 23ab33c3f95e3a8c8ae9cc1a5780e496f715681a7e944e4923e19125946af586
     - 541ff1cbafab10ea03dd34b0dd5ed86dbad83e6c02ae466a186634916017e5bd
   * - ``bin_lane_FF.spef``
     - f10f301b493e11b8df5aceba14429867935d7591978385cd2bba2744c00aa780
     - 2dd2510e99bcbb2402a65a9cb51653736b9c0a905bfb5a3771a7ceeff50f8775
   * - ``bin_lane_SS.lib``
     - 292c05781fb5718cc492c35f709e230c8a750d41b11270908663efc3b1661d88
     - 80e928f700b39d30ecdefb92f16fffa920832f59372f74b4da70e45388bcae89
   * - ``bin_lane_SS.spef``
     - 2c20447767fc47e38cff4b8692baaa9eefcf2cf71d9fc93b55a042226b0d8360
     - 5a80d9312e073691e20a83879ac2d86020cc09b6abf944e89e4f9eac46d93846
   * - ``bin_lane_TT.lib``
     - 4462b3dbe6cb093a90a09876da1329b30bb70665540c43a7e5e847394edac5b8
     - b54d14230332c69639f419741e73f602551178232341f6b5cae65a449dc2964a
   * - ``bin_lane_TT.spef``
     - 6cb7e422585cc93054902b932c5568af39ac388f78fcb1abf53f1a4090ea0ccf
     - 216afa9431dbfa442e7d2b3b7d9f972f19f9dff9687d8d7c1f81e1d11f0cd2aa
   * - ``bin_lane_func.sdc``
     - d67b0dec9ddb0595bf350e746d05e8c246ea005ebcc25b20693e76d3c9daa55d
     - 508d27b99659f824dcdc4a95d29ef9bc0afe1f8064f82229844ff333d329101b
   * - ``bin_lane_shift.sdc``
     - 0aa62df0a231e24fdef6b2ac4527c2280c0cd309344eb0bdc39e2b2dd0dd3b7f
     - 02d0480440a05dd13aece8c8828cbe25dc703e0d728ad006155f92a284872fd4
   * - ``spec.rst``
     - 25243ebd45315d57cea0ee70cb3fa0bd40d15019599f49835fe2062eb970595e
     - fee1f61bdbe6f2d3d3251d0bbe7370f08ac2cd418fd24da5167e32e10985abf1
   * - ``bus_plan.rst``
     - 30afb71b377ef66b328f1fb56bced6dd1817928db335e3f9c6a54a9072e01d82
     - 2680e1fe4985c213ac292d5945a65454387f54706061b4186678aca7a19de26b
   * - ``README.rst``
     - b8a60ce01d9370ea316d0cb0556598f98530d134cdc1f4656924f3159f5c0669
     - in ``SHA256SUMS``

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
     - 25.78
     - 22.76
     - 1.30
     - 1.35
     - 0.37
     - 0.83
     - ``r23``
   * - compactor
     - 30.95
     - 26.83
     - 1.60
     - 1.57
     - 0.95
     - 1.04
     - ``r23``
   * - top, its own cells
     - 1.67
     - none
     - 0.74
     - 0.82
     - 0.12
     - 0.01
     - ``t23``

The top's sign-off counts each lane at 25.78 mW and the compactor at
30.95 mW, as their own runs give them, and adds its own cells, so the
block draws 135.8 mW (run ``t23``), against 269.5 mW in release 1.2 (run
``t19``). The macros' column holds their Liberty power, which charges
every clock edge that reaches them, and the stated estimates of 17 mW a
lane and 20 mW for the compactor. By kind, the cells and the macros'
Liberty models draw 7.05 mW of internal, 0.90 mW of switching and 0.83 mW
of leakage power in a lane, 8.27, 1.63 and 1.04 mW in the compactor and
1.17, 0.50 and 0.01 mW in the top's own cells. The activity comes from a
simulation without cell delays, so glitch power is not in these figures.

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
     - ``r23``
   * - compactor
     - 1%
     - 0.45% (3.17 mV)
     - 0.50% (3.48 mV)
     - ``r23``
   * - top, pads to the partitions' pins
     - 2%
     - 0.79% (5.51 mV)
     - 0.67% (4.66 mV)
     - ``t23``
   * - block, the top and the worst partition
     - 3%
     - 1.24%
     - 1.16%
     - ``t23``

Every level keeps its share on both rails. The block's row adds the top's
worst drop to the worst partition's, as the shares do. The top's worst
point lies at the middle of the compactor on both rails. In release 1.2
the block's figures were 2.74% and 2.52% (run ``t19``).

Clock
-----

``clk`` is the only clock, 943 ps in the functional mode and 10 ns in scan
shift. The block builds its own tree from the pin: a spine up the west
channel with a branch to each partition's ``clk`` pin and one to the tree
of the top's own registers (the specification, Clocking). The partitions'
trees reach their registers about 350 ps after their pins at SS, so the
top's registers hang behind a buffer 100 um up the channel and take their
clock as late as the partitions' registers do. The chip's tree should end
at the ``clk`` pin.

The port budgets count from the mean arrival of the clock at the block's
own port registers, which flat timing puts 632.9 ps after the pin at SS
(late, derated) and 326.4 ps after it at FF (early), with the top's
registers between 615.5 and 642.6 ps at SS (run ``t23``). That is 149.0 ps
later at SS and 81.1 ps later at FF than in release 1.2 (483.9 and
245.3 ps, run ``t19``), so a chip tree that lines the flattener's and the
list memory's registers up with that mean must reach the block's ``clk``
pin about that much earlier than it did for release 1.2. The block's
timing views give the insertion as their clock tree paths.

Every partition's mean arrival lies within 13.5 ps of the top's registers
at SS (lanes -13.5 to +0.1 ps, the compactor -8.5 ps) and within 7.3 ps
at FF (lanes -0.8 to +7.3 ps, the compactor -5.5 ps), run ``t23``, inside
the 20 ps of skew that the budgets keep. The bus plan, section Flight
slacks, gives the arrivals of every level.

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

.. list-table:: Port budgets and their slack in flat timing, run ``t23`` (ps)
   :header-rows: 1

   * - Ports
     - Budget outside, functional
     - Setup at SS
     - Hold at FF
   * - ``seg_valid``, ``seg_data``, ``seg_path_end``, ``seg_ready``
     - 380 (the flattener abuts)
     - 43.0
     - 21.2
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - 470 (the list memory sits across a channel)
     - 32.4
     - 28.7
   * - ``lw0_*``
     - 470
     - 67.6
     - 26.3
   * - ``lw1_*``
     - 470
     - 46.9
     - 31.9
   * - ``lw2_*``
     - 470
     - 68.4
     - 30.1
   * - ``lw3_*``
     - 470
     - 79.3
     - 28.2
   * - ``reg_*``
     - 520
     - 43.8
     - 23.4
   * - ``scan_in`` to the partitions
     - 520
     - cut
     - 21.1
   * - ``scan_out`` from the partitions
     - 520
     - cut
     - 102.0
   * - ``scan_in`` and ``scan_out`` of the top's chains
     - 520
     - cut
     - 27.5

The register port registers its request pins before it decodes them, so
``reg_ack`` comes in the second cycle after a request starts (the interface
specification, Register port). In the functional mode ``scan_in`` is
ignored and ``scan_out`` has no functional meaning, so that mode times the
scan ports for hold alone ("cut"). The scan proof (``make scan-proof``)
shows that no scan input reaches a functional register while ``scan_en``
is low. In the scan shift mode every port has 2,000 ps outside, and the
ports keep at least 7,382.2 ps of setup and 20.9 ps of hold (run ``t23``).
The scan enable's own flight at the shift clock keeps 5,893.2 ps of setup
and 24.2 ps of hold.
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
``t23`` and ``r23``.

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
     - 4,332
     - as shifted in
   * - 9
     - the compactor, second chain
     - 4,333
     - inverted
   * - 10
     - the top, south channel
     - 789
     - inverted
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

.. list-table:: Spare cells by level, run ``r25``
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
     - 25.3 um (buf)
   * - compactor
     - 16
     - 320
     - 64
     - 1.4%
     - 25.9 um (buf)
   * - top
     - 19
     - 190
     - 38
     - 2.6%
     - 27.6 um (nand2)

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
runs ``t23`` and ``r23``. Inside the block the pass controller waits a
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
