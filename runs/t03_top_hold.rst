t03: hold buffers at the top's input ports
==========================================

The top's own logic has about 4,700 cells after synthesis, yet repair added
close to 3,000 hold buffers between the tree and the ECO. A hold margin of
5 ps looked like the cause, since it pads every end that meets hold by less.
With the margin at 0 the count barely moved:

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Buffers at the tree
     - Buffers at global route
     - Buffers in the ECO
     - Hold slack at the end (FF)
   * - 5 ps
     - 1,238
     - 1,608
     - 216
     - not recorded
   * - 0 ps
     - 1,207
     - 1,672
     - 92
     - 5.44 ps

Counting the pins behind the buffers showed the real cause: 787 of them feed
D pins and 781 the data inputs of the input queue's muxes, that is, paths
from input ports. The ports' early budget is 0 ps from the mean clock
arrival at the top's registers, which sits near 300 ps at FF. A register
whose clock comes later than the mean, with the 5% derate on a tree that
long, misses hold by up to some 50 ps, and every such bit needs padding.

At the tree, hold repair found 465 endpoints short, the worst by 82 ps at the
scan input of the first reset register, which takes ``scan_in[11]``.

We kept the margin at 5 ps, because flat timing has read hold inside blocks
a few ps worse than their own runs. The buffers fit the channels (south
channel 35%, west 16% full). A shorter tree at the top would need fewer, but
the tree's length follows from the partitions' own insertion delay, which
it must match. The runs used throwaway abstracts of the partitions.
