Bus plan
========

The buses of Aare-BIN run down a column of five hardened partitions: the
compactor just above the south channel and the four lanes stacked above it,
lane 0 lowest. Every wide interface leaves the south edge under the
compactor, so the buses of the lanes run through the lanes below them and
across the channels between them. The outline, the clock tree and the power
grid that these buses share are in the specification, sections Floorplan,
Clocking and Power grid.

Buses
-----

Every lane carries the same ports, and each bus has one register station in
every lane, so the flights between stations run register to register.
Between two lanes a flight is a single wire across the channel, because the
channels between partitions have no rows for repeaters, and the flow keeps
repair off the 1,385 nets that join two partitions (run ``t09``). The top's
wire of each bus, and its share by layer, is read from the routed layout by
``scripts/bus_layers.py``.

.. list-table:: Buses, with the top's wire of run ``t09``
   :header-rows: 1

   * - Bus
     - Width (bits)
     - Route and layers
     - Stations
     - Repeaters
     - Feedthrough ports of each lane
   * - segment broadcast ``sb``
     - 68
     - broadcast register in the west channel, east through the channel
       above the compactor to lane 0's west band, then up each lane's west
       band and straight across each channel on M5; 8.85 mm of the top's
       wire, M5 42%, M4 17%, M6 13%
     - broadcast register, one per lane
     - the top's repair buffers up the west channel, the lanes' own
     - ``sb_in_valid``, ``sb_in_cmd``, ``sb_in_data`` south, passed on from
       the station as ``sb_out_*`` north, at the same x
   * - segment credits and status ``sbc``
     - 4 x 8
     - down the lanes, one slot column east at each channel, then from lane
       0's south edge west through the channel above the compactor to the
       pass controller's status register; 3.65 mm, M4 26%, M5 26%, M6 25%
     - one per lane, status register in the top
     - the top's repair buffers in the west channel
     - ``sbc_in[31:0]`` north, ``sbc_out[31:0]`` south; slot i in leaves
       as slot i + 1, and slot 3 in (``sbc_in[31:24]``) ends in the lane
   * - record bus ``rb``
     - 4 x 67
     - straight through each lane's record columns, one column east at each
       channel between lanes, then straight down from lane 0 into the
       compactor above slice k; 40.41 mm, M6 32%, M4 24%, M5 24%
     - one per lane, compactor input queue
     - none in the top
     - ``rb_in[267:0]`` north, ``rb_out[267:0]`` south; slot i in leaves
       as slot i + 1, and slot 3 in (``rb_in[267:201]``) ends in the lane
   * - record credits ``rbc``
     - 4
     - from the compactor's north edge up the lanes, one column west at
       each channel; 0.68 mm, M4 29%, M6 29%, M5 16%, M7 14%
     - one per lane
     - none in the top
     - ``rbc_in[3:0]`` south, ``rbc_out[3:0]`` north; a lane takes slot 0
       and passes slot i + 1 on as slot i, so ``rbc_out[3]`` leaves at 0
   * - list-write ``lw0`` to ``lw3``
     - 4 x 82
     - compactor slice k straight south through its port stage to the pins
       below it; 4.90 mm to the port stages and 4.57 mm on to the pins,
       mostly M4 and M5
     - compactor queue, top port stage (two entries)
     - none
     - none
   * - headers ``hdr``
     - 66
     - header unit straight south through its port stage; 1.12 mm and
       0.87 mm, mostly M4 and M5
     - header queue, top port stage
     - none
     - none
   * - scan
     - 12 chains and ``scan_en``
     - west channel, from the pins near the south-west corner to each
       partition's west edge; 6.47 mm, M7 34%, M5 24%
     - none at 100 MHz
     - repair buffers in the west channel; ``scan_en`` drives a tree of
       156 buffers in 9 levels to its 1,664 loads
     - none; ``scan_in[1:0]``, ``scan_out[1:0]`` and ``scan_en`` on each
       partition's west edge

The pass controller's commands to the compactor and the compactor's status
(``ctl_*`` and ``sts_*``) take 1.67 mm in the west channel, and the reset
taps 0.27 mm.

