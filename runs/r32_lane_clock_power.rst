r32: the lane's clock power
===========================

Release 1.5 missed the workload's power bar of 136.33 mW by 0.12 mW
(136.45 mW, run record ``t30``). Each lane drew 25.87 mW against 25.83 mW
in release 1.4, all of it in the clock (1.384 against 1.344 mW in the
sign-off's breakdown), while the compactor and the top drew a little less.
The lane's tree had changed in release 1.5, when the tree builder was given
the BUFx16f for the lane's first branch (run record ``r28``).

Where the clock power goes
--------------------------

The trial sessions read a lane's final database at TT with its own
parasitics and the clock's own activity, and summed each clock cell's
power (internal and switching, mW). Leakage is under 1 uW in the clock.
The other nets' activity in these sessions is the tool's default, so only
the clock's figures are comparable with the sign-off's.

.. list-table::
   :header-rows: 1

   * - Lane
     - clock buffers
     - BUFx16f (leaves)
     - BUFx12f (leaves)
     - BUFx8 (leaves)
     - clock group
   * - release 1.4 (``r27``)
     - 483
     - 33 (0)
     - 210 (165)
     - 217 (205)
     - 2.17 mW
   * - release 1.5 (``r30``)
     - 401
     - 59 (13), 0.449 mW
     - 287 (257), 1.370 mW
     - 49 (29), 0.182 mW
     - 2.32 mW
   * - attempt 2, BUFx8 leaves
     - 545
     - 34 (10)
     - 48 (9)
     - 455 (441)
     - 2.28 mW
   * - attempt 3, BUFx8 or BUFx12f leaves
     - 283
     - 10 (4), 0.167 mW
     - 156 (137), 0.692 mW
     - 117 (115), 0.644 mW
     - 1.84 mW

In release 1.5 the builder drove 13 register clusters with a BUFx16f, at
12 uW each against 4.8 uW for a BUFx12f leaf, and sized the rest of the
leaves up to BUFx12f.

Attempts
--------

1. **Macro clock buffers back to BUFx12f** (release 1.5, run record
   ``t30``): 0.003 mW less and 6 ps of setup lost. Not kept.
2. **BUFx8 for every register cluster** (``-sink_clustering_buffer``, as
   most of release 1.4's leaves were). The clock group fell by only
   0.04 mW: the builder made 545 clock buffers of smaller clusters, and the
   hold repair put in 1,309 hold buffers against 779, 729 cells more in
   each lane, which breaks the chip's cell bar by itself. Not kept.
3. **BUFx8 or BUFx12f for the register clusters**, the BUFx16f kept for the
   levels above. Kept (``clock_leaf_buffers`` in the lane's settings).

A threshold-voltage recovery was tried on the side, as a way round the
cause rather than at it: the lane's standard cells leak 0.056 mW at TT
(0.048 mW of it in SLVT cells), so no swap could win the 0.12 mW of the
four lanes, and the layout tool's power recovery at setup margins of 30
and 45 ps, without resizing, changed no cell.

Attempt 3 on the trial build
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.5
     - attempt 3
   * - tree latency at SS (tree stage)
     - 282.1 to 290.0 ps, skew 7.9 ps
     - 261.0 to 283.6 ps, skew 22.5 ps
   * - tree wire
     - 11,624 um
     - 10,772 um
   * - hold buffers, tree stage and final
     - 426, 779
     - 382, 700
   * - placed cells, spares left out
     - 27,283
     - 27,074
   * - setup at SS, flow's final estimate
     - +28.7 ps
     - +15.3 ps
   * - hold at FF, flow's final estimate
     - +10.4 ps
     - +10.0 ps
   * - SLVT cells
     - 20.3%
     - 16.3%

The wider skew costs the flow's estimate 13 ps of setup, which the flow
reads about 7 ps below the sign-off at the lane. The sign-off and the
workload's power of the rebuilt design are in the release run record.
