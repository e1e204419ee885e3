Bus plan
========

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
