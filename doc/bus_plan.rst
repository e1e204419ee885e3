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
flight with the clock as built (Flight slacks below). In run ``t23`` every
partition stands within 13.5 ps of the top's registers at SS and 7.3 ps at
FF.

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
and cuts setup on the scan-only flights ("cut" below), and the shift mode
holds ``scan_en`` at 1 and runs the clock at 10 ns. The figures are from the
release run ``t23`` of release 1.3, which built every level again from RTL
with the clock and hold changes of the run record "r22: release 1.3, the
header queue folded in and the fixes".

.. csv-table:: Worst slack of each flight, run ``t23`` (ps)
   :header: "Flight", "Functional, setup at SS", "Functional, hold at FF", "Shift, setup at SS", "Shift, hold at FF"

   "``sb``, broadcast register to lane 0", 327.0, 53.8, 9384.0, 53.8
   "``sb``, lane 0 to lane 1", 332.6, 105.0, 9389.6, 105.0
   "``sb``, lane 1 to lane 2", 315.4, 95.1, 9372.4, 95.1
   "``sb``, lane 2 to lane 3", 334.8, 90.2, 9391.8, 90.2
   "``sbc``, lane 3 to lane 2", 409.1, 81.5, 9466.1, 81.5
   "``sbc``, lane 2 to lane 1", 427.9, 77.7, 9484.9, 77.7
   "``sbc``, lane 1 to lane 0", 410.3, 63.7, 9467.3, 63.7
   "``sbc``, lane 0 to the pass controller", 339.5, 68.1, 9396.5, 68.1
   "``rb``, lane 3 to lane 2", 302.5, 117.8, 9359.5, 113.3
   "``rb``, lane 2 to lane 1", 322.5, 111.4, 9379.5, 111.4
   "``rb``, lane 1 to lane 0", 306.9, 97.5, 9363.9, 97.5
   "``rb``, lane 0 to the compactor", 207.1, 100.7, 9264.1, 100.7
   "``rbc``, compactor to lane 0", 408.1, 72.6, 9465.1, 72.6
   "``rbc``, lane 0 to lane 1", 350.4, 113.5, 9407.4, 113.5
   "``rbc``, lane 1 to lane 2", 344.6, 103.8, 9401.6, 103.8
   "``rbc``, lane 2 to lane 3", 350.0, 101.3, 9407.0, 101.3
   "``hdr``, compactor to port stage", 147.8, 50.2, 9204.8, 50.2
   "``hdr``, port stage to pins", 32.4, 28.7, 7559.4, 22.6
   "``lw0``, compactor to port stage", 208.1, 41.4, 9265.1, 41.4
   "``lw0``, port stage to pins", 67.6, 26.3, 7594.6, 23.8
   "``lw1``, compactor to port stage", 248.0, 58.2, 9305.0, 58.2
   "``lw1``, port stage to pins", 46.9, 31.9, 7573.9, 26.3
   "``lw2``, compactor to port stage", 204.8, 54.0, 9261.8, 54.0
   "``lw2``, port stage to pins", 68.4, 30.1, 7595.8, 22.8
   "``lw3``, compactor to port stage", 163.7, 49.5, 9220.7, 49.5
   "``lw3``, port stage to pins", 79.3, 28.2, 7606.7, 20.9
   "pass controller and compactor (``ctl``, ``sts``)", 180.6, 59.8, 9237.6, 59.8
   "reset taps", 533.3, 42.2, 9590.3, 42.2
   "scan inputs of the partitions", cut, 21.1, 7393.8, 21.1
   "scan outputs of the partitions", cut, 102.0, 7382.2, 102.0
   "segment input", 43.0, 21.2, 7480.0, 21.2
   "register port", 43.8, 23.4, 7620.8, 23.4
   "scan chains of the top", cut, 27.5, 7636.8, 27.5
   "``scan_en`` at the shift clock", , , 5893.2, 24.2