Crossing a channel
~~~~~~~~~~~~~~~~~~

A lane passes slot i of a southbound bus straight through from its north
pins to its south pins and adds its own traffic as slot 0, so slot i leaves
a lane in the column where it came in, and the shift to slot i + 1 happens
in the channel below. For example, lane 2's ``rb_out`` slot 1 stands in
record column 1 and drops into lane 1's ``rb_in`` slot 1, whose pins stand
in column 2, so the wires jog one column east (about 25 um) in the channel.
Slot 3 of ``rb_in`` is never used by a lane, and its pins stand in column 0,
so the wires of slot 3 run back across most of the lane's width. Every
flight between two partitions that runs more than 40 um across gets wires of
twice the width and spacing, 201 of them in run ``t09``. That took the slew
at their receiving pins from up to 408 ps to under the lanes' limit of
320 ps (run ``t05``), and the sign-off's worst is now 294 ps at
``u_lane1/rb_in[236]`` (run ``t09``). Between lane 0 and the compactor every
slot drops straight down.

Partition budgets
-----------------

Every port of a lane and of the compactor is register-to-pin or
pin-to-register, since each bus has one register station per lane. A flight
therefore runs from a register in the sending partition, through that
partition to its pin, across a channel, and from the receiving pin through
whatever logic the receiver has there to its first register or clock-gate
enable. We split the 943 ps of each flight between the three parts in
proportion to their delays at the slow corner. The scaled shares add up to
the period less 20 ps, which the top keeps for the skew between the
partitions' mean clock arrivals. Each partition still charges its own clock
uncertainty of 28 ps inside its share.

The delay of each part comes from a few figures of the kit at the slow
corner (run ``r01``, a timing probe of the cells) and from the receiving
paths of the first layouts (run ``r06``):

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate
   * - register clock-to-output (DFFHQNx2, 5 fF)
     - 105 ps
   * - register setup (SDFHx2)
     - 22 ps
   * - buffered wire on M5 (BUFx4 every 25 um)
     - 2.0 ps per um
   * - pin stage (one buffer and up to 10 um of wire)
     - 40 ps
   * - sender across a lane (register at one edge, 75 um to the far edge)
     - 255 ps
   * - sender beside its pin
     - 145 ps
   * - receiver with logic or a clock gate behind the pin
     - 280 ps
   * - receiver with a register right behind the pin
     - 62 ps

For a southbound bus the station sits at the lane's north edge, so the
sender carries the record or status down the whole lane. For a northbound
bus the station sits at the south edge and the sender carries it up. The
lane is 69 um high in run ``r06``, and the estimate allows 75 um for the
logic that the lane RTL still gains. The compactor's header and list-write
registers can sit anywhere in its 66 um height, so its sender takes
105 + 2.0 x 33 + 40 = 211 ps.

Receivers
~~~~~~~~~

The first budgets took every receiver as a register right behind its pin.
The valid bits of the segment broadcast and of the record bus, however,
enable the clock gates of the stations and of the compactor's input queue
entries, and a clock gate takes its clock 100 to 140 ps before the registers'
mean, because it drives the subtree below it. The compactor's ready inputs
also run through a few gates before their register or clock gate. The table
gives the worst receiving paths of run ``r06`` at SS, from the pin to the
endpoint, with the endpoint's setup and the lead of its clock on the mean
(ps):

.. list-table::
   :header-rows: 1

   * - Input
     - Endpoint
     - Pin to endpoint
     - Setup
     - Clock lead
     - Sum
   * - lane ``sb_in_valid``
     - station clock gate
     - 19
     - 45
     - 99
     - 164
   * - lane ``rb_in`` valid bit
     - slot clock gate
     - 23
     - 46
     - 98
     - 167
   * - compactor ``rb_in`` valid bit
     - input queue entry clock gate
     - 79
     - 44
     - 114
     - 237
   * - compactor ``rb_in`` valid bit
     - input queue fill count
     - 182
     - 14
     - 47
     - 243
   * - compactor ``hdr_ready``
     - header queue output gate
     - 100
     - 52
     - 114
     - 265
   * - compactor ``lw2_ready``
     - slice hold register
     - 188
     - 36
     - 57
     - 281

