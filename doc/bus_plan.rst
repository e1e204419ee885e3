Bus plan
========

Partition budgets
-----------------

Every port of a lane and of the compactor is register-to-pin or
pin-to-register, since each bus has one register station per lane. A flight
therefore runs from a register in the sending partition, through that
partition to its pin, across a channel, and from the receiving pin to a
register. We split the 943 ps of each flight between the three parts in
proportion to their delays at the slow corner, estimated from their lengths
in the floorplan of the specification (lane 78 um high, compactor 63 um,
channels of 5 um between partitions and 12 um in the south). The scaled
shares add up to the period less 20 ps, which the top keeps for the skew
between the partitions' mean clock arrivals. Each partition still charges
its own clock uncertainty of 28 ps inside its share.

The delay of each part comes from a few figures of the kit at the slow
corner (run ``r01``, a timing probe of the cells):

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
   * - receiving part (pin stage and setup)
     - 62 ps

For a southbound bus the station sits at the lane's north edge, so the
sender carries the record or status down the whole lane. For a northbound
bus the station sits at the south edge and the sender carries it up. As an
example, a record-bus slot from lane 2 to lane 1 takes 105 + 2.0 x 75 =
255 ps in lane 2, 10 ps in the channel and 62 ps in lane 1, which is 327 ps.
Scaled to 923 ps, lane 2 gets 720 ps, the channel with the skew 48 ps and
lane 1 175 ps. Lane 2's output delay is therefore 48 + 175 = 223 ps and lane
1's input delay 720 + 48 = 768 ps.

One lane constraint set serves all four placements, with the worst of them
for each port. Lane 0 drives its status slots over the compactor to the pass
controller (74 um of the top's wire), which gives ``sbc_out`` the largest
output delay. The segment broadcast that reaches lane 0 from the top has a
slightly shorter outside part (761 ps) than a flight from the lane below, so
the lane keeps 768 ps for ``sb_in``. The compactor sends credits from its
input queues near its north edge, so its own flight to lane 0 is short.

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
     - 62
     - 720
     - 48
     - 175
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
     - 62
     - 741
     - 20
     - 182
   * - compactor credits to lane 0
     - 145
     - 10
     - 62
     - 617
     - 63
     - 264
   * - lane 0 records to the compactor
     - 255
     - 10
     - 62
     - 720
     - 48
     - 175
   * - compactor to the top's port registers, and short flights on the west edge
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
     - 768
     - 223
     - 2
   * - lane
     - ``sbc_in``, ``sbc_out``
     - 768
     - 437
     - 12
   * - lane
     - ``rb_in``, ``rb_out``
     - 768
     - 223
     - 2
   * - lane
     - ``rbc_in``, ``rbc_out``
     - 768
     - 223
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
     - 768
     - 326
     - 2
   * - compactor
     - ``hdr_*``, ``lw*``
     - 667
     - 297
     - 3
   * - compactor
     - ``rst_n``, ``ctl_*``, ``scan_*``, ``sts_*``
     - 667
     - 297
     - 3

The loads are the outside wire at 0.15 fF per um and one receiving pin. Every
input is driven by a BUFx2. For hold, a sender keeps its outputs steady for
40 ps after its mean clock arrival (output delay -40 ps), and a receiver takes
an input as changing 20 ps after its own mean arrival (input delay 20 ps), so
the 20 ps of skew between partitions are covered. We put the larger part on
the sender, because the sender has most of the setup time of a flight, and
the hold cells that a receiver would need right behind its pins ate into its
175 ps (run ``r03``). In the shift mode every port has 2.0 ns, with the same
hold budgets.

The re-sized lane is 69 um high (run ``r06``), below the plan's 78 um, so its
flights are shorter than estimated. The compactor is 66 um high, 3 um above
the plan, which lengthens only its own short flights, well within their
shares.

The budgets assume a register right behind every input pin. Where the RTL
puts logic between a pin and its first register, or enables a clock gate
from the pin, that logic has to fit in the receiver's share, and a clock
gate's own clock comes 100 to 140 ps ahead of the registers' mean (runs
``r03`` and ``r05``).
