t28: the top's hold buffers, its hold slack and its clock offsets
==================================================================

Release 1.4's top put 908 hold buffers on the compactor's flights to the
port stages, signed off hold at +5.3 ps, and measured clock offsets up to
7.2 ps from the committed ones (review rows R32 and R33). The probes below
ran on release 1.4's release build (``t27``) in sessions of their own, and
the new builds in a build folder of their own at 4 to 8 threads. Figures of
the release candidate come from its last build (build 5 below); the release
run's own figures stand in the release run record.

The compactor's view at the top's ports
---------------------------------------

The compactor's timing model is not pessimistic. On release 1.4's final
top, timed with the partitions' FF views and the top's parasitics, the
compactor's flights to the port stages have the same hold as in flat
timing, to 0.2 ps:

.. list-table:: Hold at FF on release 1.4's final top (ps)
   :header-rows: 1

   * - Flight
     - hdr
     - lw0
     - lw1
     - lw2
     - lw3
   * - the top with the views
     - 59.6
     - 69.5
     - 52.9
     - 50.3
     - 54.4
   * - flat timing
     - 59.6
     - 69.6
     - 53.1
     - 50.3
     - 54.4

A derate applied twice was the first suspect, since the top's SDC derates
the model's arcs as cells. A view written with the compactor's derates
set to 1 gave the same arcs (288.36 ps at the first point of
``hdr_data[15]``), so the model is written underated and the top derates
it once.

The buffers come from the hold repair at the top's routing stage. The
stage was run again from release 1.4's tree-stage database up to that
repair. Before it, the compactor's flights had 27.6 to 34.7 ps of hold at
FF on the global routes, 48 to 55 ps at TT and 85 to 101 ps at SS, against
a margin of 15 ps. The repair still added 980 buffers, in chains on the
compactor's outputs, while its worst end stayed at an SI pin::

    [INFO RSZ-0046] Found 18 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   2.180 |   0.000 | u_pass_control.state\[1\]$_SDFFE_PP0P_/SI
        final |      61 |     980 |            0 |    +0.2% |  15.569 |   0.000 | u_registers.records\[3\]$_SDFF_PP0_/SI
    [INFO RSZ-0032] Inserted 980 hold buffers.

By default the repair also keeps slack in hand at ends that meet the
margin. With the option that turns this off (``tools/tools.mk``), the same
run inserted 10 buffers and ended at +15.1 ps. The top's tree, routing and
ECO stages now repair hold that way, with the margin of 15 ps unchanged.
In the last build the top has 366 hold buffers, none of them on a flight
from a partition to a port stage, and the views still agree with flat
timing on those flights:

.. list-table:: Hold at FF on the last build (ps)
   :header-rows: 1

   * - Flight
     - hdr
     - lw0
     - lw1
     - lw2
     - lw3
     - rbc
     - rb, lane 0
   * - the top with the views
     - 56.4
     - 57.8
     - 42.3
     - 46.4
     - 45.7
     - 77.3
     - 89.9
   * - flat timing
     - 56.5
     - 57.9
     - 42.5
     - 46.5
     - 45.7
     - 77.4
     - 90.1

The top's hold slack
--------------------

Release 1.4's worst hold at sign-off was an input of the register port::

    reg_wdata[8] (in)  ...  u_reset_tap_lane3.tap_n$_DFF_P_/CLK   358.7 ps   input external delay
    u_registers.request_wdata[8]$_DFF_P_/CLK                       417.2 ps   clock reconvergence pessimism 0.0
    slack (MET) 5.3 ps

