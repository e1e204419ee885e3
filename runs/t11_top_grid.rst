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