We take 280 ps for every partition input with logic or a clock gate behind
it, and for the top's port stages, whose valid inputs enable clock gates too.
The reset and scan inputs, and the status register of the pass controller in
the top, have a register right behind the pin and keep 62 ps.

Splits
~~~~~~

As an example, a record-bus slot from lane 2 to lane 1 takes 255 ps in
lane 2, 10 ps in the 5 um channel and 280 ps in lane 1, which is 545 ps.
Scaled to 923 ps, lane 2 gets 432 ps, the channel with the skew 37 ps and
lane 1 474 ps. Lane 2's output delay is therefore 37 + 474 = 511 ps and
lane 1's input delay 432 + 37 = 469 ps. After its uncertainty each side keeps
150 to 170 ps beyond its estimate.

One lane constraint set serves all four placements, with the worst of them
for each port. Every lane bus takes the lane-to-lane split, and so do the
compactor's record input and credit output, since lane 0's flights to and
from the compactor cross the same 5 um channel. Lane 0 drives its status
over the compactor to the pass controller (74 um of the top's wire, into a
register), which alone would give ``sbc_out`` an output delay of 437 ps. The
segment broadcast that reaches lane 0 from the top's register over the
compactor would give ``sb_in`` an input delay of 458 ps. In both cases the
lane-to-lane figure is the tighter one for the lane, so the lane keeps it
and the top's side of the flight gets the rest of the cycle.

.. list-table:: Flights and their split (max delays, ps)
   :header-rows: 1

   * - Flight
     - Sender
     - Outside
     - Receiver
     - Sender share
     - Outside share with the skew
     - Receiver share
   * - lane to lane, every bus
     - 255
     - 10
     - 280
     - 432
     - 37
     - 474
   * - lane 0 records to the compactor
     - 255
     - 10
     - 280
     - 432
     - 37
     - 474
   * - compactor credits to lane 0, as lane to lane
     - 145
     - 10
     - 280
     - 432
     - 37
     - 474
   * - lane 0 status to the pass controller
     - 255
     - 148
     - 62
     - 506
     - 314
     - 123
   * - top broadcast register to lane 0, over the compactor
     - 253
     - 0
     - 280
     - 438
     - 20
     - 485
   * - compactor to the top's port stages
     - 211
     - 0
     - 280
     - 397
     - 20
     - 526
   * - top's port stages and pass controller to the compactor
     - 145
     - 0
     - 280
     - 315
     - 20
     - 608
   * - reset tap and scan, and the compactor's status to the pass controller
     - 145
     - 0
     - 62
     - 647
     - 20
     - 277

.. list-table:: Port delays of the functional mode (ps)
   :header-rows: 1

   * - Partition
     - Ports
     - Input delay
     - Output delay
     - Output load (fF)
   * - lane
     - ``sb_in_*``, ``sb_out_*``
     - 469
     - 511
     - 2
   * - lane
     - ``sbc_in``, ``sbc_out``
     - 469
     - 511
     - 12
   * - lane
     - ``rb_in``, ``rb_out``
     - 469
     - 511
     - 2
   * - lane
     - ``rbc_in``, ``rbc_out``
     - 469
     - 511
     - 2
   * - lane
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 667
     - 297
     - 2
   * - lane
     - ``lane_id`` (tied off in the top)
     - 0
     -
     -
   * - compactor
     - ``rb_in``, ``rbc_out``
     - 469
     - 511
     - 2
   * - compactor
     - ``hdr_*``, ``lw*``
     - 335
     - 546
     - 3
   * - compactor
     - ``ctl_*``
     - 335
     -
     -
   * - compactor
     - ``rst_n``, ``scan_*``, ``sts_*``
     - 667
     - 297
     - 3

