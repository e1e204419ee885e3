Bus plan
========

The top of Aare-BIN is a column of five hardened partitions: the compactor
just above the south channel and the four lanes stacked above it, lane 0
lowest, all in orientation R0. Every wide interface leaves the south edge
under the compactor, so the buses of the lanes run down the column through
the lanes below them and through short hops across the channels. The top's
own logic sits in the south and west channels, and its clock runs up the
west channel.

Floorplan
---------

The outline is 2.5 times as high as it is wide. We derive it from the
partitions' footprints in the floorplan script: the stack of partitions and
channels sets the height, the widest partition and the west channel set the
least width, and whichever of the two asks for the larger die wins. Height
beyond the stack widens the channels between partitions up to 12 um, and any
rest goes to the north channel. Partition corners snap to the 0.048 um pitch
of M4 and M5, on which the partitions' pins lie.

With the footprints of run ``t09`` (lane 153.216 x 67.5 um, compactor
153.216 x 66.42 um) the stack needs 376.4 um with channels of 5 um between
partitions, while a die 163.296 um wide must be 408.24 um high, so the
channels between partitions open to their limit.

.. list-table:: Floorplan of run ``t09``
   :header-rows: 1

   * - Region
     - Place, south to north
     - Size (um)
     - Utilization
   * - south channel
     - along the south edge
     - 163.296 x 12.000
     - 31.4%
   * - west channel
     - west edge, above the south channel
     - 10.032 wide
     - 21.4%
   * - ``u_compactor``
     - above the south channel
     - 153.216 x 66.42
     -
   * - channels between partitions
     - between each pair
     - 11.964 to 11.988
     - no rows
   * - ``u_lane0`` to ``u_lane3``
     - stacked, lane 0 lowest
     - 153.216 x 67.5 each
     -
   * - north channel
     - above lane 3
     - 11.892
     - 1.2% (ties and their buffers)
   * - east channel
     - east edge
     - 0.048
     - no rows

The outline is 163.296 x 408.24 um. Rows stand only in the south, west and
north channels, and placement blockages cover the partitions, so the top's
7,609 cells (1,106 um2 without taps and fill, 10.2% SLVT) stay in the
channels. The north channel holds only the ties of lane 3's tied inputs and
the buffers that placement hangs on their longer wires. The
port stage of each stream sits in a region under its compactor slice, 2.5 um
wider on each side than the stream's pins. The input queue, the pass
controller with its broadcast register and the register block have no region
of their own. The placer puts them at the foot of the west channel, below
170 um (the bottom of lane 1), between their pins near the south-west corner
and lane 0's west band.

The lanes must be at least 67.4 um high at their width of 153.216 um. Below
that the stack can't fill 2.5 times the least width even with every channel
at 12 um, and the north channel grows past its limit (run ``t04``). A
narrower partition eases this: at 139.5 um the present areas fit with 5 um
channels.

Pins
~~~~

The pin file (``flow/top/aare_bin.pins``) gives every port's edge, layer and
order. The south edge carries, west to east: the segment input, the headers
and list-write 0 to 3, two M5 tracks apart. Each stream's pins are centred
under the compactor's pins of the same names, so its bits drop straight
through the port stage. The register port, ``clk``, ``rst_n`` and the scan
pins stand on the west edge on M4, between 3 and 14.3 um from the south-west
corner.

Buses
-----

Every lane carries the same ports. Each bus has one register station in
every lane, and the flights between stations are register to register.
Between two lanes a flight is a single wire across the channel, because the
channels have no rows for repeaters, and the flow keeps repair off the 1,388
nets that join two partitions.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width (bits)
     - Route and layers
     - Stations
     - Repeaters
     - Lane ports
   * - segment broadcast ``sb``
     - 68
     - broadcast register in the west channel, then east through the
       channel above the compactor (M2, M4 and M6 across, M5 up) to lane
       0's west band, then up each lane's west band and straight across
       each channel on M5
     - broadcast register, one per lane
     - the top's repair buffers up the west channel, the lanes' own
     - ``sb_in_*`` south, ``sb_out_*`` north, same x
   * - segment credits and status ``sbc``
     - 4 x 8
     - down the lanes, one slot column east at each channel, then from lane
       0's south edge west through the channel above the compactor (mostly
       M4 and M6) to the pass controller's status register
     - one per lane, status register in the top
     - the top's repair buffers in the west channel
     - ``sbc_in`` north, ``sbc_out`` south
   * - record bus ``rb``
     - 4 x 67
     - straight through each lane's record columns, one column east at each
       channel between lanes (M2, M4 and M6 across), then straight down from
       lane 0 into the compactor above slice k on M5
     - one per lane, compactor input queue
     - none in the top
     - ``rb_in`` north, ``rb_out`` south
   * - record credits ``rbc``
     - 4
     - from the compactor's north edge up the lanes, one column west at
       each channel
     - one per lane
     - none in the top
     - ``rbc_in`` south, ``rbc_out`` north
   * - list-write ``lw0`` to ``lw3``
     - 4 x 82
     - compactor slice k straight south through its port stage to the pins
       below it, mostly on M4 and M5
     - compactor queue, top port stage (two entries)
     - none
     - none
   * - headers ``hdr``
     - 66
     - header unit straight south through its port stage
     - header queue, top port stage
     - none
     - none
   * - scan
     - 12 chains and ``scan_en``
     - west channel, from the pins near the south-west corner to each
       partition's west edge, the long runs mostly on M7
     - none at 100 MHz
     - repair buffers in the west channel; ``scan_en`` drives a tree of
       156 buffers in 9 levels to its 1,664 loads (run ``t09``)
     - ``scan_in``, ``scan_out``, ``scan_en`` west

