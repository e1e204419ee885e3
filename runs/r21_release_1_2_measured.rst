r21: release 1.2 measured
=========================

Release 1.3 is to cut hold buffers, cells and power, so we measured where
they stand in release 1.2 before changing anything. Every figure below is
read from the layouts and sign-off reports of the release run ``t19``/``r19``
(commit f92af33): the lane of ``r19`` (``bin_lane``), the compactor after
its header queue ECO (``bin_compactor_eco``) and the top on the ECO's views
(``aare_bin_eco``, layout of ``t19``). Nothing was rebuilt, and no design,
flow or constraint file changed. The chip is four lanes, the compactor and
the top.

In short, hold buffers are 20,739 of the chip's 153,396 placed cells and
61% of its growth from synthesis. Half of them sit on scan SI pins, and a
quarter on the macros' inputs. The macros are 93.5% of the chip's power,
164.1 mW by their Liberty models, which charge every clock edge, and 88.0 mW
of fixed estimates that sign-off adds. The ECO's new header queue rows are
clocked late (up to 256.9 ps at FF against at most 211.5 ps elsewhere in the
compactor), which cost 1,955 SI hold buffers and 45 of the compactor's
111 ps of clock skew at FF.

Cells
-----

``scripts/cell_counts.py`` on the lane's and the ECO's final DEFs and the
top's ``9_final.def`` (each against its own synthesized netlist), runs
``r19`` and ``t19``:

.. list-table::
   :header-rows: 1

   * - Cells
     - Lane
     - Compactor
     - Top
     - Chip
   * - synthesized
     - 24,140
     - 17,757
     - 4,786
     - 119,103
   * - placed
     - 29,786
     - 26,607
     - 7,645
     - 153,396
   * - hold buffers
     - +3,348
     - +5,996
     - +1,351
     - +20,739
   * - timing repair buffers
     - +797
     - +838
     - +558
     - +4,584
   * - port buffers
     - +676
     - +655
     - +57
     - +3,416
   * - clock tree buffers
     - +259
     - +954
     - +176
     - +2,166
   * - scan-enable buffer trees
     - +293
     - +476
     - +157
     - +1,805
   * - timing repair, rebuilt logic added
     - +304
     - +110
     - +107
     - +1,433
   * - tie cells, one per load
     - +289
     - -1
     - +314
     - +1,469
   * - feedthrough repeaters
     - +55
     - 0
     - +171
     - +391
   * - timing repair, synthesized logic removed
     - -373
     - -2,382
     - -32
     - -3,906
   * - scan stitching, scan-out drivers removed
     - -2
     - -2
     - 0
     - -10
   * - logic under names that the ECO's netlist lacks
     - 0
     - +2,206
     - 0
     - +2,206
   * - growth
     - +5,646
     - +8,850
     - +2,859
     - +34,293
   * - SLVT share, placed
     - 18.1%
     - 2.0%
     - 7.7%
     - 14.8%

The script has no rule for the ECO's names. We moved its 128 clock leaf
buffers (``u_header_queue_g_bank_*_u_icg_clock*``) into the clock tree row
by hand. The other 2,206 cells it lists as unclassified are logic: 1,213 base
cells that keep release 1.1's synthesized names and 993 ECO cells
(``*_eco*``). The same renaming inflates the compactor's "synthesized
logic removed", so the two compactor rows are only good as a sum (-176).

Hold buffers
------------

Each ``holdNNN`` buffer of the final DEFs is classed by the first sink that
is not a hold buffer. Where that sink is logic, we follow it up to four
cells to the register or port behind it, and a chain whose source traces
back through buffers to an input port counts as an input port. The stage is
the first stage DEF in which the name appears. The counts per stage equal
the RSZ-0032 lines of each level's logs (the compactor's base lost 51 of its
3,935 on the way, and the top 3 of 1,354).

