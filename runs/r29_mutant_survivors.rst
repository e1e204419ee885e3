r29: the six mutant survivors of release 1.4
============================================

The sign-off's mutant check (``signoff run --only lock,design,bench,mutants``,
4 threads) ran again at every level on a copy of commit c01e85f, whose
bench is release 1.4's. The top's run had no survivor, and the lane and the
compactor left the six that release 1.4 lists, with the same numbers:

.. code-block:: text

   bin_lane       survivor 2 (all): rtl/lane_readout.sv:142: u_readout.scan_on stuck at 0 in '!scan_on',
                    in the logic of u_readout.scatter_on
                  survivor 28 (all): rtl/lane_setup.sv:322: u_setup.s2_entry[3] inverted (Yosys's $dff, pin Q,
                    bit 3 of 16)
                  survivor 94 (control): rtl/lane_bank.sv:39: g_bank[0].u_pipe.rst_n stuck at 1 in
                    'if (!rst_n) begin', in the logic of g_bank[3].u_pipe.ren
   bin_compactor  survivor 21 (all): rtl/cmp_scan.sv:193: u_scan.write_header[0] stuck at 1 in
                    'write_valid && write_header[k]', in the logic of u_scan.offset_write
                  survivor 90 (control): rtl/cmp_scatter_slice.sv:182: u_pass_control.record_pop[2] stuck at 1
                    in 'record_pop && head_record[63]', in the logic of u_slice2.u_offset_bank1.ren
                  survivor 107 (control): rtl/cmp_scan.sv:82: 'head_kind[k] == KIND_TILE' stuck at 1 in
                    'tiles_ready && head_valid[k] && (head_kind[k] == KIND_TILE)', in the logic of
                    u_scan.tiles_ready

Lane 28 is now killed by a new bench that the sign-off's mutant check
runs. The other five change nothing at the binner's ports and stay listed
with their arguments.

Lane 28 and the entry bench
---------------------------

Lane 28 moves the first-row estimate's fraction by one step, so for some
segments that enter the window from a side a lane starts one row later or
one row earlier. The records and their order stay the same, since the rows
above the true first record have none in the window. What moves is the
cycle without a record that the walker spends on the extra row, at the
start of the walk or after it, and with it every store write of the walk
down by one cycle. The latency bench sees this at the record stores' enable
pins, which the sign-off's bench may not look at.

The new bench (``tb/aare_entry_tb.sv``) sees the same shift at the ports,
through ``RECORDS``, which counts the records written to the stores. The
specification fixes each lane's write cycles for a segment sent into an
idle binner: the first record of lane k in cycle 9 + k when the start row
has a record, a cycle for every record, one cycle for every visited row
without one, and one more when a walk down ends early (Walkers, First row
and Latency). The bench computes those cycles from the reference model's
``start_row`` and ``bin_segment``. How many edges a lane's write takes to
reach ``RECORDS`` is not specified, so the bench measures it first with a
one-record segment in each lane (5, 6, 7 and 8 edges for lanes 0 to 3).
It then sends each of 17 entering segments once for every take edge from
the first write to the last one and checks the count at that edge. The
segments are the 16 of the latency bench whose first write in some lane a
single step of the fraction moves, two from each side in each lane, and
one ordinary entry from the left. Every pass ends with ``PASS_END``, and its
pass-end header must count the records of the model, as must the
list-write beats.

On the design:

.. code-block:: text

   entry steps: RECORDS held at 156 take edges of 17 entering segments, 0 of them off the walk
   entry steps: each lane's writes reach RECORDS 5, 6, 7 and 8 edges later
   entry_steps: 3 passes, 1447 list-write beats, 12581 cycles
   BENCH PASS

A copy of the RTL with lane 28 made by hand (bit 3 of ``s2_entry``
inverted) failed first. In the sign-off's own mutant run the same eight of
the 16 step entries fail, one from each side in each lane (run record r20
found eight on the latency bench too, two in each lane), and the mutant is
caught:

.. code-block:: text

   28,all,caught,aare_entry_tb.test=entry_steps,"rtl/lane_setup.sv:322: u_setup.s2_entry[3] inverted (...)"

   ERROR cycle 3340: (548, 3525) -> (-685, 798): RECORDS counts 1 records 14 edges after it is accepted,
     the walk gives 0 (first writes of lanes 0 to 3 in cycles 10, 10, 11, 12)
   ERROR cycle 6300: (-457, 3593) -> (1733, 6024): RECORDS counts 11 records 20 edges after it is accepted,
     the walk gives 10 (first writes of lanes 0 to 3 in cycles 9, 10, 11, 13)
   ERROR cycle 11171: (15697, 13960) -> (16432, 11076): RECORDS counts 10 records 20 edges after it is
     accepted, the walk gives 9 (first writes of lanes 0 to 3 in cycles 9, 10, 11, 13)
   entry steps: RECORDS held at 156 take edges of 17 entering segments, 8 of them off the walk
   BENCH FAIL: 8 errors in test entry_steps

