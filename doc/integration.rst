Aare-BIN integration notes
==========================

Aare-BIN is delivered as one hardened block, ``aare_bin``, with its four
binning lanes and its compactor already placed inside it. It sits in a
column beside the shader array, with its south edge against the flattener
and the list memory. These notes give what the block expects from the chip
around it and what chip integration gets. ``make handoff`` writes them into
the hand-off folder as its ``README.rst``. The figures name the run that
made them: ``t`` runs are the top's, ``r`` runs the partitions'.

This is release 1.5, commit db3d1f6 (tag ``v1.5``). It builds every level
from RTL, as release 1.4 did, with shorter clock trees in the lanes and
far fewer hold buffers. Its release run (``t30`` for the top, ``r30`` for
the partitions) rebuilt every level from a clean checkout and ran the whole
sign-off on it, and ``make handoff`` writes its hand-off.

The block does at its ports what release 1.4 did, and its outline, pins
and budgets are those of release 1.4. For an integrator two things
changed:

- The clock trees were rebuilt. The top's registers now take the clock
  595.8 ps after the ``clk`` pin at SS, 21.1 ps earlier than in release
  1.4, and every partition's mean arrival lies within 12.0 ps of the
  top's at SS and 10.5 ps at FF (Clock, below).
- The top holds 366 hold buffers (release 1.4: 1,267), a lane 779
  (1,347) and the compactor 1,701 (1,984), so the netlists, parasitics
  and GDS differ throughout; the block draws 136.45 mW on the workload,
  0.12 mW more than release 1.4 (Power, below).

Changes from release 1.4
------------------------

Release 1.4's hand-off (``make handoff`` in its release run ``t27``) and
this one (``make handoff`` on the layouts of ``t30`` and ``r30``) list 40
files each in ``SHA256SUMS``. Nine are unchanged: ``aare_bin.lef``,
``aare_bin.pins``, ``aare_bin_pins.csv``, ``bin_lane.lef``,
``bin_compactor.lef``, the three spare tables and ``interface.rst``, so the
outline, the pins, the abstracts and the spare cells are release 1.4's to
the byte. The other 31 differ. The six constraint files differ from
release 1.4's only in the register that each delay names as its
reference, the one that stands for the mean clock arrival (Timing at the
ports, below); every budget keeps its value.