.. list-table:: Hold buffers in the final layouts (``r19``, ``t19``)
   :header-rows: 1

   * - Endpoint class
     - Lane
     - Compactor, base
     - Compactor, ECO
     - Top
     - Chip
   * - SRAM macro inputs
     - 1,267
     - 179
     - 35
     - 
     - 5,282
   * - scan SI pins
     - 1,372
     - 2,592
     - 1,955
     - 420
     - 10,455
   * - output ports
     - 562
     - 848
     - 63
     - 560
     - 3,719
   * - input ports
     - 98
     - 252
     - 1
     - 134
     - 779
   * - partition pins (top)
     - 
     - 
     - 
     - 205
     - 205
   * - functional D pins
     - 49
     - 13
     - 58
     - 10
     - 277
   * - scan enable pins
     - 
     - 
     - 
     - 22
     - 22
   * - total
     - 3,348
     - 3,884
     - 2,112
     - 1,351
     - 20,739
   * - area (share of the level's cell area)
     - 202.5 um2 (4.8%)
     - 359.3 um2 (7.4%, both)
     - 
     - 104.2 um2 (9.4%)
     - 1,273.5 um2 (5.6%)

The partition pins at the top are 204 on flights out of a partition into
top registers and one into a partition pin. In the partitions 95% of the
hold buffers are ``HB1xp67`` delay cells, at the top ``BUFx2`` and ``BUFx4``
(the top's settings don't free the delay cells).

.. list-table:: Stage that added them, buffers left in the final layout
   :header-rows: 1

   * - Level
     - Clock tree
     - Global route / route
     - ECO on the routed design
     - Other
   * - lane
     - 2,126 (macro 1,152, SI 648, output 267, input 52, D 7)
     - 788 (macro 98, SI 360, output 292, input 4, D 34)
     - 425 (SI 364, input 42, other 19)
     - 9 in resize
   * - compactor base
     - 2,363 (SI 1,474, output 572, input 181, macro 132, D 4)
     - 848 (SI 496, output 268, input 42, macro 36, D 6)
     - 673 (SI 622, input 29, macro 11, other 11)
     - 
   * - compactor ECO
     - 
     - 
     - 
     - 1,368 in the first repair, 744 after extraction
   * - top
     - 545 (SI 390, input 134, SE 13, D 7, pin 1)
     - 806 (output 560, partition 204, SI 30, SE 9, D 3)
     - 0
     - 

The repairs after the clock tree stage mostly pad endpoints that already
met hold without the margin, at many buffers an endpoint. The lane's global
route stage found 90 endpoints under its 10 ps margin, the worst at
+5.2 ps, and added 778 buffers. Its ECO stage found no violation and padded
the endpoints that met narrowly with 425. The top's route stage found 65
under 15 ps, the worst at +6.6 ps, and added 794. Together these stages
added 36% of the lane's hold buffers, 39% of the compactor base's and 60%
of the top's.

.. code-block:: text

   bin_lane/logs/3_cts.log:       [INFO RSZ-0046] Found 1287 endpoints with hold violations.
   bin_lane/logs/3_cts.log:       [INFO RSZ-0032] Inserted 2091 hold buffers.
   bin_lane/logs/4_1_groute.log:  [INFO RSZ-0046] Found 90 endpoints with hold violations.
   bin_lane/logs/4_1_groute.log:  [INFO RSZ-0032] Inserted 778 hold buffers.
   aare_bin/logs/6_route.log:     [INFO RSZ-0046] Found 65 endpoints with hold violations.
   aare_bin/logs/6_route.log:     [INFO RSZ-0032] Inserted 794 hold buffers.
   bin_compactor_eco/logs/7_eco_function.log: [INFO RSZ-0046] Found 404 endpoints with hold violations.
   bin_compactor_eco/logs/7_eco_function.log: [INFO RSZ-0032] Inserted 1365 hold buffers.

Hold before repair
------------------

We replayed each partition's clock tree stage (``flow/cts.tcl`` of f92af33)
on its ``2_3_resize.odb`` and the top's (``flow/top/cts.tcl``) on
``4_place.odb``, each with the final hold repair replaced by a report of
every endpoint under the repair margin at FF. The replays found 1,285
endpoints in the lane where the stage's own repair found 1,287. The
compactor was replayed as release 1.1 built it, since the ECO kept that
stage's result. For the ECO we took its placed and stitched database
(``7_eco_function_placed.odb``), ran its slew and setup repair with the
base's cells under dont_touch, and reported at its own margin of 5 ps.
Skew is from ``report_checks -path_delay min -corner ff`` on the six worst
endpoints of each class. It is the capture clock's arrival less the launch
clock's, and for a port, the arrival of the clock that the port's budget
counts from.

.. list-table:: Endpoints under the hold margin at FF before hold repair
   :header-rows: 1

   * - Level, class
     - Under the margin
     - Below 0
     - Worst (ps)
     - Launch / capture clock (ps)
     - Skew (ps)
   * - lane, macro inputs
     - 407
     - 353
     - -31.7
     - 138.4 / 177.7
     - +39.3
   * - lane, SI
     - 603
     - 53
     - -15.8
     - 135.3 / 168.4
     - +33.1 to +45.4
   * - lane, output ports
     - 218
     - 17
     - -2.9
     - 136.0 / 162.6
     - +26.6
   * - lane, input ports
     - 52
     - 16
     - -3.1
     - 138.9 / 161.9
     - +23.0
   * - lane, D
     - 5
     - 0
     - +7.6
     - 134.1 / 158.3
     - +24.2
   * - compactor base, macro inputs
     - 78
     - 68
     - -26.8
     - 168.3 / 209.8
     - +41.5
   * - compactor base, SI
     - 1,445
     - 24
     - -14.2
     - 169.1 / 218.7
     - +49.6
   * - compactor base, output ports
     - 274
     - 206
     - -8.1
     - 165.3 / 198.7
     - +33.4
   * - compactor base, input ports
     - 27
     - 0
     - +2.2
     - 169.4 / 198.9
     - +29.5
   * - compactor ECO, SI (margin 5)
     - 392
     - 339
     - -62.0
     - 159.7 / 255.9
     - +96.2
   * - compactor ECO, D (margin 5)
     - 2
     - 0
     - +3.6
     - 157.2 / 251.3
     - +94.1
   * - top, input ports (margin 15)
     - 82
     - 48
     - -33.7
     - 256.4 / 304.4
     - +48.0
   * - top, SI from ``scan_in`` (margin 15)
     - 385
     - 4
     - -32.1
     - 256.4 / 288.5
     - +32.1
   * - top, scan enable (margin 15)
     - 61
     - 1
     - -6.8
     - 256.4 / 290.0
     - +33.6

The macros' inputs carry a hold requirement of 50.0 ps in their Liberty,
and each macro's own clock buffer puts its clock about 40 ps after the
registers that drive it. So every address, data and enable path needs about
90 ps from the launching clock to the pin. The SI pins in the partitions
see 33 to 50 ps of skew from their scan predecessors, with little or no
logic between. The ECO's misses are all into the new rows 4 to 7 of the
header queue (97, 116, 109 and 72 endpoints). Their predecessors are old
flops of the header queue (194), the slices, ``u_scan`` and the input
queues, joined by a bare wire from QN to SI, and their clocks arrive about
95 ps earlier. The lane's output ports carry 40 ps of hold requirement from
their budgets, and at the input ports the 20 ps of outside delay falls short
of the 23 ps by which the capturing clocks trail the reference. The top's
output ports and partition flights were not under the margin at this
stage. The route stage added their 764 buffers on global-route parasitics.
The top's clock tree stage repairs at both corners and starts from
-52.9 ps at SS (input ports), which our report at the slow corner gives
too.

.. code-block:: text

   HOLDCLASS cts macro      endpoints_under_margin   407 below_zero   353 worst -31.7
   HOLDCLASS cts SI         endpoints_under_margin   603 below_zero    53 worst -15.8
   HOLDCLASS eco2 SI        endpoints_under_margin   392 below_zero   339 worst -62.0

   Startpoint: g_lane[0].u_input_queue.g_entry[0].value[1]$_DFF_P_
   Endpoint: u_header_queue.g_bank[2].g_row[5].value[12]$_DFF_P_
    159.7  159.7   clock network delay (propagated)
     36.4  196.1 v g_lane[0].u_input_queue.g_entry[0].value[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.0  196.1 v u_header_queue.g_bank[2].g_row[5].value[12]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    255.9  255.9   clock network delay (propagated)
           -62.0   slack (VIOLATED)

Power
-----

Sign-off's power check (TT, the bench's sustained workload, every pin
annotated) gives these figures, in mW:

.. list-table:: ``report.json`` of runs ``r19`` and ``t19``
   :header-rows: 1

   * - Figure
     - Lane
     - Compactor
     - Top (chip)
   * - power_mw
     - 49.16
     - 71.15
     - 269.45
   * - macro_power_mw
     - 46.34
     - 66.70
     - 267.80 (the partitions)
   * - clock_power_mw
     - 1.10
     - 1.83
     - 0.71
   * - sequential_power_mw
     - 1.33
     - 1.58
     - 0.82
   * - combinational_power_mw
     - 0.40
     - 1.04
     - 0.11
   * - internal_power_mw
     - 30.38
     - 48.23
     - 1.18
   * - switching_power_mw
     - 0.95
     - 1.88
     - 0.46
   * - leakage_power_mw
     - 0.83
     - 1.05
     - 0.01

Note that internal, switching and leakage add up to the cells' own power
(32.16 and 51.15 mW in the partitions), and ``power_mw`` adds the fixed
estimates of the limits files on top. These are 2.5 mW a 128x64 and 3.5 mW
a 256x64 macro, so 17.0 mW a lane and 20.0 mW in the compactor. A macro is
counted both by its Liberty model and by its estimate. The top's
``macro_power_mw`` is the five partitions' sign-off totals (4 x 49.16 +
71.15). The top's own cells draw 1.65 mW.

