r16: the survivors of the release run's mutant checks
=====================================================

The sign-off of run ``t15`` passed its mutant checks at every level and
left twelve mutants alive: six in the lane (2, 16, 28 of the draw "all",
94, 108, 112 of "control"), three in the compactor (21 of "all", 90 and 107
of "control") and three in the top's run (27 of "all", 92 and 94 of
"control"). Seven of them are mutants that r11 already handled under the
same or an earlier number. Each of the twelve was made by hand in a copy of
the RTL outside the repository and run through the 12 runs of the
sign-off's testbench, once with the registers starting at 0 and once at 1.
Four are now killed by ``+test=edge``, seven are equivalent at the ports
and one survives.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - lane 16 (r11: lane 17)
     - constant 1021 read as 1005 in the first-row estimate of setup
     - killed by ``+test=edge``, entry timing (below)
   * - lane 112
     - walker 0 never jumps from the downward walk to the rows above its
       start
     - killed by ``+test=edge``, walks that leave the window's right edge
   * - top 94
     - lane 2, walker 0: a row right of the window always ends the
       segment
     - killed by ``+test=edge``, the same walks
   * - top 27
     - lane 0, walker 0: bit 2 of the next column read as 1 where a
       waiting crossing checks for room
     - killed by ``+test=edge``, a flat row of the same pass
   * - lane 28 (as r11's lane 30)
     - bit 3 of the normalized entry distance inverted in setup
     - survives (see below)
   * - lane 2, lane 94 (r11: 93), lane 108 (r11: 105), compactor 21, 90,
       107, top 92
     - see below
     - equivalent at the ports

Lines printed by the testbench on the mutated copies, where the design
passes every run:

.. code-block:: text

   lane 16:  ERROR cycle 5869: edge: (-40, 636) -> (180, 2836) enters 12 u below a lane-3 row,
             RECORDS counts 6 and 7 of its 8 records 20 and 21 edges after it is accepted, but all
             of its twin's after 21
   lane 112: ERROR cycle 20876: edge, right side walks: the pass never ended
   top 94:   ERROR cycle 5069: a chain of 1 passes (37 records, 53 headers in its first pass) matches
             no run of the 3 pending segments
               tile (2, 0) backdrop 0, expected 1
   top 27:   ERROR cycle 5071: a chain of 1 passes (37 records, 55 headers in its first pass) matches
             no run of the 3 pending segments
               tile (4, 4) backdrop 1, expected 2

In every case ``+test=edge`` is the only run that fails, and the other 11
pass.

New tests in ``+test=edge``
---------------------------

The first new pass has a window of 8 x 64 tiles. Two long segments enter
it from the left, leave its right edge going down and end seven or eight
rows lower. For the first one, every lane's walk meets a row right of the
window while the rows above its start, with their crossings into tile
(r, 0), are still to be visited. Each segment is sent into an idle binner,
so it lands on walker 0 of every lane. With lane 112 walker 0 stays on that row and the pass never
ends. With top 94 lane 2 ends the segment there and the crossings of rows
2 and 6 are lost.

The same pass holds the segment (10, 1024) to (910, 1025), whose row 4
is crossed at its top edge and whose records in columns 0 to 2 have no
height. The first record with height is in column 3, so tile (4, 4) takes
the crossing, three columns short of the window's last one. Top 27 reads
column 3 as 7 there, finds no room for the crossing and drops it. The
mutant's other effect, a crossing written into tile W outside the window
where W - 1 has bit 2 clear, has no test of its own.

Entry timing
------------

Lane 16 moves only the timing of a segment's first record, which r11 could
see at the record store pins alone. The new test sees it at the ports. A
segment enters the window from the left 12, 14 or 16 u below a lane-3 row
and a twin 100 u below it. The twin's records lie in the same rows and
columns (the model checks that), and the first latency table holds both to
cycle 12, so every lane must write them in the same cycles. Lane 3 writes
the last of the eight records, so the test sends the twin into an idle
binner until ``RECORDS`` holds all eight at the take edge of a read (21
edges after the acceptance on the RTL). Each entering segment must then
show fewer than eight at 20 edges and all eight at 21. The entries lie
outside the latency bench's margin for the estimate, which comes to 10 u
here. With lane 16 lane 3 starts one row early for the entries at 12 and
14 u, and its records are counted one edge late. The entry at 16 u still
passes on the mutant.

The test rests on that margin, which is the bench's own choice, about
twice the estimate's rounding, since the specification gives the
estimate's purpose but not its allowed error.

Survivor
--------

Lane 28 changes the normalized entry distance by 8 in at least 32,768, so
the estimate's fraction moves by at most one step plus 1/4,096 of its
value. The estimate takes 1/256 off the fraction and 3 u off the row edge,
so the mutant can't move the start below the first row with a tile in the
window. It can start one row early, a cycle late, for entries in a band
of at most 3 u plus 1/256 and 1/4,096 of the entry's depth and 1/2,048 of
the height below a lane-3 row. That band lies inside the margin above, and
the bound of 13 cycles still holds there, so no test that keeps the
margin can tell the mutant from the design. The latency bench, built on the
mutated copy, passes and finds the same 12 of its 123 entering segments
written in cycle 13 as on the design, all inside the margin (lane 16 there
gives 60 errors). Lane 28 stays alive, as r11's lane 30 did.

Equivalent mutants
------------------

The arguments of r11 were checked again against the RTL of ``t15`` and
still hold. Top 92 and the compactor's three are the same mutants.

- Lane 2 (``lane_readout.sv``, ``scan_on`` taken as 0 where the scatter
  ends) differs only with a scan and a scatter both active in one lane. A
  scatter command follows the compactor's scan-done, which needs an end
  item at every queue head, and the end item clears ``scan_on`` as it
  issues. A scan command follows pass-done, which needs every scatter end
  item popped, and that clears ``scatter_on``.
- Lane 94 (bank 3's read enable without reset) can be high in the first
  cycle of a reset and so reload the macro's output register once. The add
  stage and the readout use that register only two cycles after a read
  enable that their own valid bits follow, and those bits are reset.
- Lane 108 (walker 1's ``next_valid`` reset to 1) feeds only the bubble
  load, which also needs ``busy``. ``busy`` resets low and rises only at a
  take, which loads ``next_valid`` in the same cycle. The top's run proved
  the same change equivalent in lane 0's walker 0 (its mutant 100).
- Compactor 21 (``cmp_scan.sv``, header bit 0 taken as 1 in the offset
  write) also writes the running slot into lane 0's offset bank for empty
  tiles with no header. Each write is masked to its own tile's field, and
  the scatter reads only tiles with records, which the same pass's scan
  wrote first. The scan's writes end before the scatter starts, so the
  extra writes never meet a slot write-back.
- Compactor 90 (``cmp_scatter_slice.sv``, slice 2 bank 1 read without a
  pop) adds reads in cycles without a record. A read changes no stored
  word, and the read data is used only in the cycle after a pop, which
  reads again.
- Compactor 107 (``cmp_scan.sv``, lane 3's tile kind not checked in a
  scan step) differs only when lane 3's queue head holds an end item while
  the other heads hold tiles. Every lane sends W times ceil(H / 4) tiles
  before its end item, so that can't happen.
- Top 92 (``cmp_pass_control.sv``, the window width also loaded at the
  scatter command) reloads the same value, since the top changes
  ``ctl_width_m1`` only when it issues a configuration in the start state,
  and a scatter command always follows the scan command of its pass.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Survivors of ``t15``
     - Killed here
     - Equivalent
     - Alive
   * - lane
     - 6
     - 2 (16, 112)
     - 3 (2, 94, 108)
     - 1 (28)
   * - compactor
     - 3
     - 0
     - 3 (21, 90, 107)
     - 0
   * - top
     - 3
     - 2 (27, 94)
     - 1 (92)
     - 0

On the design every bench run passes, ``+test=edge`` in 0.34 s of CPU
against 0.31 s before, and the latency bench passes unchanged.

Sign-off's mutant check on the new bench
----------------------------------------

After release 1.1 was tagged, ``signoff run --only bench,mutants`` ran at
each level on the same build with the new bench (5 threads each):

.. code-block:: text

   bin_lane       93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
                  90 % (at least 70), 18 of 20 caught (4 others proved equivalent)
                  survivors 2, 28 (all), 94, 108 (control)
   bin_compactor  96.667 % (at least 85), 29 of 30 caught
                  90 % (at least 70), 18 of 20 caught
                  survivors 21 (all), 90, 107 (control)
   aare_bin       100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
                  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
                  survivor 92 (control)

Every bench run passed at every level. The four kills hold in the
sign-off's own draw, and the survivors left are the seven equivalent
mutants and lane 28.

Not run
-------

The bench was run on the RTL alone here, not on the netlists; the
sign-off's gate-level bench (``gatesim``) has not run with the new tests.
The equivalent mutants rest on the arguments above, not on a proof, and
the twelve mutants were made by hand after the sign-off's descriptions,
not taken from its mutated netlists. Release 1.1 carries the bench without
these tests.