The loads are the outside wire at 0.15 fF per um and one receiving pin. Every
input, the clock included, is driven by a BUFx2. For hold, a sender keeps its
outputs steady for 40 ps after its mean clock arrival (output delay -40 ps),
and a receiver takes an input as changing 20 ps after its own mean arrival
(input delay 20 ps), so the 20 ps of skew between partitions are covered. We
put the larger part on the sender, because hold cells that a receiver would
need right behind its pins eat into its setup share (run ``r03``). In the
shift mode every port has 2.0 ns, with the same hold budgets.

The lane's scan ports are the exception, in both modes. Each of them runs
300 um or more through the top's repeaters in the west channel, which
delays its changes well past the lane's clock, so the lane's scan outputs
have a hold budget of 0 ps (output delay -min 0) and its scan inputs one of
40 ps (input delay -min 40). With the budget of -40 ps the lane's hold
repair put two hold buffers on each scan output (about 117 ps in run
``t09``). In the clean build that the run record "t11: the top's grid after
the breakdown" describes, flat timing still found 92.9 ps of hold slack on
those flights at FF, while the same buffers left them 5.5 ps short of setup
at SS. With 0 ps each scan output leaves the lane through its output buffer
alone (run ``t12``). The scan inputs reach the lane's pins well after its
mean clock arrival at FF. In the functional mode the scan ports keep only
these hold budgets, because that mode cuts setup on the scan-only flights
(the specification, Clocking).

These budgets keep 20 ps of skew between the two ends of a flight. The
top's clock spine puts every partition within 20 ps of the top's own
registers at SS and at FF (the specification, Clocking), so the budgets
hold on the top's side of every flight as well. Flat timing checks every
flight with the clock as built (Flight slacks below). In release 1.6's
run ``t36`` every partition stands within 18.9 ps of the top's registers
at SS and 18.0 ps at FF.

The sign-off configurations of both partitions give these figures as their
port budgets, so the sign-off fails an SDC that is easier than this table.

With these budgets both partitions close after their ECO, extracted: the
compactor with 38.6 ps of setup slack at SS (run ``r10``) and the lane with
35.3 ps (run ``r09``). Every port group of either keeps at least 38 ps of
setup slack. The tightest is the compactor's ``hdr_ready``, which runs
through ten gates of the header queue's output logic, and the tightest
output is its ``lw*_record`` at 50 ps.

The lane index (``lane_id``) is tied to a constant in the top, so it takes
no share of the cycle. Its paths are bounded to one cycle by a maximum delay
and have no hold check (run ``r09``).

Flight slacks
-------------

Flat timing reads both levels together: the top's routed netlist and
parasitics, and each partition's final netlist with its own parasitics read
into every copy (``make aare_bin-flat``). Each mode uses the top's
constraints as the final layout writes them, so port budgets count from the
top's own registers, with 5% derates and 10% on the memories, whose views are
typical only. Both modes time every flight, setup at SS and hold at FF. The
functional mode holds ``scan_en`` at 0 like the partitions' own constraints
and cuts setup on the scan-only flights ("cut" below). The shift mode runs
the clock at 10 ns and, since release 1.4, leaves ``scan_en`` free, timed
from its port at one scan period (the specification, Test), so it times the
functional D pins as well as the scan inputs. The figures are from the
release run ``t36`` of release 1.6, which built every level again from
RTL.

