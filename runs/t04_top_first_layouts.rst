t04: first top layouts with the partitions' views
=================================================

The first top layouts used the partitions' own views as they came out of
their flows, with a throwaway compactor abstract until the compactor's views
existed. Three things went wrong in turn.

The first lane was 59.4 um high. The stack of partitions then fell 64 um
short of 2.5 times the least width, so even with 12 um between partitions
the north channel had to take the rest::

    die 163.296 x 408.240 um, stack 344.020 um, west channel 10.032 um, channels between partitions 12.000 um
    WARNING: north channel of 44.136 um is over 12.0 um; the partitions are too short for the outline

The floorplan script now carries on with a warning in that case, so that the
layout can be timed, and the floorplan check reports the miss. At 153.216 um
wide a lane must be at least 67.4 um high. The lanes that followed were
69.12 um and then 67.5 um.

We had widened each port stage's region to reach halfway to the next stream.
The placer keeps other cells out of regions, so the regions fenced the whole
south channel, every other cell went to the west channel, and repair at
global route ran away. It added 38,993 buffers in 30,203 nets, the worst
path (from the compactor to the port stage of list-write 3) missed by 4,042
ps, and the global router found 45% of the die asking for more tracks than
it has, up to 26 times over at the west edge of lane 3.

We stopped that run in detailed routing and went back to regions 2.5 um wider
than each stream's pins, which leave the south channel open between them.

With both partitions' views the layout routed, but the floorplan check failed
on 250 buffers in the north channel. Repair had buffered the wires between
lanes, which cross channels without rows, from the nearest rows it could
find. Those 1,388 nets now carry dont_touch, and the check passes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst setup (SS, top with views)
     - Floorplan check
   * - regions to the midpoints
     - -3,810.9 ps at global route, stopped
     - not run
   * - narrow regions, repair on every net
     - -10.8 ps
     - 251 failures (north channel)
   * - narrow regions, no repair between partitions
     - -10.8 ps
     - passed

The detailed route of the layout with the 59.4 um lane took 887 s and left 53
violations, 3 of them after the ECO, at the foot of the west channel. It was
not repeated, since the later layouts routed clean in under a minute.
