r05: compactor routing at the offset banks' pin edges
=====================================================

After r02 the compactor's pins moved to the shared bus columns, each slice
now spans the halfway points between its record column and its neighbours',
and the hold budgets moved to the senders (r03). Detailed routing still
stopped with about 1,200 violations after 18 rounds, all at the banks' pin
edges on M4 and M5, while the lane, with the same two macros in the same
orientations, routes with none.

Our first guess was crowding in front of the pins, since the compactor's
logic presses against both sides of every bank pair. A keep-out of 3.24 um
in place of 1.08 um did not help, and it cost 11 um of height:

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Die
     - Violations after detailed routing
     - WNS (SS)
     - TNS (SS)
     - Hold WNS (FF)
   * - 1.08 um
     - 153.216 x 66.42 um
     - about 1,200 after 12 rounds (run stopped)
     - -106.9 ps at global route
     - -31,517 ps at global route
     - +4.0 ps at global route
   * - 3.24 um
     - 153.216 x 77.76 um
     - 2,324, and 2,575 after the ECO
     - -124.2 ps final
     - -27,925 ps final
     - +6.6 ps final

The keep-out went back to 1.08 um. The cause is still open: the lane shows
that the macros' LEF alone does not force the violations, and the next
things to try are the banks' distance from the M5 straps, the pin order of
the compactor's full 64-bit masks, and a pair of banks apart rather than
back to back.

The setup misses are unchanged by the keep-out. They run from ``rb_in``
into the input queues' clock-gate enables, whose clock comes about 140 ps
ahead of the registers' mean:

.. code-block:: text

   768.0 1024.9 ^ input external delay
    22.3 1056.6 ^ input1932/Y (BUFx12f_ASAP7_75t_SL)
    32.2 1088.8 ^ remap3028/Y (AND2x2_ASAP7_75t_SL)
   118.4 1061.4   clock network delay (propagated)
   -66.7  966.7   library setup time
  -124.2   slack (VIOLATED)

The tree had 24.6 ps of skew at a latency of 269 to 293 ps, and the hold
repair added about 2,800 buffers in all.

Not checked: sign-off, the shift mode, and any DRC deck beyond the router's
own check.