In all eight a lane starts at the row of its first record instead of the
row without one above it, so it writes a cycle before the walk's cycle and
``RECORDS`` counts one record more than the model at that edge. With no
mutant on, the run passes in the mutant check as on the RTL (0.55 s of CPU
on the sign-off's model, against 0.27 s in a plain build), and every run
of the top-level bench still passes.

Where the bench stands
~~~~~~~~~~~~~~~~~~~~~~

The check was first written as a case of ``+test=edge`` in the top-level
bench, where it killed the hand-made mutant in the same way. That bench is
in the sign-off's lock, though (``tb/aare_bin_tb.sv`` is one of the locked
copies), and it already has the twelve runs that a bench may have, so the
case moved into a bench of its own. Every level's configuration lists it
as an extra bench with one run, ``+test=entry_steps``, and the design
descriptions are unchanged. The sign-off counts an extra bench in its
mutant check but not at a release, so a release run will list lane 28
again until the case can join the top-level bench. ``scripts/run_bench.sh``
builds and runs the new bench too.

The five that stay
------------------

Each of the five was checked again against the RTL of commit 4df77aa,
which is that of release 1.4, and each argument of run records r16 and r20
still holds. None of them can
change what the binner shows at its ports, so no test at the ports can
catch them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the ports never show it
   * - lane 2
     - the scatter ends on its end item while a scan is still on
     - a lane scans and scatters at once only if the top sends one command
       while the other runs, and it never does: a scatter command follows
       the compactor's scan-done, and a scan command follows pass-done
   * - lane 94
     - bank 3's read enable not cleared by reset
     - at most one extra read, in the first reset cycle; the add stage and
       the readout use the read data only behind their own valid bits,
       which reset clears, and the next real read replaces it
   * - compactor 21
     - lane 0's running slot also written into the offset field of a tile
       without a header
     - each write is masked to that tile's field, the scatter reads only
       tiles with records, and the same pass's scan wrote those first
   * - compactor 90
     - slice 2's offset bank 1 read in cycles without a record pop
     - a read changes no stored word, and the slot logic uses the read data
       only in the cycle after a pop, which read it again
   * - compactor 107
     - lane 1's queue head taken as a tile whatever its kind
     - every lane sends W x ceil(H / 4) tiles before its end item, so lane
       1's head never holds an end item while the others hold tiles

Lane 94 and compactor 90 only waste an SRAM read. An assertion that a
bank is read only when a request needs its word would catch them. That is
a plain efficiency rule that the RTL is meant to keep, because each memory
port's clock runs only in the cycles in which its enable is high (the
specification, section Test), so a wasted read costs the macro a clock
edge. Such an assertion has to look inside the design, though, and the
sign-off's bench may not reach inside the design under test (``signoff
help function``, bench), which is why run record r11 moved its probe out
of that bench. No assertion of that kind can therefore run in the
sign-off's mutant check, and both stay listed. No new equivalence proof
was run. The proofs of run record r20 stand: they found the differences
only at macro pins or under command sequences that the top never sends,
and the proofs of the whole binner ran out of their budget.

Before and after
----------------

Every level ran on a copy of c01e85f before and at 4df77aa after, and each
level drew the same mutants both times. The top's run has no survivor
either way.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - lane
     - all
     - 28 of 30 (1 equivalent, 1 set aside), survivors 2 and 28
     - 29 of 30 (1 equivalent, 1 set aside), survivor 2
   * - lane
     - control
     - 19 of 20 (4 equivalent), survivor 94
     - 19 of 20 (4 equivalent), survivor 94
   * - compactor
     - all
     - 29 of 30, survivor 21
     - 29 of 30, survivor 21
   * - compactor
     - control
     - 18 of 20, survivors 90 and 107
     - 18 of 20, survivors 90 and 107
   * - top
     - all
     - 30 of 30 (1 equivalent)
     - 30 of 30 (1 equivalent)
   * - top
     - control
     - 20 of 20 (1 equivalent, 2 set aside)
     - 20 of 20 (1 equivalent, 2 set aside)

The sign-off also gives the lane's figure by the top-level bench alone,
which is what binds at a release. It stays at 28 of 30 (93.3%), as before.

Commands
--------

.. code-block:: text

   signoff run signoff/LEVEL.toml -j 4 --only lock,design,bench,mutants --out BUILD/so_LEVEL
   scripts/run_bench.sh

Not run
-------

The runs of this record checked the RTL alone. The sign-off's gate-level
bench (``gatesim``) and coverage were not run with the new bench.
``scripts/run_bench.sh`` ran once at 4df77aa, and every run of the
top-level bench, the entry bench (0.19 s of CPU) and the latency bench
passed, the latency figures unchanged (first record in cycle 12, 13 for
the sweep, list-write beat in cycle 10). The delays from
a lane's store write to ``RECORDS`` are measured on the design under test,
so a shift that moved every store write and its count together would
pass this bench, and the first latency table stays the latency bench's
check. No equivalence proof was run for the five survivors that stay.