Crossing a channel
~~~~~~~~~~~~~~~~~~

A lane passes slot i of a southbound bus straight through from its north
pins to its south pins and adds its own traffic as slot 0, so slot i leaves
a lane in the column where it came in, and the shift to slot i + 1 happens
in the channel below. For example, lane 2's ``rb_out`` slot 1 stands in
record column 1 and drops into lane 1's ``rb_in`` slot 1, whose pins stand
in column 2, so the wires jog one column east (about 25 um) in the channel.
Slot 3 of ``rb_in`` is never used by a lane, and its pins stand in column 0,
so the wires of slot 3 run back across most of the lane's width. Those 204
flights (slot 3 of ``rb`` and of ``rbc`` in each channel) get wires of twice
the width and spacing, which took the slew at their receiving pins from up to
408 ps to under the lanes' limit of 320 ps (run ``t05``). Between lane 0 and
the compactor every slot drops straight down.

Clock, reset and scan
---------------------

The clock enters at ``clk`` on the west edge near the south corner. Rows
stand only in the channels, so the tree's trunk is a spine up the west
channel. In run ``t09`` the root buffer stands near the pin and a second
level at 117 um. From there one branch runs down to the compactor's leaf
buffer at 13 um and to the head of the subtree that holds all of the top's
own registers, and another runs up to 191 um and back to a leaf for lanes 0
and 1 at 136 um and one for lanes 2 and 3 at 286 um.

The tree builder lines up each partition's latest register with the top's
registers, while the budgets count from mean arrivals. After the tree the
flow therefore takes a partition's mean as its pin's arrival plus the middle
of its view's clock tree paths, derated late, and aims every partition 60 ps
before the top's mean by that estimate. Where even the latest partition is
short of the aim, one buffer at the head of the top's own subtree delays all
of the top's registers alike; where a partition is still too early, a buffer
goes on its ``clk`` pin. Each time the flow tries six buffer sizes, and at
the head also the tree's sizes for the cell behind the new buffer, and keeps
what comes nearest the aim. In run ``t09`` the top's subtree got a
BUFx6f and the compactor a BUFx12f. The estimate puts the lanes 12 to 20 ps
earlier than flat timing finds them.

.. list-table:: Mean clock arrival at the registers, flat timing of run ``t09`` (ps)
   :header-rows: 1

   * - Registers
     - Slow corner, late
     - Fast corner, early
   * - top
     - 536.3
     - 256.4
   * - ``u_compactor``
     - 485.3
     - 240.9
   * - ``u_lane0`` to ``u_lane3``
     - 481.1 to 487.7
     - 236.2 to 241.7

The partitions agree within 7 ps at both corners. The top's own registers
come 49 to 55 ps after them at the slow corner and 15 to 20 ps after them at
the fast one, which is more than the 20 ps of skew that the budgets keep.
We keep it on purpose. With the partitions brought within 20 ps of the top
(run ``t08``), the scan flights out of the lanes missed by 4 to 45 ps. Each
of them runs from a lane 3 register through the lane's scan output, which
carries about 117 ps of hold delay cells, and then 330 um down the west
channel to a pin whose budget leaves 423 ps of the cycle inside the block.
The scan inputs of the lanes run the same way upward and are the flights
that the skew costs most. Both meet by 18 ps or more (see Flight slacks),
and both get wires of twice the width and spacing. Every other flight from
the top into a partition keeps 175 ps or more.

The reset passes the two pin registers and one tap register per partition,
all within 7 um of the west edge, each tap placed by timing between the pin
registers and its partition's ``rst_n`` pin. The top's own two scan chains
(10 and 11) are stitched by location after the first placement: chain 10
runs out along the south half of the south channel and back along its north
half (790 flops), chain 11 the same way up and down the west channel (853
flops). Both start and end on the west edge.

Power grid
----------