.. csv-table:: Worst slack of each flight, run ``t36`` (ps)
   :header: "Flight", "Functional, setup at SS", "Functional, hold at FF", "Shift, setup at SS", "Shift, hold at FF"

   "``sb``, broadcast register to lane 0", 291.9, 50.4, 9348.9, 50.4
   "``sb``, lane 0 to lane 1", 350.3, 98.4, 9407.3, 98.4
   "``sb``, lane 1 to lane 2", 351.5, 78.0, 9408.5, 78.0
   "``sb``, lane 2 to lane 3", 333.7, 92.8, 9390.7, 92.8
   "``sbc``, lane 3 to lane 2", 368.7, 82.8, 9425.7, 82.8
   "``sbc``, lane 2 to lane 1", 350.7, 97.0, 9407.7, 97.0
   "``sbc``, lane 1 to lane 0", 351.2, 78.5, 9408.2, 78.5
   "``sbc``, lane 0 to the pass controller", 324.8, 72.6, 9381.8, 72.6
   "``rb``, lane 3 to lane 2", 298.6, 112.0, 9342.2, 105.0
   "``rb``, lane 2 to lane 1", 265.6, 122.7, 9322.6, 122.7
   "``rb``, lane 1 to lane 0", 270.0, 101.3, 9327.0, 101.3
   "``rb``, lane 0 to the compactor", 246.1, 93.7, 9303.1, 93.7
   "``rbc``, compactor to lane 0", 393.9, 87.3, 9450.9, 87.3
   "``rbc``, lane 0 to lane 1", 355.3, 125.1, 9412.3, 125.1
   "``rbc``, lane 1 to lane 2", 354.3, 104.2, 9411.3, 104.2
   "``rbc``, lane 2 to lane 3", 335.5, 117.7, 9392.5, 117.7
   "``hdr``, compactor to port stage", 104.5, 52.7, 9161.9, 52.7
   "``hdr``, port stage to pins", 51.6, 23.3, 7578.8, 23.3
   "``lw0``, compactor to port stage", 354.7, 48.0, 9411.7, 48.0
   "``lw0``, port stage to pins", 43.7, 15.9, 7570.8, 15.9
   "``lw1``, compactor to port stage", 349.8, 44.2, 9406.8, 44.2
   "``lw1``, port stage to pins", 42.7, 19.9, 7569.9, 19.9
   "``lw2``, compactor to port stage", 351.5, 51.0, 9408.5, 51.0
   "``lw2``, port stage to pins", 60.2, 19.1, 7587.7, 19.1
   "``lw3``, compactor to port stage", 284.0, 45.7, 9341.0, 45.7
   "``lw3``, port stage to pins", 42.8, 16.0, 7570.0, 16.0
   "pass controller and compactor (``ctl``, ``sts``)", 205.2, 47.2, 9262.2, 47.2
   "reset taps", 534.8, 39.8, 9591.8, 39.8
   "scan inputs of the partitions", cut, 12.7, 7400.1, 12.7
   "scan outputs of the partitions", cut, 102.8, 7416.1, 102.8
   "segment input", 64.9, 18.5, 7501.9, 18.5
   "register port", 72.6, 21.1, 7649.6, 21.1
   "scan chains of the top", cut, 20.0, 7632.0, 20.0
   "``scan_en`` at the shift clock", , , 5472.9, 26.3

Every flight meets in both modes. The buses of the partitions keep at
least 246.1 ps of setup (``rb`` from lane 0 to the compactor) and 50.4 ps
of hold (``sb`` from the broadcast register into lane 0). The least setup
of the functional mode is 42.7 ps, on the list-write port stages to their
pins (``lw1``, with ``lw3`` and ``lw0`` within 1 ps of it), followed by
the header pins' 51.6 ps. The least hold is 12.7 ps on the scan inputs of
the partitions and 15.9 ps on ``lw0``'s port stage to its pins, in both
modes. The switch of ``scan_en`` between shift and capture, the table's
last row, is timed in the shift mode alone; its latest arrival at the SE
pins is 3,831.9 ps at the top's registers, 4,424.7 ps in the compactor and
4,593.0 to 4,931.4 ps in the lanes.

Against release 1.5.1's run ``t34``, the flights from the compactor to the
port stages gained setup. The header flight rose from 79.7 to 104.5 ps,
and its worst path now ends at the count of list-write beats that holds a
pass-end header back (``lw_own``). The list-write flights rose from 132.5
to 198.5 ps up to 284.0 to 354.7 ps. The list-write port stages to their
pins fell from 71.2 to 81.9 ps down to 42.7 to 60.2 ps, and are now the
least functional setup, while the header port stage to its pins rose from
26.7 to 51.6 ps and the register port fell from 82.7 to 72.6 ps. The least
hold, on the partitions' scan inputs, fell from 14.1 to 12.7 ps. The
broadcast into lane 0 fell from 343.4 to 291.9 ps of setup, and the
``sbc`` flights between lanes from 423.7 to 445.7 ps down to 350.7 to
368.7 ps. The ``scan_en`` switch keeps 5,472.9 ps of setup (5,363.6 ps in
release 1.5.1), and its latest arrival is now in lane 3. The top's
registers take the clock 7.4 ps later at SS (582.8 against 575.4 ps),
which the port budgets count from.