The table gives the full SHA-256 of every changed file; that of these
notes stands in ``SHA256SUMS`` alone. A GDS file carries the date of its
writing on every structure, so ``aare_bin.gds`` of another build differs
from this one in those dates alone. The release run's final DEFs and flight
reports equal those of a working build of the same commit byte for byte
(run record t30); the other hand-off files of that build were not
compared.

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.4
     - Release 1.5
   * - ``aare_bin.gds``
     - da983cf19560a117953679d2fdb523fcdadb059e8e572c05ec6e8fa9dc6c0225
     - 629b41e5106f4c9c70d31d7d6f8e0d88e310a3c5ee4fcc7515393a30721e5506
   * - ``aare_bin.v``
     - 1fb29a6c03bfd43646c265bcf209e3b8bc95105481ea9a5ba84f4f4de8eb66bf
     - 187d77add2ec28190d43f4a12c33b5b96860dc69385c7d1a34d86a2e4bf3b75d
   * - ``aare_bin_FF.lib``
     - d2a50c4f3af2091d6703ebbe15e14d48812240e253aa765b7920bf7e676e0bdc
     - ffb2f39ede533dbe0d716a7671d8990e257eb3327b2ff3490b980f027f1ba0de
   * - ``aare_bin_FF.spef``
     - baff6361a479a31da3634ae8ed04f887ca34400f6b043643c6da7fac0de0d021
     - 4103ad445306bff8749cea12bf6d862b702e47bd2ee0e117c616187b4dca14be
   * - ``aare_bin_SS.lib``
     - f313fdc62e391d7d3692e9e5e5ad3df548598953805978746f956db2250df442
     - d930cc85de3117e8e5cf00687684b4a17fbb737aa6cf48992c5ba5d1450fa889
   * - ``aare_bin_SS.spef``
     - baff6361a479a31da3634ae8ed04f887ca34400f6b043643c6da7fac0de0d021
     - 4103ad445306bff8749cea12bf6d862b702e47bd2ee0e117c616187b4dca14be
   * - ``aare_bin_TT.lib``
     - 97557ffe983e54cb59601ebb535da7d23e1ecfb94742781bdf5486b74a70752d
     - 170969444afef1703e538fe13e7180560a164768caceec05842ddb4b1fb222c4
   * - ``aare_bin_TT.spef``
     - baff6361a479a31da3634ae8ed04f887ca34400f6b043643c6da7fac0de0d021
     - 4103ad445306bff8749cea12bf6d862b702e47bd2ee0e117c616187b4dca14be
   * - ``aare_bin_func.sdc``
     - b94389e0c25fa1b65075680f7354b2c00df13b8424b76a80125df9e128648e4a
     - df138b6d5c999ffd3f959ca1c033e7c2eb5bb9896c3c1b98091417b13477eaac
   * - ``aare_bin_shift.sdc``
     - 06b15061a835cdabcfc8effe90bbb28810df18c76ca821530ca2ce00877d2b68
     - 8ad539163ff530c9da01faa23686629b8a0d39b35a395e6830a80968a63256d9
   * - ``bin_compactor.v``
     - b0c9a9b728717bb0cde6e1e3901ef6ee31963bac09680b275d4c43a0b9d55385
     - bc61343f883a1873efae9abc74751620c1d6e949b41aab520143bcab75e5897b
   * - ``bin_compactor_FF.lib``
     - 6808082679ea9f8aab0de47553304c1949deebcd2683e0f17c6fefc0f7b3bd37
     - 194bfbb028b24583ffc29742e7f454c7c09816015290a775a04aa513e703cf73
   * - ``bin_compactor_FF.spef``
     - bd85ccc99630d410ade7b8981791bfef543fa6456a0495ae38035a47886e8589
     - ad5efd83e585d8655709020d5e4b9adc7ff928413f84198a9c3f90fc655c0a6b
   * - ``bin_compactor_SS.lib``
     - 78b98bb1b3040c6dfd540e67bf980475a1300579c18038336ad1e5b5e92f31f0
     - b4e31f9e65dd9f708a7939114c4799b70a44c07f35fede4ac0e608d8e74c5325
   * - ``bin_compactor_SS.spef``
     - 729374c035c3601acf5ff319b91ef1d16ac979fda35ef33b74af9b0ed2b020ac
     - 52e1862566c4a009a1d3fc030b162101ee3da55c1c4bd0e0f7fc231a5fa352d1
   * - ``bin_compactor_TT.lib``
     - 725b7ec71de80b5cb797030996ac69a3b626b964e78f5a466ce0641a85b5bd96
     - 4ca9847df2d663eedc0659851452f4486a1b160e93fea5b3008ea6fa26991cd7
   * - ``bin_compactor_TT.spef``
     - 12c087315b53438a2f6f29d6574da9fc61c7bcd02efcee48667a911ad13a23a0
     - 43474570fc727c2219c709076f0ad4bfade923b45cf523b90db92c806b1f2ffe
   * - ``bin_compactor_func.sdc``
     - 1fd0e68579782418d965cb026612f5d63eee791e673a19ab97affb4304848cea
     - e38f3464b97d3e33aaab9dd1659381758cfad8def1c2321875a9cfb18c4a618a
   * - ``bin_compactor_shift.sdc``
     - 8ead0220ab0c96579de78011d668da637288fa2b0a00c3fce796d7905292d61b
     - 2406e7f9e698b7e55ec246e540e0f9d8feebe13614398edd5ea5565337e553fc
   * - ``bin_lane.v``
     - e907427a99eca13ff8f8dede1997fc6b4aa1cdd62e5ce8aa052d67576b5b686e
     - 21ceee3129df439e03486b52f0d2a2fae451188caa8f6bbac01c040941669fa3
   * - ``bin_lane_FF.lib``
     - 104e3ae80e35127c237080deb41a8c5a531a4dd38931933a334f5e0421d8c95a
     - 60d696307dc70778d53cdc76da4e63b96fbe608fc49e8bd2534cb4f90d87c332
   * - ``bin_lane_FF.spef``
     - e9ef545b43cef6b7c844e06665310c25cb5753a87ac676df3fc84d906dfe48d7
     - 8cbbf9e78cd6c126fb3d15a1eedca0be1efed137f194d9925ad8258b093c9ac6
   * - ``bin_lane_SS.lib``
     - 9f25dd8ae9ec95e223faede94bff2c1bac9697c73ac5989dddf512bf43577ff4
     - bdbe8f0561c485a361ca7eb74818714b2d5d0240b38e535946a9f884b3584b80
   * - ``bin_lane_SS.spef``
     - 98a0d471e8dfe0edf2c4d44ddb0bb9b5c92ee7d259d08c24441dbe8fb6204795
     - e941356c9be4be3fa921e59acc2067fa2d303b81e60cf9d9a1acedbb2add2b7b
   * - ``bin_lane_TT.lib``
     - f14fad11049ec4c36d066f4cf122e0ad929dece174546eadd1a279038a483ba5
     - 7868b88bc2cfd2a1571a275707b6ab55129af82d65a9080ffaf5142a517c9a32
   * - ``bin_lane_TT.spef``
     - 9ac6505a9f7b0296df4b40e7d0b23509bb7b1ad769ffcdf988dcfd33d9f0eef7
     - d389ee5db4413a760d7b0ca8ef2ad7d92ef4277b86832dc394fc1a7b85943208
   * - ``bin_lane_func.sdc``
     - 94a86204c377249b3cccb4fc85c91311174947d986c30070adea0bb22056b14e
     - 9b3e70f9d836eb476f673fd7206ece07a1e7a2380ad3f44135945a717992e6da
   * - ``bin_lane_shift.sdc``
     - 3bf9b2e77ec78eeceb84acd60e3e68abde4d4ce4e50af8533b93ecd857896f96
     - 98c8bbb55aa3941c45b1ae201681cdced03f28ab8e1264bad378806b4e015419
   * - ``bus_plan.rst``
     - 93fe7970173e02396f88b921d927855d7a9fd8aa3da0c3bd866f156c2f6216aa
     - fe5e472784fcabaf01750880057df63965c66755da953ae7685e9fc099f6d8da
   * - ``spec.rst``
     - a6c5ab698e5a97bf603ca5fdc3cb449a2123b36fc66d55830f7d3933cde05a11
     - bbcfab9d93f68e55ef60149c467375b3fee1a02d98e7315e00ff4e0dffe8f22d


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
     - 1.38
     - 1.35
     - 0.38
     - 0.84
     - ``r30``
   * - compactor
     - 31.31
     - 26.83
     - 1.95
     - 1.57
     - 0.96
     - 1.04
     - ``r30``
   * - top, its own cells
     - 1.65
     - none
     - 0.74
     - 0.82
     - 0.09
     - 0.01
     - ``t30``

