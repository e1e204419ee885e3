t31: partition clock means against the top's, three attempts
============================================================

Release 1.5 left two partitions outside the 10 ps bar in flat timing:
lane 0 at -12.0 ps at SS and lane 3 at +10.5 ps at FF, from the top
registers' mean clock arrival (run record ``t30``). This record holds the
attempts that followed on release 1.5's partitions, in a build folder of
their own at 5 and 6 threads. Each changed only the top's clock tree stage
(``flow/top/cts.tcl``), ran the top to its final database, then flat
timing in both modes and ``make clock-offsets-compare``. None is kept.

Cause
-----

Each partition hangs on the spine through a branch buffer, from the
root's net or the center's, and the stage chooses the pair that brings the
partition's register mean nearest the top's at both corners. The lanes'
means slow less from FF to SS than the top registers' mean does, by 14 to
24 ps. The branch cells are strong buffers on long wires and cannot mend
that, so the best branch leaves the two corners about 19 ps apart (lane 0:
-12.0 ps at SS and +7.4 ps at FF). A buffer beside a partition's clk pin
slows much more from FF to SS. The stage measured these steps on every
partition (attempt 1, lane 0):

.. list-table::
   :header-rows: 1

   * - Balance buffer
     - SS
     - FF
   * - BUFx2
     - +32.2 ps
     - +13.6 ps
   * - BUFx3
     - +28.0 ps
     - +12.1 ps
   * - BUFx4
     - +36.5 ps
     - +16.7 ps
   * - BUFx6f
     - +23.9 ps
     - +10.7 ps

Such buffers can only delay, and from the center every lane is already
too late at FF once one is added. A lane must start earlier than the center
and take a chain of them.

Attempts
--------

1. **Chains chosen with the branch.** The stage measures each balance
   cell's step once, judges each branch by the best chain of up to six
   balance buffers that could follow it (half a picosecond per buffer
   against the aim), and builds that chain. Lanes 0, 1 and 3 took the
   root's net with chains of 5, 4 and 3 buffers. Their long wires loaded
   the root's net, which slowed the center and the top registers with it:
   the top registers' mean went to 647.3 ps at SS, over the 600 ps bar.
2. **An early buffer beside the root.** Branches that start early hang on a
   second spine buffer 2 um from the root, so that the root's net keeps its
   load. Lane 0 took it with a chain of three buffers and came within
   0.4 ps at SS and 2.7 ps at FF, and lane 1 within 2.4 ps. Lanes 2 and 3,
   250 and 330 um up the channel, gain nothing from a source at the port:
   they stayed on the center without a chain and missed by 12.0 ps at FF
   and 11.0 ps at SS.
3. **A partition straight on a source net.** The branch may also be left
   out, the clk pin then sitting on the root's or the center's net, which
   saves a stage ahead of a chain. The stage's prediction for such a
   partition held the measured steps from behind a branch buffer, and the
   built chains came out 36 to 41 ps from the aim in the stage's own
   estimate; in flat timing the compactor was 38.5 ps late at SS and lane 0
   47.0 ps early.

.. list-table:: Flat timing, partition means less the top registers' mean, SS/FF (ps)
   :header-rows: 1

   * - Build
     - top registers' mean, SS/FF
     - compactor
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - setup, hold
   * - ``t30`` (release 1.5)
     - 595.8/307.6
     - -6.6/-0.9
     - -12.0/+7.4
     - -1.3/+1.8
     - -4.8/+9.5
     - -8.3/+10.5
     - +26.5, +10.4
   * - attempt 1
     - 647.3/345.5
     - -8.1/-2.1
     - -3.1/-6.6
     - +4.0/+2.9
     - -3.8/+1.2
     - -16.7/+0.2
     - +18.3, +6.2
   * - attempt 2
     - 589.1/303.2
     - -4.6/+0.1
     - +0.4/-2.7
     - -2.0/+2.4
     - -0.9/+12.0
     - -11.0/+9.1
     - +24.4, +7.8
   * - attempt 3
     - 599.0/310.2
     - +38.5/+16.7
     - -47.0/-19.7
     - -2.1/+2.1
     - -8.5/+4.5
     - -23.4/-0.7
     - +26.5, +10.4

Every flight met in both modes in all three builds. The global route of
attempt 3 reported one congested gcell edge, as release 1.5's did; those
of attempts 1 and 2 were not read. Attempt 2's offsets, measured against
the committed ones, moved by up to 8.4 ps at lane 0, whose branch changed.

Where it stands
---------------

The bar stays missed at release 1.5's figure, 12.0 ps. Attempt 2 shows
that the lanes below the center close with an early source and a chain.
The lanes above it would need an early source of their own up the channel,
a second spine, whose buffers add clock power while the power bar is
already missed (run record r32). Each chain buffer draws clock power as
well, and none of these builds had its power read.