Flat timing also gives the clock arrival at the registers of each level,
late at SS and early at FF, each with the 5% derate of its side. The top's
own registers are the ones that the port budgets count from.

.. list-table:: Clock arrival at the registers, run ``t36`` (ps after the ``clk`` pin)
   :header-rows: 1

   * - Registers
     - Count
     - Mean at SS (range)
     - Mean at FF (range)
     - From the top's mean, SS and FF
   * - top's own
     - 1,676
     - 582.8 (566.1 to 594.6)
     - 298.4 (288.3 to 310.9)
     -
   * - ``u_compactor``
     - 8,673
     - 586.0 (443.6 to 630.7)
     - 305.2 (233.4 to 326.1)
     - +3.3 and +6.8
   * - ``u_lane0``
     - 4,624
     - 590.2 (446.4 to 628.1)
     - 313.1 (236.6 to 329.1)
     - +7.4 and +14.7
   * - ``u_lane1``
     - 4,624
     - 595.1 (451.3 to 633.0)
     - 305.3 (228.8 to 321.2)
     - +12.3 and +6.8
   * - ``u_lane2``
     - 4,624
     - 601.7 (458.0 to 639.6)
     - 316.5 (240.0 to 332.4)
     - +18.9 and +18.0
   * - ``u_lane3``
     - 4,426
     - 589.3 (445.5 to 627.2)
     - 313.0 (236.6 to 329.0)
     - +6.5 and +14.6

In the functional mode 198 registers of lane 3 get no clock, because the
tied inputs from the north hold their clock gate off. The shift mode clocks
all 4,624. Every partition stands within 18.9 ps of the top's registers at
SS and 18.0 ps at FF, inside the 20 ps that the budgets keep (the
specification, Clocking), but only the compactor is within the 10 ps that
the release aims at. Lane 2 misses it at both corners (+18.9 and +18.0
ps), lane 1 at SS (+12.3 ps), and lanes 0 and 3 at FF (+14.7 and +14.6
ps). The top balances each partition on the mean register arrival
that its timing views give, at SS and at FF, corrected by the offsets that
``make clock-offsets`` measures from flat timing (the specification,
Clocking). Release 1.6 was built with offsets measured on a working
build of its lanes before the ECO stage buffered the lane's ``lane_id[1]``
port (run record r35), and flat timing of the release run measured them
again up to 18.8 ps away (lane 3 at SS). In release 1.5.1's run ``t34``
the partitions stood -3.7 to +9.4 ps from the top at SS and +0.4 to
+13.1 ps at FF, with the top's mean at 575.4 ps at SS; in release 1.5's
run ``t30`` they stood -12.0 to -1.3 ps from the top at SS and -0.9 to
+10.5 ps at FF, with the top's mean at 595.8 ps at SS; in release 1.3's run
``t23`` they stood -13.5 to +0.1 ps from the top at SS and -5.5 to +7.3 ps
at FF, with the top's mean at 632.9 ps at SS; in run ``t19`` of release
1.2 they stood -16.7 to +19.9 ps and -13.1 to -0.9 ps.

Estimates and open points
-------------------------

- Flat timing includes the memories' paths inside the partitions by their
  typical-only views with a 10% derate, so slacks on those paths are
  estimates. None of the worst paths of the flights above starts or ends at
  a memory.
- Setup on the scan-only flights is cut in the functional mode. The scan
  proof shows that no scan input reaches a functional register there, but
  it is a proof of logic: that a late edge on SI cannot disturb the capture
  of D is taken from the scan flop's Liberty, not proved.