The top's sign-off counts each lane at 25.87 mW and the compactor at
31.31 mW, as their own runs give them, and adds its own cells, so the
block draws 136.45 mW (run ``t30``), against 136.33 mW in release 1.4 (run
``t27``), 135.8 mW in release 1.3 (run ``t23``) and 269.5 mW in release 1.2 (run ``t19``). The macros' column holds their Liberty power, which charges
every clock edge that reaches them, and the stated estimates of 17 mW a
lane and 20 mW for the compactor. By kind, the cells and the macros'
Liberty models draw 7.12 mW of internal, 0.91 mW of switching and 0.84 mW
of leakage power in a lane, 8.58, 1.69 and 1.04 mW in the compactor and
1.15, 0.49 and 0.01 mW in the top's own cells. The activity comes from a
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
     - ``r30``
   * - compactor
     - 1%
     - 0.53% (3.68 mV)
     - 0.52% (3.67 mV)
     - ``r30``
   * - top, pads to the partitions' pins
     - 2%
     - 0.80% (5.58 mV)
     - 0.67% (4.71 mV)
     - ``t30``
   * - block, the top and the worst partition
     - 3%
     - 1.33%
     - 1.19%
     - ``t30``

Every level keeps its share on both rails. The block's row adds the top's
worst drop to the worst partition's, as the shares do. The top's worst
point lies at the middle of the compactor on both rails. In release 1.4
the block's figures were 1.33% and 1.18% (run ``t27``), in release 1.3
1.24% and 1.16% (run ``t23``), in release 1.2
2.74% and 2.52% (run ``t19``).

