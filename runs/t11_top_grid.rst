t11: the top's grid after the breakdown
=======================================

Run ``t10`` put 8.5 mV of the top's 20.4 mV on VDD into the last M6 run
and V6 array at the partition, and the rest mostly into M8. M8 and M9 are
already at the kit's widest, so the changes went where the partitions meet
the top.

Each grid below was judged at the grid stage, which is enough for a static
drop: the partitions' views of the clean build were placed, the top's grid
was built by ``flow/top/grid.tcl`` on the same ``2_pins`` database, and the
drop was solved with the sign-off's layer resistances, each partition at its
own run's power (lane 49.2 mW, compactor 70.7 mW) and the top's own cells,
about 1.7 mW in all, left out. The sign-off's figure on the routed layout
is the one that counts, and stands at the end.

.. list-table:: Static drop at the grid stage (%)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - run ``t09`` (partition M6 straps 0.288 um), routed, sign-off
     - 2.92
     - 2.77
   * - partition M6 straps 0.576 um, routed layout
     - 2.20
     - 1.78
   * - partition M6 straps 0.544 um
     - 2.24
     - 1.84
   * - the same with a third M7 strap in each gap over the partitions
     - 1.78
     - 1.52

The first widening used 0.576 um, which is not in M6's width table (0.032,
0.16, 0.288, 0.416 and 0.544 um). The router's and the sign-off's checks
passed the compactor with it (its sign-off gave SIGNOFF PASS, with its own
drop at 0.94% and 0.99%), but the straps now take 0.544 um, the widest width
that the table allows. M7's table ends at 0.544 um too, so M7 can only gain
straps. Over the partitions the top's signals use 137 um of M7 in all
(counted on the routed top of the clean build), so the gap of 1.056 um
between the M7 pairs takes one more strap of 0.544 um with 0.256 um on
either side, VDD and VSS in turn. Each rail then has three M7 straps every
5.184 um over the partitions in place of two.

A what-if that split the partitions' M6 pin shapes into 2.6 um pieces, to
spread the load along each strap, read 0.27% and 0.47% because the solver
then tied the load to one piece alone, so it says nothing and is not used.

Sign-off of the clean build
---------------------------

The top of the clean build (lane RTL with the first step of the R27 rule,
partition M6 straps 0.544 um, the third M7 strap) went through the whole
sign-off once before the last changes. Its drop passed, and so did DRC on
the new straps:

.. code-block:: text

   PASS  ir           drop/VDD 1.79 %, drop/VSS 1.52 % (at most 2)
   PASS  drc          3 of 3 items passed, 1423 s
   fail setup/func/SS: -0.049226 ns (at least 0), scan_in[7] to u_lane3/scan_in[1]; 14 of 4575 endpoints miss
   error run: with no mutant on, run test=fill of aare_bin_tb does not pass on the RTL as Yosys reads it

The mutant run's error came from the bench's probes bound into the
partitions, which the sign-off forbids (``bench/inside``) and which were
then moved into the latency bench. The partitions' runs of the same build
also failed the bench's count of runs (14, at most 12), and the lane's a
hold check in the shift mode from its tied index (13.4 ps at SS), which
now has the functional mode's exception.

Scan flights
------------

The new lane came out with a clock tree about 23 ps longer and slower scan
ports (the SS view's ``scan_out[0]`` from the clock 439 ps against 415 ps in
run ``r10``), and flat timing missed both scan flights, so no clock aim
could serve both. Their hold margins showed where the time went: the lane
held its scan outputs with about 117 ps of delay cells for a hold budget of
-40 ps, while the top's 300 um of repeaters left 92.9 ps of hold at FF on
top of that. The lane's scan outputs now keep a hold budget of 0 ps and its
scan inputs 40 ps, both in both modes, because the top's runs deliver them
about 70 ps after the lane's mean clock at FF.

.. list-table:: Flat timing of the clean builds at SS, setup (ps)
   :header-rows: 1

   * - Layout
     - Scan inputs
     - Scan outputs
     - Segment input
     - Register port
   * - run ``t09``
     - 15.1
     - 13.3
     - 14.4
     - 10.1
   * - first clean build (R27 first step)
     - -27.8
     - -17.5
     - 22.6
     - -0.8
   * - R27 rule of the first record of nonzero height
     - -26.4
     - -5.5
     - 17.0
     - -0.3
   * - scan outputs' hold budget 0 ps, lane outline frozen at 67.5 um
     - -30.6
     - 21.4
     - -6.1
     - -7.5
   * - scan inputs' hold budget 40 ps, top repair margin 18 ps
     - -12.5
     - 2.0
     - -1.9
     - -19.2

The register port's worst path runs from ``reg_addr[1]`` through six gates
of the read multiplexer into ``u_registers.reg_rdata[14]``, whose clock
arrives 29 ps before the top's mean at SS, late, and the flow's own ECO
stage ends with the same -19.1 ps, with a repair taken back because it cost
hold (RSZ-9930). It is open.