The port budgets count from the register nearest the mean arrival at
every corner, here a reset tap at 358.7 ps early, while the capturing
register sits on a late leaf at 417.2 ps late, 58 ps further on, and an
input path gets no credit for the clock path that both share. The flow
reads the same constraints with three corners loaded and so counts from
another register, up to 16 ps apart (the top's settings, Timing repair).
Its hold repair met the 15 ps margin at its own reference, and sign-off's
reference left 5.3 ps. The rebuilt top's tree puts its worst input at
+11.1 ps at sign-off (``seg_data[6]`` into the input queue, build e). The
mechanism is unchanged, so a later tree can move that figure again.

The clock offsets
-----------------

The tree stage aims each partition's mean clock arrival at the top
registers', from its clk pin's arrival on placement estimates and the
mean that the partition's view gives, plus the committed offset. On one
final database, the top registers' mean at SS was 604.1 ps on placement
estimates and 588.0 ps on the extracted parasitics, and the partitions'
clk pins 7 to 13 ps earlier, so the offsets stand mainly for the
estimate's pessimism on the top's clock wires. Inside a partition, flat
timing gave 8 to 10 ps more than the view's mean at SS and 3 to 4 ps more
at FF, since the view is written with an ideal edge at its clk pin.

Release 1.4's offsets did not fit the new partitions. With the new lane
the partitions' branches all took the weakest cell and the top registers
still came out at 605.4 ps, over the 600 ps bar, since they hang behind a
delay buffer 100 um up the channel. The delay buffer was moved, and the
offsets generated again with ``make clock-offsets`` after each build:

.. list-table:: Flat timing of the top's builds
   :header-rows: 1

   * - Build
     - Delay buffer
     - Top registers, SS / FF
     - Partitions from the top, SS
     - Partitions from the top, FF
     - Measured less committed offsets
   * - e (1.4's offsets)
     - 100 um
     - 605.4 / 316.0 ps
     - -17.1 to -4.2 ps
     - -7.3 to +3.3 ps
     - -10.5 to -4.3 ps
   * - 2
     - 50 um
     - 569.5 / 291.6 ps
     - +0.6 to +7.5 ps
     - +5.9 to +18.9 ps
     - 0.0 to +7.3 ps
   * - 3
     - 75 um
     - 595.8 / 307.6 ps
     - -12.0 to -1.3 ps
     - -0.9 to +10.5 ps
     - -6.0 to -2.1 ps
   * - 4, 5
     - 75 um
     - 595.8 / 307.6 ps
     - -12.0 to -1.3 ps
     - -0.9 to +10.5 ps
     - -1.5 to -0.2 ps

Builds 4 and 5 are the same layout, since the smaller offsets chose the
same cells. The committed offsets are those that build 5 read, and build 5
measured them within 1.5 ps at SS and 0.5 ps at FF, so the loop settles
for this build. The stage's estimate with the offsets came within 1.5 ps
of flat timing for every partition.

Two lanes still miss the 10 ps bar: lane 0 sits 12.0 ps early at SS and
lane 3 10.5 ps late at FF. A lane's clock path, from the spine's branch
through its own tree, slows by 14 to 24 ps less from FF to SS than the top
registers' path, so no branch cell brings both corners within 10 ps. The
stage's log for lane 0 shows the choices, as flat timing would give them
(SS/FF): BUFx4 +5.6/+15.4, BUFx8 -0.1/+13.2, BUFx16f -10.9/+7.9, the last
taken. Closing that would need a lane tree and a top tree with the same
mix of wire and cell delay, which was not tried.

Continuous integration
----------------------

``.ci/run`` ran the function checks, both partitions and the top's early
sign-off one after the other. Each step was timed on a clean clone with
an empty HOME at 8 threads, on an otherwise idle machine:

.. list-table:: CI steps, serial
   :header-rows: 1

   * - Step
     - Time
   * - ``ci-function`` (lock, design, bench, coverage, mutants)
     - 598 s
   * - ``ci-bin_lane``
     - 182 s
   * - ``ci-bin_compactor``
     - 181 s
   * - ``ci-aare_bin``
     - 53 s
   * - all
     - 1,014 s

They are independent, so ``.ci/run`` now runs them side by side with
``make -j3``, the function checks at 7 threads and each layout at 4,
which keeps them within the machine's 15 cores. Every check that CI ran
before still runs.

What was not checked
--------------------

The route-stage probes ran the stage's script up to the hold repair and
stopped there. The top's hold at sign-off rests on a reference register
that the flow does not see, as above.