Clock
-----

``clk`` is the only clock, 943 ps in the functional mode and 10 ns in scan
shift. The block builds its own tree from the pin: a spine up the west
channel with a branch to each partition's ``clk`` pin and one to the tree
of the top's own registers (the specification, Clocking). The partitions'
trees reach their registers about 350 ps after their pins at SS, so the
top's registers hang behind a buffer 75 um up the channel and take their
clock as late as the partitions' registers do. The chip's tree should end
at the ``clk`` pin.

The port budgets count from the mean arrival of the clock at the block's
own port registers, which flat timing puts 595.8 ps after the pin at SS
(late, derated) and 307.6 ps after it at FF (early), with the top's
registers between 579.3 and 607.4 ps at SS (run ``t30``). That is 21.1 ps
earlier at SS and 13.7 ps earlier at FF than in release 1.4 (616.9 and
321.3 ps, run ``t27``), so a chip tree that lines the flattener's and the
list memory's registers up with that mean reaches the block's ``clk``
pin about that much earlier than it did for release 1.4. The block's
timing views give the insertion as their clock tree paths.

Every partition's mean arrival lies within 12.0 ps of the top's registers
at SS (lanes -12.0 to -1.3 ps, the compactor -6.6 ps) and within 10.5 ps
at FF (lanes +1.8 to +10.5 ps, the compactor -0.9 ps), run ``t30``, inside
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

.. list-table:: Port budgets and their slack in flat timing, run ``t30`` (ps)
   :header-rows: 1

   * - Ports
     - Budget outside, functional
     - Setup at SS
     - Hold at FF
   * - ``seg_valid``, ``seg_data``, ``seg_path_end``, ``seg_ready``
     - 380 (the flattener abuts)
     - 70.6
     - 17.7
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - 470 (the list memory sits across a channel)
     - 28.8
     - 30.4
   * - ``lw0_*``
     - 470
     - 66.2
     - 35.7
   * - ``lw1_*``
     - 470
     - 71.3
     - 24.4
   * - ``lw2_*``
     - 470
     - 83.0
     - 23.9
   * - ``lw3_*``
     - 470
     - 88.0
     - 24.6
   * - ``reg_*``
     - 520
     - 46.6
     - 26.3
   * - ``scan_in`` to the partitions
     - 520
     - cut
     - 17.1
   * - ``scan_out`` from the partitions
     - 520
     - cut
     - 93.4
   * - ``scan_in`` and ``scan_out`` of the top's chains
     - 520
     - cut
     - 29.8

The register port registers its request pins before it decodes them, so
``reg_ack`` comes in the second cycle after a request starts (the interface
specification, Register port). In the functional mode ``scan_in`` is
ignored and ``scan_out`` has no functional meaning, so that mode times the
scan ports for hold alone ("cut"). The scan proof (``make scan-proof``)
shows that no scan input reaches a functional register while ``scan_en``
is low. In the scan shift mode every port has 2,000 ps outside, and the
ports keep at least 7,350.8 ps of setup and 17.1 ps of hold (run ``t30``).
The scan enable, timed from its pin in the shift mode since release 1.4,
keeps 6,031.3 ps of setup and 34.3 ps of hold at the shift clock; its
latest arrival at an SE pin is 4,374.1 ps after the clock edge at SS, its
2 ns outside included.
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
``t30`` and ``r30``. The spare flops are on no chain.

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
     - 790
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

.. list-table:: Spare cells by level, runs ``t30`` and ``r30``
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
     - 2.9%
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
runs ``t30`` and ``r30``. Inside the block the pass controller waits a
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
