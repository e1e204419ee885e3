t14: the top's clock and its port inputs, closed at the cause
=============================================================

Release 1.0 left the top open on setup at SS: -37.3 ps from ``scan_in[7]``
to ``u_lane3/scan_in[1]`` by the partitions' views and -16.6 ps on the
register port, and flat timing missed the register port (-19.2 ps), the
partitions' scan inputs (-12.5 ps) and the segment input (-1.9 ps). A
rebuild of 29d0957 in an empty build folder repeated these figures exactly.
We took each miss back to its cause, and the runs below are all on the
top's routed layout with flat timing, each judged before the next.

Causes
------

- **Scan flights in the functional mode.** The SDFH cells' Liberty has an SI
  setup and hold arc with no ``when`` beside the arcs conditioned on SE, and
  case analysis on ``scan_en`` does not remove it. So every ``scan_in`` pin
  to its first scan flop, and every last scan flop to its ``scan_out`` pin,
  was timed at 943 ps, and the old clock plan (the 60 ps aim and the
  balance buffer ``clkbalance_top826``) was built around those flights.
- **Reference against capture.** In the clean build's ``setup_slow.rpt`` the
  register port's input delay counts from ``u_port_lw0.skid_data[11]``,
  whose clock arrives at 566 ps late, and the capturing register
  ``u_registers.reg_rdata[14]`` has its clock at 489 ps early. The two share
  371 ps of tree, but an input delay on a reference pin gets no
  reconvergence credit, so the flight lost the 5% derate twice on the whole
  insertion delay (about 53 ps) and 24 ps of skew on top.
- **The read path.** ``reg_addr[1]`` ran through seven gates (285 ps) into
  the read-data register, and ``seg_valid`` reached the segment counter's
  enable.

Changes
-------

1. The functional mode cuts setup (not hold) on the scan-only flights at
   every level, and the shift mode times them in full. The proof is the scan
   proof of run ``t13``, which shows each final netlist equal to its RTL with
   ``scan_en`` at 0 and fails on a lane netlist with a scan input planted into
   a functional register. The partitions' timing views are written without
   the exception, so the top keeps those arcs for its shift mode.
2. The register port registers its request pins and takes the request one
   edge later, so the read multiplexer starts from flops. The segment
   counter counts a registered acceptance. ``reg_ack`` now comes in the
   second cycle after a request starts (the interface specification,
   Register port), and the testbench checks the new timing exactly.
3. The top's clock is a spine up the west channel (``flow/top/cts.tcl``): the
   tree builder builds the top's own registers' tree alone, then a root at
   the ``clk`` pin, a center buffer and a branch buffer for each partition
   and one for the top's tree carry the clock. Each partition's branch takes
   the root's or the center's net and the size that brings its mean arrival
   to the aim, and balance buffers on its ``clk`` pin make up the rest. The
   buffer that delayed the top's registers is gone.

The first three steps below all carry changes 1 and 2, so their register
port and segment input figures come from both.

.. list-table:: Flat timing of the top's routed layout (ps)
   :header-rows: 1

   * - Run
     - Change
     - Top mean SS / FF
     - Partitions' means from the top's, SS
     - Register port
     - Segment input
     - Worst port register to pins
   * - ``t12``
     - release 1.0
     - 548.4 / 264.7
     - -48.0 to -64.3
     - -19.2
     - -1.9
     - +1.5 (lw2)
   * - ``t14a``
     - spine, the top's tree and the compactor on one branch, aim 0
     - 470.7 / 236.0
     - +9.8 to +37.6
     - +117.2
     - +23.3
     - +39.4 (lw0)
   * - ``t14b``
     - the top's tree on a branch of its own, aim -15 ps
     - 485.5 / 247.0
     - -11.2 to +45.4
     - +96.1
     - +42.4
     - +52.6 (hdr)
   * - ``t14c``
     - a branch for each partition
     - 492.2 / 251.2
     - -34.9 to +26.9
     - +119.1
     - +57.0
     - +70.5 (lw3)
   * - ``t14d``
     - each branch from the root's or the center's net, balance buffers
     - 496.0 / 254.0
     - -20.8 to +32.3
     - +104.1
     - +33.5
     - +58.8 (lw3)
   * - ``t14e``
     - balance buffers beside the partition's pin, no branch left out
     - 481.0 / 243.5
     - -14.8 to +10.4
     - +116.2
     - +68.7
     - +73.0 (lw3)
   * - ``t14g``
     - spine nets named apart from their buffers, hold margin 15 ps
     - 483.9 / 245.3
     - -16.7 to +7.6
     - +102.8
     - +30.8
     - +69.4 (lw0)

In ``t14a`` the compactor, whose own tree is about 50 ps deeper than a
lane's, shared a branch with the top's tree and stood 37.6 ps after it. In
``t14b`` it shared one with lane 0, and in ``t14c`` lane 1, which stands next
to the center buffer, came 34.9 ps early even at the weakest branch size. So
``t14d`` lets each branch take the root's net as well as the center's, and
adds balance buffers on a pin that is still early. There the compactor hung
straight on the center's net and the buffer that the balance step then added
was placed at the center, 150 um from the pin, which made it 86 ps late in one
step. ``t14e`` keeps a branch buffer for every partition and places the
balance buffers beside the pin. The compactor then takes the root's net, a
BUFx4 branch and three balance buffers, and lane 1 one balance buffer.

The estimate of the clock tree stage puts the top's registers about 15 ps
later against the partitions than flat timing does (``t14a``: lanes -2 ps
from the top's mean at the stage and +9 to +18 ps in flat timing), so the
branches aim each partition 15 ps before the top's mean. At FF the
partitions stand -11.8 to -1.2 ps from the top's mean in ``t14e`` and -13.1
to -0.9 ps in ``t14g``.

Sign-off of the top's slack
---------------------------

``t14e`` gave SIGNOFF FAIL on hold in both modes, -53.5 ps at FF from
``scan_in[8]`` to ``u_compactor/scan_in[0]`` (-66.6 ps at SS), where flat timing and the flow found the flight
met. The sign-off's own extraction named the internal nodes of the spine's
nets ``clkspine_branch0:30`` and so on, and since each net had its driving
buffer's name, its timer read them as that buffer's pins (STA-1652) and left
the spine without wire delay. ``t14g`` names the nets ``clkspine_*_net``. The
sign-off then read setup +75.1 ps at SS and hold -0.4 ps at FF, from
``hdr_ready`` to ``u_port_hdr.out_valid``: its port budgets count from another
reference register than the flow's, so hold repair now keeps 15 ps in hand
as setup repair keeps 18. With that, ``signoff run --only
parasitics,slack,clocks`` on the top gave:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 51 s
   FAIL  slack        36 of 37 items passed, 51 s
           fail pending/setup/func/SS: nothing fails under the pending row aare_bin:slack:setup/func/SS: remove the row
   PASS  clocks       10 of 10 items passed, 98 s
   figures: period_ns=0.943 setup_slack_ns=0.039559 hold_slack_ns=0.005944

and the pending rows went. The hold margin costs the segment input 38 ps
of its flat slack (hold buffers on ``seg_data``), which still leaves
+30.8 ps. The partitions' constraints changed for the scan exception, and
both passed ``sdc``, ``constrained``, ``exceptions``, ``slack``, ``clocks`` and
``electrical`` on the rebuilt layouts: the lane at +39.5 ps and +8.1 ps,
the compactor at +32.8 ps and +10.9 ps. The whole sign-off of every level
is the release run that follows (``t15``).

What was not run here: the whole sign-off of any level, the netlist
simulations and the scan proof on these layouts. All of them are part of
the release run.