The top's grid is a mesh of M7, M8 and M9 straps over the whole die: M7 pairs
of 0.544 um every 5.184 um, and M8 and M9 pairs of 2.0 um (the widest that
the kit allows) every 6.0 um. Over the partitions, where M7 carries few
signals, a second set of M7 pairs stands midway between the mesh's. M7 joins
each partition's M6 straps with vias on a 0.078 um cut pitch, M8 meets M9 on
0.114 um, and M2 rails in the channels reach M7 through via stacks. Supply
pins on M9 stand for pads of 16 um on a 50 um grid for each rail, the two
rails in the same rows with VSS half a pitch east of VDD, and each pin takes
in every M9 strap of its rail that the pad covers.

The drop at 2% per rail is the top's share of the 3% limit. The partitions'
power comes from their own sign-off runs on the testbench's workload (49.2 mW
for a lane and 70.7 mW for the compactor), 269 mW with the top's own cells,
which is about 4 W per mm2. The sign-off of run ``t09`` reads 2.92%
(20.4 mV) on VDD and 2.77% (19.4 mV) on VSS, both worst at the middle of the
compactor, so the top misses its share. As its current file shows, the
sign-off feeds each partition's current into the top's grid at the middle of
each of its M6 supply straps, while a partition draws it along the whole
strap, so these figures are pessimistic for the partitions' part. The flow's
own analysis, with square sources along each pin, reads 1.01% on both rails
and is no substitute for the sign-off's figure.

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
typical only. Both modes hold ``scan_en``, the functional mode at 0 like the
partitions' own constraints and the shift mode at 1. Figures are from run
``t09``, with the partitions' views of run ``r10``.

.. list-table:: Worst slack of each flight in the functional mode, run ``t09`` (ps)
   :header-rows: 1

   * - Flight
     - Setup, slow corner
     - Hold, fast corner
   * - ``sb``, broadcast register to lane 0
     - 337.8
     - 79.0
   * - ``sb``, lane to lane
     - 419.1
     - 97.9
   * - ``sbc``, lane to lane
     - 443.3
     - 87.7
   * - ``sbc``, lane 0 to the pass controller
     - 414.8
     - 61.0
   * - ``rb``, lane to lane
     - 327.9
     - 114.9
   * - ``rb``, lane 0 to the compactor
     - 281.1
     - 86.4
   * - ``rbc``, compactor to lane 0
     - 421.9
     - 89.0
   * - ``rbc``, lane to lane
     - 387.4
     - 104.0
   * - ``hdr``, compactor to port stage
     - 130.3
     - 29.7
   * - ``hdr``, port stage to pins
     - 15.1
     - 33.2
   * - ``lw0`` to ``lw3``, compactor to port stage
     - 213.9
     - 35.2
   * - ``lw0`` to ``lw3``, port stage to pins
     - 36.6
     - 36.4
   * - pass controller and compactor (``ctl``, ``sts``)
     - 175.5
     - 66.5
   * - reset taps
     - 442.0
     - 59.6
   * - scan inputs of the partitions
     - 26.0
     - 25.4
   * - scan outputs of the partitions
     - 18.7
     - 65.3
   * - segment input
     - 27.6
     - 17.9
   * - register port
     - 9.7
     - 17.0

In the scan shift mode the scan inputs of the partitions have 7,606 ps of
setup slack and 25.4 ps of hold, their scan outputs 7,596 ps and 65.3 ps,
and the top's own chains 7,604 ps and 37.5 ps. The switch of ``scan_en``
between shift and capture is timed there too, with its case analysis lifted,
and has 5,955 ps of setup slack and 17.9 ps of hold at the shift clock.

Every bus meets at its stations and layers. The tightest flights are the
register port (9.7 ps), the port stage of the headers to its pins
(15.1 ps), the scan outputs of the lanes (18.7 ps, from a lane 3 register to
``scan_out[6]``) and the scan inputs of the lanes (26.0 ps). The scan flights
depend on where the partitions' clocks stand against the top's (see Clock,
reset and scan). The sign-off times the port budgets from a register whose
late arrival at SS is about 16 ps later than the one that the flow and flat
timing count from, so it reads the inputs about that much tighter and the
outputs looser.

Estimates and open points
-------------------------

- The partitions' power in the drop analysis comes from their own sign-off
  runs on the testbench's workload, and the memories' share of it rests on
  the stated estimates per macro, so the drop figures are estimates.
- The static drop misses the top's 2% share on both rails (see Power grid).
- Flat timing includes the memories' paths inside the partitions by their
  typical-only views with a 10% derate, so slacks on those paths are
  estimates. None of the worst paths of the flights above starts or ends at
  a memory.
- The partitions' registers stand 49 to 55 ps before the top's at the slow
  corner, beyond the 20 ps of skew that the budgets keep.
- The lane height leaves little room: at 67.5 um the north channel is
  11.892 um wide, and a lane below 67.4 um would push it past its limit.
