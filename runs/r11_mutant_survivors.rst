r11: the survivors of the partitions' and the top's mutant runs
===============================================================

The sign-off runs of ``r10`` and ``t09`` left ten mutants alive: five in the
lane (2, 17, 30, 93, 105), four in the compactor (21, 90, 102, 107) and one
in the top's run (92, in the compactor's pass controller). Each got a test,
or an argument from the RTL that no test at the ports can tell it apart.
Lane 17 and lane 30 stay survivors of the sign-off's mutant run. Every
kill below was seen on a copy of the RTL with the mutation made by
hand, and each new run passes on the design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - lane 17
     - constant 1021 read as 1005 in the first-row estimate of setup
     - survives in the sign-off; caught by the latency bench only, where
       60 entering segments have their first store write in cycle 13
       where the latency table gives 12
   * - compactor 102
     - the header queue's head is free whenever ``hdr_ready`` is high
     - killed by ``+test=full``: after a stall, the third of twelve
       waiting headers leaves a cycle late
   * - lane 30
     - bit 3 of the first-row estimate inverted
     - survives (see below)
   * - lane 2, compactor 21, 90, 107, top 92, lane 93, 105
     - see below
     - equivalent at the ports

Lane mutant 17 is caught only by timing at the record store pins, which
the sign-off's testbench may not reach, since it sees the design at its
ports alone. The check first stood in that testbench as a run of its own
with a probe bound into the lane, which the sign-off's design check
refused. It now stands in the latency bench, which the sign-off's mutant
run does not use, so in the sign-off lane 17 is a survivor again. The
latency bench checks every segment that enters the window from the left
against the cycle of the latency table, with a margin of 6 u plus
depth / 128 plus height / 2048 below a lane-3 row edge, where only the
bound of 13 cycles applies. The specification gives the estimate's
purpose but not its allowed error, so that margin is the bench's own
choice, about twice the estimate's rounding. On the RTL 12 of 123 such
segments start a row early, all inside it. With lane 17 made by hand in
a copy of the RTL, 60 of them write in cycle 13 outside the margin and
the latency bench fails, while all 12 runs of the sign-off's testbench
pass.

The header drain stalls ``hdr_ready`` until the scan stops on a full
header queue, then checks that the waiting headers leave one a cycle. It
opens ``+test=full``, whose remaining traffic runs with receivers that
raise ready only while valid is high. With compactor 102 made by hand, ``+test=full``
fails and the other 11 runs pass.

Survivor
--------

Lane mutant 30 moves the first-row estimate by one step of its 13-bit
fraction (up to 16 u). Early, it stays inside the margin above. Late, it
changes only the order of a segment's records in its lane's store, which
the specification leaves free. It stays alive.

Equivalent mutants
------------------

- Lane 2 (``lane_readout.sv``, ``scan_on`` taken as 0 in the scatter
  enable) differs only with a scan and a scatter both active in one lane.
  A scatter command follows the compactor's scan-done, which needs an end
  item at every queue head, and the end item clears ``scan_on`` as it
  issues; a scan command follows pass-done, which needs every scatter end
  item popped, and that clears ``scatter_on``.
- Compactor 21 (``cmp_scan.sv``, header bit 0 taken as 1 in the offset
  write) also writes the running slot into lane 0's offset bank for empty
  tiles with no header. Each write is masked to its tile's field, and the
  scatter reads only tiles with records, which the same pass's scan wrote
  first.
- Compactor 90 (``cmp_scatter_slice.sv``, slice 2 bank 1 read without a
  pop) adds reads in cycles without a record. A read changes no stored
  word, and the read data is used only in the cycle after a pop, which
  reads again.
- Compactor 107 (``cmp_scan.sv``, one lane's tile kind not checked)
  differs only when one queue head holds an end item while the others hold
  tiles. Every lane sends the same number of tiles, W times the lane's row
  count, before its end item, so that cannot happen.
- Top 92 (``cmp_pass_control.sv``, the window width also loaded at the
  scatter command) reloads the same value, since the top changes
  ``ctl_width_m1`` only when it issues a configuration in the start state.
- Lane 93 (bank 3's read enable without reset) can be high for one cycle
  in reset. The only effect is the macro's output register, which the add
  and readout stages use two cycles after a read, behind their own reset
  valid bits.
- Lane 105 (walker 1's ``next_valid`` reset to 1) feeds only the bubble
  load, which also needs ``busy``; ``busy`` resets low and rises at a take,
  which loads ``next_valid`` anyway. The top's run proved the same change
  equivalent in walker 0.

The full-window scan
--------------------

The latency bench times the scan of a full-window fill at the compactor's
ports: the 1,024 steps issue in 1,024 cycles (``fill_scan_issue_cycles``),
and the pipeline fill adds 14 (``fill_scan_fill_cycles``), which with the
span gives the 1,038 cycles of ``SCAN_CYCLES`` in ``+test=fill``. A span
above 1,024 cycles fails the latency bench. The figures are the same on
the RTL and on the netlists that the build then held, simulated with
``NETLIST`` defined as ``make latency-netlist`` does.

Only the fill is held to that span. In the latency bench's pass of 40 wide
entering segments, 188 headers, the scan issued its 1,024 steps over
1,068 cycles. Up to four headers enter the header queue in a step and one
leaves a cycle, so the scan waits for room during bursts. The
specification's sentence on the scan time names only a pass with more
than 1,024 headers, and it stays open whether it should also allow for
such bursts.
