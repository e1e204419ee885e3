r31: the compactor's metal-only ECO rehearsal, tapped on buffered copies
========================================================================

Release 1.5's rehearsal of the compactor's metal-only ECO (run record
``t30``) met every check but setup, at +12.0 ps against the 15 ps that a
level's sign-off holds. This run finds why and mends the ECO stage's
scripts. The release's routed lane and compactor are the bases, as in
``t30``, and nothing released changes.

Cause
-----

The worst path of the patched compactor is the base's worst path, from
``hdr_ready`` to ``u_header_queue.count[5]``. Two of its nets are inputs of
the patch, and each gained a load:

.. code-block:: text

   base       3    5.1458    0.0339    0.0292    0.7958 ^ _18865_/Y (OR2x2_ASAP7_75t_SL)
              6   17.5816    0.0614    0.0506    0.8463 ^ _18879_/Y (AND2x4_ASAP7_75t_L)
   patched    4    8.4204    0.0511    0.0356    0.8031 ^ _18865_/Y (OR2x2_ASAP7_75t_SL)
              7   25.0806    0.0841    0.0648    0.8679 ^ _18879_/Y (AND2x4_ASAP7_75t_L)

The patch cell that reads ``_09814_`` (the AND2x4's net) stands 6 um from
the gate, so the new pin and its wire explain about 1.5 fF of the 7.5 fF.
The rest is the route. The stage takes the wires off every net that it
touches and routes them again in a session where all other nets are held
fixed, so a tapped net of eight pins loses its own route and gets a new one
around the held wiring: ``_09814_`` ran from x = 10 to 41 um on M2 to M6,
and its extracted load went from 8.88 to 15.45 fF. The cost lands on the
base's own paths through that net, not on the patch.

Attempts
--------

1. A spare buffer beside a gate's output, as the stage already gives to a
   register's output that the patch reads from afar. Four more gate
   outputs took a buffer, but none of the two on the worst path had a free
   spare buffer nearer than half the way to its reader, and the figure
   stayed at +12.0 ps. This treats the patch's own wire, which was not the
   cause, and it was not kept.
2. The tap on a buffered copy. The difference script (``scripts/
   eco_difference.py``) keeps one base net for each function and used to
   prefer a gate's own output over a buffer's. Timing repair leaves a
   net's critical loads on the gate's own output and moves the others
   behind buffers, so the preference is now the other way round. The
   patch reads ``net1716``, behind ``rebuffer1716``, in place of
   ``_09814_``, which keeps its base route (8.89 fF). ``_09800_`` has no
   buffered copy and is still tapped; its load went from 3.34 to 8.72 fF.

Results
-------

``make LEVEL-metal-eco-signoff`` and ``make LEVEL-metal-eco-refusal`` at
3 threads, on copies of the release's routed partitions:

.. code-block:: text

   bin_compactor
   PASS  frozen       3 of 3 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  electrical   13 of 13 items passed, 357 s
   PASS  slack        36 of 36 items passed, 359 s
   figures: period_ns=0.943 setup_slack_ns=0.017177 hold_slack_ns=0.009243
   bin_compactor-metal-eco-refusal PASS: the stage refused at a reach of 2 um
   bin_lane
   PASS  frozen       3 of 3 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 337 s
   PASS  electrical   13 of 13 items passed, 398 s
   PASS  slack        36 of 36 items passed, 399 s
   figures: period_ns=0.943 setup_slack_ns=0.035804 hold_slack_ns=0.010289
   bin_lane-metal-eco-refusal PASS: the stage refused at a reach of 2 um

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t30`` (release 1.5)
     - attempt 1
     - attempt 2 (kept)
   * - compactor setup at SS
     - +12.0 ps
     - +12.0 ps
     - +17.2 ps
   * - compactor hold at FF
     - +7.5 ps
     - not read
     - +9.2 ps
   * - compactor spares used (buffers)
     - 42 (18)
     - 42 (18, 4 of them on gates)
     - 38 (14)
   * - compactor nets touched
     - 91
     - 91
     - 85
   * - lane setup at SS
     - +36.6 ps
     - not run
     - +35.8 ps
   * - lane hold at FF
     - +10.3 ps
     - not run
     - +10.3 ps
   * - lane spares used, nets touched
     - 32, 66
     - not run
     - 30, 60

Three of the compactor's cuts moved from a register's output, which the
stage buffers when the patch reads it from afar, to a repair buffer's
output, so the patch takes four spare buffers fewer.
The compactor's worst path is the same one, now short of the base by the
reroute of ``_09800_`` alone (+17.2 against +39.1 ps). The router and the
final check report no violation at either level.

What was not checked
--------------------

- The rehearsals ran on copies of the release's partitions; no top-level
  flat timing was run on the patched partitions.
- A tapped net without a buffered copy is still routed again in full. The
  route of a tapped net could keep its base wiring and gain a branch, but
  the stage routes touched nets as wholes.
