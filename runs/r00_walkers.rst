r00: number of walkers per lane
===============================

The plan fixes ``WALKERS`` after the trial synthesis, as the value whose lane
comes nearest 23,000 placed cells among those that sustain 75% of the peak
binning rate in the throughput model. This record gives both inputs and the
choice.

Throughput model
----------------

``scripts/throughput_model.py`` models the broadcast, the 16-entry lane
queues, the walkers and the all-or-nothing bank grant, with the geometry of
the specification in floating point. Efficiency is records over 4 x
``WALKERS`` x the cycles in which some walker is busy. 200 shapes of each
kind, two seeds:

.. list-table::
   :header-rows: 1

   * - Workload
     - 1 walker
     - 2 walkers
     - 3 walkers
   * - tall rectangles (seed 1, 2)
     - 99.8, 99.6 %
     - 94.5, 93.9 %
     - 75.2, 75.9 %
   * - steep edges
     - 98.9, 98.6 %
     - 87.4, 86.6 %
     - 68.7, 69.1 %
   * - random segments
     - 97.6, 98.7 %
     - 72.6, 75.1 %
     - 58.7, 60.2 %

Three walkers ask for most of the four bank slots a cycle and fall below
75% on steep edges, so they are out. The lane's own unit bench gave 100, 89
and 71% per lane on tall rectangles and steep edges (stop phases left out).

Trial synthesis
---------------

Lane RTL of commit 96f2c89 (records clipped to the tile), synthesis at SS
with RVT, LVT and SLVT cells, 943 ps, four threads:

.. list-table::
   :header-rows: 1

   * - Walkers
     - Cells
     - Registers
     - Macros
     - Slack in the synthesis estimate
   * - 1
     - 20,496
     - 4,069
     - 5
     - +3 ps
   * - 2
     - 23,880
     - 4,613
     - 6
     - 0 ps
   * - 3
     - 27,379
     - 5,155
     - 7
     - +4 ps

The placed count of the two-walker lane is in the lane's layout runs
(``runs/table.csv``); placement and hold repair added about 23% in run r06.

Choice
------

We keep two walkers. By synthesized cells two walkers lie nearest 23,000,
but with the 23% that placement added in r06 one walker would come nearer
the placed estimate, so the plan's rule read on placed cells alone would
pick one. We don't, for two reasons. One walker leaves five macros a lane
against the six of the size estimate, and halves the peak rate to 4
records a cycle against the 8 that the function requirement plans; function
ranks above the size estimates in the requirements. The lane is larger
than planned because its setup (8,753 cells) carries two reciprocal tables
and the slope products, not because of the walkers. This departure from the
plan's rule is listed in the design review table as R24.
