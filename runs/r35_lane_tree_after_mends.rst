r35: the lane's clock tree after the RTL mends
==============================================

The mends of release 1.6 add three registers to the lane (the stopped
flag's hold and two store releases) and change the scatter's logic. The
first working build of the mended RTL (all levels and flat timing, ``make
-j2 aare_bin-flat THREADS=8``, 4 minutes 11 s) met every flight and the
whole design's bars, but its top stood away from the clock offsets that
release 1.5.1 committed.

What changed
------------

The tree builder took the mended lane's placement and clustered its
registers anew, under the same settings. Release 1.5.1's commit, built on
the same machine, gives release 1.5.1's tree again, so the change comes
from the design, not from the tools.

.. list-table:: The lane's tree at its tree stage (``3_cts``)
   :header-rows: 1

   * - Lane
     - sinks
     - clock buffers
     - leaf buffers
     - latency at SS
     - skew
     - wire
   * - release 1.5.1 (rebuilt from 1a88b7d)
     - 4,615
     - 283
     - 256
     - 261.0 to 283.6 ps
     - 22.5 ps
     - 10,772 um
   * - mended RTL
     - 4,618
     - 488
     - 368
     - 290.0 to 298.9 ps
     - 8.9 ps
     - 12,771 um

The leaves drive 9 to 11 registers most often, against 21 to 22 before.
The later tree reaches the lanes' registers about 20 ps later, so the top's
spine aimed at release 1.5.1's lanes: in flat timing lane 1 stood 17.8 ps
before the top registers' mean at SS and lane 2 11.9 ps, and the top's mean
was 611.0 ps.

Attempt not kept: a cluster size
--------------------------------

The tree builder's ``-sink_clustering_size`` fills clusters up to a count.
Three sizes at the lane's tree stage:

.. list-table::
   :header-rows: 1

   * - Size
     - clock buffers
     - latency at SS
     - skew
     - setup at the stage
   * - builder's own (kept)
     - 488
     - 290.0 to 298.9 ps
     - 8.9 ps
     - +6.0 ps
   * - 20
     - 333
     - 297.9 to 320.3 ps
     - 22.3 ps
     - +17.6 ps
   * - 24
     - 272
     - 312.0 to 332.2 ps
     - 20.2 ps
     - +16.6 ps
   * - 30
     - 288
     - 273.2 to 297.0 ps
     - 23.8 ps
     - +3.3 ps

Size 30 came nearest release 1.5.1's tree, and a whole build with it gave
the lane +28.5 ps of setup at its final stage (+15.6 ps with the builder's
own). The top's spine then found no branch cell for the compactor within
83 ps of its aim, and flat timing put the compactor's mean 38.3 ps after
the top's at SS and 9.8 ps before it at FF, beyond the budgets' 20 ps. The
setting was not kept; the lane keeps the builder's own clusters and its
clock power comes from the release run (run record t36).

Clock offsets
-------------

Two passes of ``make clock-offsets`` on the working build with the
builder's own tree. The first moved the offsets half way to the
measurement and changed the top's tree (the top registers' mean went from
611.0 to 608.6 ps at SS); the second left the layout as it was.

.. list-table:: Partition means from the top registers', flat timing, SS / FF (ps)
   :header-rows: 1

   * - Partition
     - release 1.5.1's offsets
     - first pass
     - measured less committed, after the second pass
   * - compactor
     - -3.1 / -0.1
     - -2.7 / +0.2
     - -0.2 / -0.1
   * - lane 0
     - -0.6 / +7.5
     - +0.9 / +8.5
     - -1.7 / -0.6
   * - lane 1
     - -17.8 / -11.9
     - +3.9 / -1.3
     - -2.5 / -1.1
   * - lane 2
     - -11.9 / -1.3
     - -4.3 / +1.9
     - -0.8 / -0.6
   * - lane 3
     - -5.3 / +4.3
     - -3.3 / +5.6
     - -2.6 / -1.3

The top registers' mean is 608.6 ps at SS after the first pass, against
575.4 ps in release 1.5.1: the top's registers follow the lanes' later
tree. The committed offsets are the second pass's.
