r09: the revised lane through the whole flow
============================================

The lane RTL of commit 96f2c89 (records clipped to the tile) went through CI
and the whole flow at 8 threads, with the budgets of run ``r07`` and the
pin-edge strips of run ``r08``. CI's floorplan check and equivalence proof
passed:

.. code-block:: text

   floorplan check passed
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The lane index
--------------

The early sign-off of the first placement refused the lane index's budget:

.. code-block:: text

   FAIL  sdc          19 of 20 items passed, 116 s
         fail input_delay/func: lane_id[0], lane_id[1]: [0, 0] ns as written at SS (max above 0)

The top ties ``lane_id`` to a constant for each lane, and its paths run
through the row arithmetic of the setup and readout, about 600 ps deep, so
the west pins' 667 ps would not fit. The SDC now bounds its paths to one
cycle with ``set_max_delay -ignore_clock_latency`` and drops their hold
check, and the sign-off configuration lists it as a static crossing. The
early sign-off then passed, and the lane went through the flow again.

Figures
-------

The lane RTL moved on to commit 0a3e430 (one record for a row that crosses
a one-column window) while the sign-off ran, and the lane went through the
flow once more on it, with the routing of run ``r10`` on M2 and above. The
figures are from that last run. Setup at SS and hold at FF, by estimated
parasitics up to global routing and extracted after the ECO:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS
     - TNS
     - Hold WNS
   * - synthesis (4,613 registers)
     - 23,783
     -
     -
     -
     -
   * - placement
     - 25,812
     - 55.8 %
     - +19.8 ps
     - 0
     - -9.0 ps
   * - clock tree
     - 28,085
     - 58.6 %
     - +32.8 ps
     - 0
     - +10.0 ps
   * - global route
     - 28,874
     - 59.2 %
     - +25.8 ps
     - 0
     - +10.0 ps
   * - ECO, extracted
     - 29,375
     - 59.6 %
     - +35.3 ps
     - 0
     - +10.2 ps

The die is 153.216 x 67.5 um. The plan estimated 23,000 placed cells per
lane, and placement holds 25,812. Global routing ended with one track of
overflow after 721 in its first routes, and detailed routing, the ECO and
the final check with no violations. The tree reaches the registers at 256 to
284 ps with 28.0 ps of skew, and SLVT cells are 14.5 % of the logic. In the
shift mode the worst setup is +7.3 ns at SS and the worst hold +10.2 ps at
FF, with the registers behind clock gates left untimed by our own check.
The run on commit 96f2c89 before it had given +40.5 ps and +10.1 ps on a die
68.04 um high.

Worst slack of each port group after the ECO (ps). The column for ``r06``
is the earlier RTL under the earlier budgets:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, ``r06``
     - Setup, this run
     - Hold, this run
   * - ``sb_in``
     - -16.7
     - +231.0
     - +23.0
   * - ``sbc_in``
     - +1.8
     - +216.6
     - +25.1
   * - ``rb_in``
     - -20.1
     - +187.1
     - +19.0
   * - ``rbc_in``
     - +13.7
     - +206.3
     - +17.4
   * - ``sb_out``
     - +235.7
     - +93.0
     - +32.7
   * - ``sbc_out``
     - +120.7
     - +60.5
     - +29.7
   * - ``rb_out``
     - +351.8
     - +103.8
     - +30.4
   * - ``rbc_out``
     - +422.0
     - +125.4
     - +33.5

Not checked here: flat timing of the four placements in the top, and the
latency bounds on the final netlist.
