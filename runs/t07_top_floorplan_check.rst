t07: the top's floorplan check on bad layouts
=============================================

The floorplan check of the top (``make aare_bin-check``) reads the routed DEF
and the pin file. Before its first use on a real layout we ran it on two
layouts that break its rules, taken from a passing layout with throwaway
partition abstracts.

In the first, lane 2 was moved 8 um north and lane 1 turned to FS. The check
found every fault and failed:

.. code-block:: text

   FAIL u_lane1 is in orientation FS, not R0
   FAIL u_lane1 to u_lane2 channel of 12.944 um is wider than 12.0 um
   FAIL u_lane2 to u_lane3 channel is negative: the partitions overlap or are out of order
   FAIL 3931 wires or vias below M7 over u_lane2, such as _02781_ on M5
   4 failed

In the second, the pin file listed list-write 1 ahead of list-write 0, so the
routed pins stood out of its order:

.. code-block:: text

   FAIL south edge order differs from the pin file at lw1_valid (found lw0_valid)
   1 failed

Both runs ended with exit code 1, and the unchanged layout passed. The check
was later seen to fail on a real layout too, on 250 repair buffers in the
north channel (run ``t04``). Its SLVT count and channel utilizations have not
been tried against a bad input.