From ``power/instances.tsv``, by kind of cell, in mW:

.. list-table::
   :header-rows: 1

   * - Cells
     - Lane
     - Compactor
     - Top
     - Chip
   * - macros, Liberty
     - 29.34 (6)
     - 46.70 (8)
     - 
     - 164.05
   * - macros, fixed estimates
     - 17.00
     - 20.00
     - 
     - 88.00
   * - registers
     - 1.33 (4,615)
     - 1.58 (8,665)
     - 0.82 (1,667)
     - 7.72
   * - clock tree buffers
     - 1.04 (259)
     - 1.69 (954)
     - 0.70 (176)
     - 6.56
   * - logic
     - 0.35
     - 0.96
     - 0.07
     - 2.43
   * - clock gates
     - 0.06 (44)
     - 0.14 (130)
     - 0.01 (16)
     - 0.38
   * - hold buffers
     - 0.049 (3,348)
     - 0.083 (5,996)
     - 0.042 (1,351)
     - 0.32

The macros are 93.5% of the chip's 269.5 mW. In the Liberty models
(``fakeram_256x64``, ``fakeregfile_128x64``) every clock pin draws 1.345 pJ
on each edge, with no condition on the enables. At the bench's 2.121e9
edges a second that is 2.853 mW a clock pin, and it gives the macros'
internal power to 0.1% (10 clock pins and 28.55 mW in a lane, 16 and
45.66 mW in the compactor). The signal pins draw 0.013 pJ an edge, and
leakage is 0.77 and 1.03 mW. So the enables' duty changes nothing in the
figure:

.. list-table:: Macro enables, share of time high (``activity.tcl``)
   :header-rows: 1

   * - Macros
     - Read
     - Write
   * - lane counter banks ``g_bank[0..3]`` (ren_in, wen_in)
     - 19.8 to 19.9%
     - 14.2 to 14.3%
   * - lane record stores ``g_walker[0..1]`` (ce_in, we_in)
     - ce_in 17.6% and 16.5%
     - 8.8% and 8.2%
   * - compactor offset banks (ren_in, wen_in)
     - 8.2 to 9.4%
     - 15.5 to 17.7%

By unit (first name component), the lane's ``g_bank[k]`` draw 5.95 mW each
(5.84 of it the macro) and ``g_walker[k]`` 3.10 (2.99), the compactor's
``u_slice[k]`` 11.84 each (11.68). Of the rest, the lane's ``u_setup`` has
0.39 mW and ``g_slot[k]``, ``u_readout`` and ``u_queue`` 0.04 to 0.07 each.
The compactor's ``u_header_queue`` has 0.29, ``u_scan`` 0.25 and
``g_lane[k]`` 0.17 to 0.19. The top's ``u_registers`` has 0.47,
``u_pass_control`` 0.15, ``u_port_hdr`` 0.07 and ``u_port_lw[k]`` 0.03.
Cells with flat names (clock, repair and hold buffers, and the synthesized
logic) belong to no unit. They draw 1.37 mW in a lane (0.87 of it clock
tree), 2.49 in the compactor (1.44) and 0.82 at the top (0.70).

