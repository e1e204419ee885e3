t08: scan_en held in the functional mode, and where the partitions' clocks aim
==============================================================================

Run ``t06`` missed flat timing only on ``scan_en``:

.. code-block:: text

   scan_en                                       -1597.7        112.6

The partitions' functional constraints hold ``scan_en`` at 0 by case
analysis, while the top's left it free, so flat timing traced the top's
``scan_en`` pin through the compactor's own buffer chain (about 1.4 ns) to its
clock gates. The top's functional constraints now hold it at 0 too, guarded
like the partitions' so that the layout still leaves it free for hold repair.
The shift mode holds it at 1 and now gives it the 2.0 ns input budget of every
other pin. The final stage no longer writes the constraints; a stage of their
own writes both modes from the final layout, with the reference register of
the port budgets named, and flat timing reads those. Because both modes hold
``scan_en``, flat timing lifts the case analysis in the shift mode and times
its switch between shift and capture at the shift clock as a flight of its
own:

.. code-block:: text

   scan_en at the shift clock                     6023.5         14.7

The ``scan_en`` line is gone from the functional flights. With ``scan_en`` at
0, flat timing finds 198 registers in lane 3 that get no clock: their clock
gates take their enables from lane 3's north inputs, which the top ties off.
The flat timing table now counts them apart.

The top was rebuilt on the partitions' views of runs ``r07`` (compactor
153.216 x 66.42 um) and ``r09`` (lane 153.216 x 68.04 um). The channels
between partitions are 11.964 to 11.976 um and the north channel 9.768 um.

Where the partitions' clocks aim
--------------------------------

After ``t06`` the top's registers came 21 to 26 ps after the partitions' at the
slow corner, against the 20 ps of skew that the budgets keep. The clock tree
stage used to add a BUFx4 (about 44 ps) on a partition's ``clk`` pin while
the partition was more than 40 ps early. It now tries each of six buffer
sizes on the pin and keeps the one that leaves the partition's mean nearest an
aim, a set number of picoseconds before the top's mean, or none where no size
comes nearer. We ran the layout with several aims.

.. list-table:: Mean late clock arrival at SS by flat timing, and the tightest flights (ps)
   :header-rows: 1

   * - Layout
     - Top
     - Partitions
     - Top alone, setup
     - Scan out of the partitions
     - Scan into the partitions
     - Register port
   * - aim 0
     - 580.2
     - 570.7 to 586.4
     - -45.1
     - -44.7
     - not split
     - -34.5
   * - one BUFx4 when 40 ps early (as ``t06``)
     - 502.0
     - 488.6 to 504.3
     - -19.3
     - -18.9
     - not split
     - 17.5
   * - aim 12
     - 504.3
     - 487.5 to 504.3
     - -9.7
     - -9.3
     - not split
     - 2.4
   * - aim 18
     - 503.0
     - 482.0 to 495.8
     - -12.3
     - -11.9
     - 43.3
     - 9.5
   * - aim 28
     - 501.7
     - 481.1 to 490.1
     - -4.6
     - -4.1
     - 36.6
     - 4.7
   * - aim 45, no buffer added
     - 504.5
     - 455.2 to 466.7
     - 12.2
     - 18.3
     - 24.2
     - 12.3

The first layout built a different tree from the same netlist (595 ps at the
top's registers at the tree stage, against about 520 ps in the later ones), and
its input paths missed by 34 ps as well. We did not find why, and no later
layout repeated it.

Whenever the partitions come within 20 ps of the top, the scan outputs of
the lanes miss. The worst path runs from a lane 3 register through the
lane's own scan output, which carries three hold delay cells (117 ps at SS)
for the lane's -40 ps output hold budget, and then 330 um of the top's wire
with four repeaters (about 125 ps) to ``scan_out[6]`` near the south-west
corner, whose budget is 520 ps outside. The scan inputs pull the other way,
over the same distance. The two meet each other best with the lanes about
40 ps early, which is where the tree builder leaves them. The other flights
that lose by it run from the top into the partitions and keep 168 ps or more
in that layout. We therefore set the aim to 45 ps and state the skew in the
bus plan, with the figure, in place of the 20 ps.

Repair buffers of tie cells
---------------------------

The top RTL ties ``rbc_in[3]`` of lanes 1 to 3. Lane 3's pin is on its south
edge, but its tie lands in the north channel, 68 um away, and placement
buffers the tie's wire there. The floorplan check failed on that buffer:

.. code-block:: text

   FAIL cell u_lane3_708 (BUFx8_ASAP7_75t_L) in the north channel, which holds only ties

The check now lets the north channel hold ties and the buffers that they
drive. On a copy of the DEF in which the tie was made an inverter, it failed
on both cells, as it should:

.. code-block:: text

   FAIL cell u_lane3_281 (INVx1_ASAP7_75t_L) in the north channel, which holds only ties and their buffers
   FAIL cell u_lane3_708 (BUFx8_ASAP7_75t_L) in the north channel, which holds only ties and their buffers
   2 failed

Not checked
-----------

The aim rests on six layouts of one netlist and one set of partition views.
A lane with a faster scan output, or a new tree, moves the balance, so the
aim must be read again from flat timing after either changes.