Every flight meets in both modes. The buses between the partitions keep at
least 207.1 ps of setup (``rb`` into the compactor) and 63.7 ps of hold
(``sbc`` from lane 1 to lane 0). The least setup of the functional mode is
32.4 ps on the header port stage, from ``hdr_ready`` through the stage's
output logic to its valid register, followed by the segment input's 43.0 ps
into the pass controller's broadcast register and the register port's
43.8 ps. The least hold is 21.1 ps on the scan inputs of the partitions in
the functional mode and 20.9 ps on ``lw3`` to its pins in the shift mode.
The shift mode's hold slacks equal the functional ones but on the header and
list-write pins, which the shift constraints load with 6 fF where the
functional ones take 10 fF, and on the record bus from lane 3 to lane 2. The
switch of ``scan_en`` between shift and capture, the table's last row, is
timed in the shift mode alone, with its case analysis lifted.

Against release 1.2's run ``t19``, setup fell by 11 to 87 ps on every
flight between the partitions but the compactor's credits to lane 0, which
gained 33.1 ps, and hold stayed within 19 ps of its old figures. The largest
loss is on ``rb`` into the compactor (293.8 to 207.1 ps). Its worst path
now runs through five of the kit's delay cells at the partition pins, 450 ps
in all, since the hold repair of release 1.3 may use the larger delay
cells. The register port went from 102.8 to 43.8 ps,
because its worst address input carries a chain of five hold buffers, and the
header port stage from 77.7 to 32.4 ps, with two hold buffers behind
``hdr_ready`` and one before its register. The segment input gained 12.2 ps
and the reset taps 312.9 ps. The least hold went from 19.0 ps (``hdr`` to
its pins) to 20.9 ps.

Flat timing also gives the clock arrival at the registers of each level,
late at SS and early at FF, each with the 5% derate of its side. The top's
own registers are the ones that the port budgets count from.

.. list-table:: Clock arrival at the registers, run ``t23`` (ps after the ``clk`` pin)
   :header-rows: 1

   * - Registers
     - Count
     - Mean at SS (range)
     - Mean at FF (range)
     - From the top's mean, SS and FF
   * - top's own
     - 1,667
     - 632.9 (615.5 to 642.6)
     - 326.4 (316.6 to 334.3)
     -
   * - ``u_compactor``
     - 8,673
     - 624.4 (498.2 to 669.0)
     - 320.9 (255.6 to 339.9)
     - -8.5 and -5.5
   * - ``u_lane0``
     - 4,621
     - 627.9 (473.1 to 664.8)
     - 333.7 (250.1 to 350.6)
     - -5.0 and +7.3
   * - ``u_lane1``
     - 4,621
     - 633.0 (478.2 to 669.9)
     - 325.6 (241.9 to 342.4)
     - +0.1 and -0.8
   * - ``u_lane2``
     - 4,621
     - 619.4 (464.6 to 656.4)
     - 327.1 (243.4 to 343.9)
     - -13.5 and +0.7
   * - ``u_lane3``
     - 4,423 (198 without a clock)
     - 626.1 (471.2 to 662.9)
     - 332.8 (249.0 to 349.5)
     - -6.8 and +6.4

In the functional mode 198 registers of lane 3 get no clock, because the
tied inputs from the north hold their clock gate off. The shift mode clocks
all 4,621. Every partition stands within 13.5 ps of the top's registers at
SS and 7.3 ps at FF, inside the 20 ps that the budgets keep (the
specification, Clocking). In run ``t19`` the partitions stood -16.7 to
+19.9 ps from the top at SS and -13.1 to -0.9 ps at FF, and the compactor
used nearly all of the 20 ps. The top now balances each partition on the
mean register arrival that its timing views give, at SS and at FF, and its
own registers hang behind a buffer 100 um up the channel, so that they take
their clock from the spine's center as the partitions do. The price is
insertion: the top's mean moved from 483.9 to 632.9 ps at SS and from 245.3
to 326.4 ps at FF. In run ``t12`` the top's registers stood 47.9 to 64.3 ps
after the partitions at SS.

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
