t06: clock balance and the top with both partitions
===================================================

The tree builder lines up each partition's latest register, by its view's
largest clock tree path, with the top's registers. The budgets count from
mean arrivals, which lie some 30 to 40 ps earlier in the partitions. Flat
timing of run ``t05`` showed the means at the slow corner (late arrival):

.. code-block:: text

   registers       count   SS late mean (range)  FF early mean (range)
   top              1642    503.2 (485.3-517.8)    242.3 (235.9-252.3)
   u_compactor      7694    450.7 (438.1-505.8)    219.5 (214.6-242.2)
   u_lane0          4720    483.8 (472.6-519.4)    239.5 (233.5-254.6)

The clock tree stage now estimates each partition's mean as its clk pin's
arrival plus the middle of its view's smallest and largest clock tree paths,
derated late, and adds a BUFx4 (about 44 ps) on the pin while the partition
is early by more than a set step. With a step of 20 ps every partition got
a buffer and ended 22 to 34 ps later than the top. With 40 ps only the
compactor got one.

.. list-table:: Mean late clock arrival at the slow corner, flat timing (ps)
   :header-rows: 1

   * - Layout
     - Top
     - Compactor
     - Lanes
   * - no balance buffers
     - 503.2
     - 450.7
     - 471.1 to 483.8
   * - a buffer when 20 ps early
     - 494.1
     - 518.2
     - 516.2 to 528.0
   * - a buffer when 40 ps early
     - 505.2
     - 494.2
     - 474.6 to 487.2
   * - the same with the 67.5 um lane (this run)
     - 540.1
     - 519.2
     - 514.1 to 516.1

This run is the one that the bus plan quotes. It used the partitions' views
of the same time (lane 153.216 x 67.5 um, compactor 153.216 x 66.42 um),
copied aside so that the top's make could not start the partitions' own
rules. Its outline is 163.296 x 408.24 um, it routed with no violation, and
the floorplan check passed. The top alone, with the partitions by their
views, meets setup by 2.3 ps and hold by 13.2 ps. Flat timing meets on every
bus flight, and misses on ``scan_en``, where a chain of buffers inside the
compactor takes about 1.4 ns.

The partitions now agree within 5 ps, but the top's own registers come 21 to
26 ps after them at the slow corner, beyond the 20 ps of skew that the
budgets keep. The estimate at the tree stage put the top's registers 26 to 34 ps
after the lanes, under the 40 ps step, and routing did not move them closer.
Sign-off was not run on the top, because it has no sign-off configuration
yet.
