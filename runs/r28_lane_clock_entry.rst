r28: the lane's clock entry and the partitions' hold buffers
=============================================================

Release 1.4's lane tree reached its registers 48 ps later than release
1.3's, and every lane carried 365 more hold buffers (run record r26). That
reading had not been tested by a build. Each build below ran the lane and
the compactor from the spare stage or the tree stage onward, in a build
folder of their own at 4 to 8 threads, and was read through the tree
stage's log, ``scripts/hold_classes.py`` and, where named, the sign-off's
``slack`` and ``electrical`` items (``signoff run --only slack,electrical``).

The cause
---------

The tree builder picks the cells of every level but the root from its
buffer list, which held BUFx4, BUFx8 and BUFx12f. In release 1.4 it drove
the lane's first branch, a 60 um wire from the root, with a BUFx8, and
the next level and the leaves with smaller cells than in release 1.3.
The clock path of one queue register, at SS from the final parasitics,
shows it::

    release 1.3   clkbuf_1_0__f_clk/Y (BUFx16f)  118.4   clkbuf_leaf_4_clk/Y (BUFx12f)  30.4   at CLK 310.6 ps
    release 1.4   clkbuf_1_0__f_clk/Y (BUFx8)    123.4   clkbuf_leaf_5_clk/Y (BUFx8)    40.9   at CLK 342.4 ps

The root's place was not the cause. With the root moved back to the port
and nothing else changed (build A), the registers' mean clock arrival at
SS rose from 389.0 to 397.9 ps. With the BUFx16f in the buffer list (build
B) the builder placed the root at the port by itself, and the tree came
out at release 1.3's latency::

    [INFO CTS-0018]     Created 401 clock buffers.
    [INFO CTS-0901]  Latency 282.1 - 290.0 ps, skew 7.9 ps, largest slew at a register 36.5 ps, wire 11624 um

The fix
-------

- The lane's buffer list takes the BUFx16f (``flow/settings/bin_lane.tcl``).
  The lane's macro and clock gate buffers, which take the list's last
  cell, are BUFx16f now too.
- Every partition's tree stage moves the root to the clock port after the
  tree is built, found as the driver on the port's net.
- The spare stage stops when a spare cell stands within 8 um of the clock
  port. A first version took the keep-out's sample points out of the
  cover instead. That moved six of the lane's 15 clusters, and the lane's
  tree came out at 309.4 to 323.0 ps, so the cover is now only checked
  against the keep-out. With the keep-out at 20 um the check fails, as it
  must, since cluster 00 stands 18.5 um from the port::

    Error: spares.tcl, 29 spare_00_tie_0 stands within 20.0 um of the clock port

- Hold repair at the tree and global-route stages pads only the ends that
  miss the hold margin (the tool's option is in ``tools/tools.mk``). The
  routed ECO stage keeps slack in hand as before. Without that padding
  at every stage (build C), sign-off hold fell to +4.8 ps (lane) and
  +5.6 ps (compactor), under the +9 ps bar, with the margins unchanged.
  The top's side of this change is in run record t28.

The compactor's buffer list was tried with the BUFx16f as well. Its tree
came out at 337.6 to 353.5 ps against 328.0 to 348.5 ps without it, so the
compactor keeps its list.

Results
-------

.. list-table:: Lane and compactor, release 1.4's release run against the last build (build E)
   :header-rows: 1

   * - Figure
     - Lane 1.4
     - Lane 1.5
     - Compactor 1.4
     - Compactor 1.5
   * - tree latency at SS (tree stage)
     - 331.5 to 339.4 ps
     - 282.1 to 290.0 ps
     - 328.0 to 348.5 ps
     - 328.0 to 348.5 ps
   * - tree buffers
     - 483
     - 401
     - not read
     - not read
   * - hold buffers
     - 1,347
     - 779
     - 1,984
     - 1,701
   * - hold buffers on D pins
     - 541
     - 75
     - 148
     - 142
   * - placed cells without spares
     - 27,959
     - 27,283
     - 22,249
     - 21,998
   * - sign-off setup at SS
     - +38.0 ps
     - +35.7 ps
     - +36.8 ps
     - +39.1 ps
   * - sign-off hold at FF
     - +10.3 ps
     - +10.3 ps
     - +9.4 ps
     - +9.3 ps
   * - global route overflow
     - not read
     - 1 track on 1 edge
     - not read
     - 1 track on 1 edge

.. list-table:: The builds
   :header-rows: 1

   * - Build
     - Change
     - Lane tree at SS
     - Hold buffers, lane / compactor
     - Sign-off hold, lane / compactor
   * - A
     - root moved to the port
     - mean at the registers 397.9 ps (1.4: 389.0)
     - 1,365 / not built
     - not run
   * - B
     - BUFx16f in the lane's list
     - 282.1 to 290.0 ps
     - 1,065 / not built
     - not run
   * - C
     - B, and no padding past the margin at any stage
     - 282.1 to 290.0 ps
     - 451 / 1,217
     - +4.8 / +5.6 ps
   * - D
     - C, padding kept at the ECO stage, keep-out in the cover
     - 309.4 to 323.0 ps
     - 764 / 1,893
     - +10.3 / +10.5 ps
   * - E
     - D, keep-out as a check only
     - 282.1 to 290.0 ps
     - 779 / 1,701
     - +10.3 / +9.3 ps

The figures of build E are those of the release candidate; the release
run's own figures stand in the release run record.

Power
-----

The stronger tree costs power. On the sign-off's workload the lane draws
25.87 mW against 25.83 mW in release 1.4: its clock buffers draw
1.299 mW against 1.259 mW (cell by cell from the power report), and its
hold buffers 0.018 against 0.023 mW. Four lanes then take the block to
136.45 mW, 0.12 mW over the 136.33 mW that release 1.5 holds. The lane's
macro clock buffers, which took the buffer list's last cell and so became
BUFx16f, were tried as BUFx12f again: the lane drew 25.869 mW and lost
6 ps of setup (+29.7 ps), so that was not kept. The miss stays listed.

What was not checked
--------------------

The builds A to D were read at their tree stage and final DEF only, and
only C to E went through the sign-off's slack items. The compactor's tree
with the lane's keep-out in its cover came out at 300.7 to 311.2 ps, 28 ps
shorter than build E's; that came from a different cover, not from a
cause that was found, so it was not taken. The tree builder's choice of
cells is sensitive to small changes in placement, as builds D and E show,
and a later change of the lane's placement can move its tree again.