.. list-table:: Registers not behind a clock gate (CLK net traced back to the clk port with no ICG)
   :header-rows: 1

   * - Level
     - Not gated
     - Their power
     - Gated, power
     - Largest units not gated
     - Clock gate enable duty
   * - lane
     - 615 of 4,615
     - 0.81 mW
     - 0.52 mW
     - ``u_setup`` 275, ``u_readout`` 47, ``g_walker[k]`` 37, ``g_bank[k]`` 31
     - 44 gates, mean 11.2%, median 1.8%
   * - compactor
     - 141 of 8,665
     - 0.21 mW
     - 1.37 mW
     - ``u_header_queue`` 17, ``u_slice[k]`` 14, ``g_lane[k]`` 13
     - 130 gates, mean 8.4%, median 3.6%, 12 never enabled
   * - top
     - 510 of 1,667
     - 0.66 mW
     - 0.17 mW
     - ``u_registers`` 359, ``u_pass_control`` 112
     - 16 gates, mean 8.8%, median 0.4%, 5 never enabled

The hold buffers draw 0.32 mW on the chip (0.1%), so cutting them saves
area and cells rather than power. The clock tree buffers draw 6.56 mW and
the registers 7.72 mW.

Clock trees
-----------

Counted by walking each final database from the clk port through buffers
and clock gates. The depth counts buffers and gates on the longest way to a
register, and a leaf is a net that reaches registers. Arrivals are those of
every register clock pin in ``report_arrival`` on the final extraction
(``6_final.spef``, ``8_final.spef``, ``aare_bin_SS.spef``), with 5% OCV.
Insertion is the earliest early arrival to the latest late one, and skew is
their difference.

.. list-table:: Clock trees of ``r19`` and ``t19``
   :header-rows: 1

   * - Figure
     - Lane
     - Compactor after the ECO
     - Top
   * - buffers (BUFx16f, x12f, x8, x4, other)
     - 259 (4, 173, 72, 10, 0)
     - 954 (91, 408, 351, 104, 0)
     - 176 (24, 53, 20, 77, 2)
   * - clock gates
     - 44
     - 130
     - 16
   * - registers, macro clock pins
     - 4,615, 10
     - 8,665, 16
     - 1,667, 5 partition clk pins
   * - depth
     - 8
     - 8
     - 9
   * - leaf nets, registers a leaf (mean, median, range)
     - 216, 21.4, 21, 3 to 42
     - 786, 11.0, 10, 1 to 24
     - 120, 13.9, 9, 2 to 33
   * - insertion at SS (ps)
     - 216.6 to 304.2
     - 258.2 to 455.1
     - 402.1 to 493.5
   * - skew at SS (ps)
     - 87.5
     - 196.9
     - 91.4
   * - insertion at FF (ps)
     - 122.1 to 171.8
     - 146.3 to 256.9
     - 235.7 to 297.4
   * - skew at FF (ps)
     - 49.7
     - 110.7
     - 61.7
   * - spread of the early arrivals, SS / FF (ps)
     - 39.4 / 24.4
     - 127.1 / 71.8
     - 18.3 / 19.2

The compactor's tree is nearly four times the lane's for twice the
registers, with half the registers on a leaf. At FF the new rows 4 to 7 of
the header queue (976 flops) have their late arrivals at 189.7 to 256.9 ps
(mean 219.0). The old rows 0 to 3 have 188.2 to 198.6 and the rest of the
compactor 172.6 to 211.5. Without the new rows the compactor's FF skew
would be about 65 ps. At the top the partitions' clk pins arrive at 166.9
(compactor) and 183.3 to 192.2 ps (lanes) at SS, and 87.0 and 108.1 to
118.6 ps at FF, ahead of the top's registers by the depth of their own
trees.

Not measured
------------

- Hold before repair was replayed only for the clock tree stages and the
  ECO's first repair. The global route, route and ECO-on-the-routed-design
  repairs and the ECO's second round (744 buffers after extraction) come
  from their logs and the final DEFs, with no per-class slack before repair.
- The replays report at FF, as asked of the flow. The stages repair at both
  corners, so the flow's own figures before repair can be worse (the top's
  -52.9 ps at SS, the ECO's -105.6 ps over both corners against our -62.0 at
  FF).
- Skew of the pairs is from six endpoints a class, not from every pair.
- The compactor's cell causes for logic are confounded by the ECO's names
  (see Cells), and we did not rename them to split the sum.
- Power is sign-off's TT figure on one workload. Macro figures rest on the
  kit's fake SRAM Liberty models and the fixed estimates, so they are
  estimates, and no SS or FF power was read.
- Clock gate enable rates are those of ``activity.tcl``. We did not check
  which registers each gate drives, nor the gated registers' own duty.
