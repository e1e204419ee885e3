r06: both partitions to their hand-off views
============================================

A whole ``make all`` built both partitions from synthesis to their views at
8 threads, after the flow's options that only the layout tool has moved into
the tools' make include. The lane ran again on a later edit of its RTL. The
figures after the ECO are from extraction, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Compactor
   * - synthesized cells (registers)
     - 24,550 (4,714)
     - 16,288 (7,686)
   * - die
     - 153.216 x 69.12 um
     - 153.216 x 66.42 um
   * - placed cells, utilization
     - 26,394, 55.3 %
     - 18,483, 56.4 %
   * - cells and utilization after the ECO
     - 30,187, 59.2 %
     - 21,472, 60.6 %
   * - tree latency and skew
     - 221 to 237 ps, 16.5 ps
     - 247 to 274 ps, 27.4 ps
   * - setup WNS / TNS after placement
     - +11.8 ps / 0
     - -20.5 ps / -77 ps
   * - setup WNS / TNS after the tree
     - -22.6 ps / -44 ps
     - -108.9 ps / -24,079 ps
   * - setup WNS / TNS after global route
     - -21.5 ps / -50 ps
     - -106.9 ps / -31,517 ps
   * - setup WNS / TNS after the ECO
     - -20.1 ps / -37 ps
     - -96.1 ps / -22,986 ps
   * - hold WNS after the ECO
     - +10.6 ps
     - +7.2 ps
   * - global route overflow
     - 1 track
     - no line after the first routes
   * - router violations at the end
     - 0
     - 2,684
   * - SLVT share of the logic cells
     - 12.7 %
     - 5.7 %
   * - layout time, synthesis to views
     - about 3 minutes
     - about 5 minutes, 3 of them in detailed routing

Both stay short of sign-off. The lane's misses are inputs that enable a
station's clock gate straight from the pin (r03), the compactor's the same
at its input queues (r02), and the compactor's routing fails at its banks'
pin edges (r05). Neither figure set has been through sign-off, the shift
mode or a DRC deck other than the router's own check.
