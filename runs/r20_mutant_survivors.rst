r20: the survivors put to exact cycles and to the prover
========================================================

The sign-off's mutant check (``signoff run --only bench,mutants``, 4
threads) ran again at every level on commit 07ddfdd, the bench of r16
included, and left the same eight survivors as r16's last table:

.. code-block:: text

   bin_lane       survivor 2 (all): rtl/lane_readout.sv:142: u_readout.scan_on stuck at 0 in '!scan_on'
                  survivor 28 (all): rtl/lane_setup.sv:322: u_setup.s2_entry[3] inverted
                  survivor 94 (control): rtl/lane_bank.sv:39: g_bank[0].u_pipe.rst_n stuck at 1 in
                    'if (!rst_n) begin', in the logic of g_bank[3].u_pipe.ren
                  survivor 108 (control): rtl/lane_walker.sv:457: the value after
                    'next_valid <= new_next_valid;' inverted in 'next_valid <= 1'b0;'
   bin_compactor  survivor 21 (all): rtl/cmp_scan.sv:193: u_scan.write_header[0] stuck at 1
                  survivor 90 (control): rtl/cmp_scatter_slice.sv:182: record_pop[2] stuck at 1 in
                    'record_pop && head_record[63]', in the logic of u_slice2.u_offset_bank1.ren
                  survivor 107 (control): rtl/cmp_scan.sv:82: 'head_kind[k] == KIND_TILE' stuck at 1
   aare_bin       survivor 92 (control): rtl/cmp_pass_control.sv:69: 'ctl_cmd == 2'd1' stuck at 1,
                    in the logic of u_compactor.u_pass_control.width_m1

Lane 28 now fails the latency bench, and lane 108 fails ``+test=edge``.
The other six were proved against the RTL and none came out equivalent.
Each gave a difference at its partition's pins, and four of those lie only
at an SRAM macro's pins or need inputs that the top never sends. Those
stand on their arguments.

Lane 28 and the first-row estimate
----------------------------------

Lane 28 moves the first-row estimate's fraction by one step. The latency
bench held a segment to cycle 12 only outside a margin below a lane-3 row,
because the specification gave the estimate's purpose and not its
arithmetic, so no exact cycle could be predicted from it. Every change of
the start row that the mutant makes falls inside that margin.

The specification now gives the estimate exactly (Binning, First row), the
cycles of the walk (one a record, one for a row without a record in the
window, one more when a walk down ends early at a row right of the
window) and the first record of lane k in cycle 9 + k (Latency). The
reference package computes the start row (``start_row``) and each lane's
first store write (``first_write_cycle``), and the latency bench now holds
the first store write of every lane, walker 0 or 1, to that cycle, and a
lane that should write nothing to no write. The margin is gone. To the 123
entering segments we added 16 whose first write in some lane moves when
the estimate's fraction moves by one step, from the left and from the
right, found by a search over the model's arithmetic. The bench checks
that each of them still lies on such a step. Note that the rule was
written into the specification from the setup stage as built, so the
exact check holds the RTL to a written rule but does not show that the
rule was the better choice.

.. code-block:: text

   RTL:            entering segments: 139 of 139 held to the model's cycle in every lane, 14 written in lane 3 after cycle 12
   final netlists: entering segments: 139 of 139 held to the model's cycle in every lane, 14 written in lane 3 after cycle 12
   lane 28:        ERROR: (-457, 3593) -> (1733, 6024): first store write of lane 3 in cycle 12, the model gives cycle 13
                   ERROR: 8 entering segments missed the model's cycle

The lane-28 run used the sign-off's own mutated lane netlist in all four
lanes, selected with ``+signoff_mutant=28`` and built with ``NETLIST``
defined; with no mutant selected the same build passes. Eight of the 16
new segments fail on it, two in each lane. The planted fault of the
sign-off configuration (two more register stages on the store enables)
still fails ``make latency-netlist`` with "the bound is 13".

The sign-off's mutant check runs only ``aare_bin_tb``, which sees the
ports, so lane 28 stays a survivor there. ``+test=edge`` has a port-level
entry test (r16), but its twin method holds segments to cycle 12 and does
not reach the entries that lane 28 moves.

Lane 108, a different mutant than argued
----------------------------------------

r16 argued lane 108 as walker 1's ``next_valid`` reset to 1. The sign-off's
mutated netlist shows another change: outside reset, walker 1's
``next_valid`` takes the complement of its next value. The register feeds
only the bubble load after a walk down that ends early, which now waits a
cycle for ``next_valid`` to toggle back. The proof below found the
difference at a counter bank's read enable, and the argument of r16 does
not apply.

A new case of ``+test=edge`` (``walker_timing``) sends the walk
(-2000, 0) to (4000, 6000) in an 8 x 64 window, which leaves the right edge
in every lane with rows above its start still to visit, once alone and
once behind a two-record lane-3 segment that keeps lane 3's walker 0 busy,
so that lane 3 takes it on walker 1. The specification's walk rules hold
for every walker, the two records use a bank that the walk's first
records do not, and lane 3 ends last as the top sees it, so ``BIN_CYCLES``
must count the same for both.

.. code-block:: text

   design:    edge: BIN_CYCLES counts 13 cycles for the walk on walker 0 and on walker 1
   lane 108:  ERROR cycle 7585: edge: BIN_CYCLES counts 14 cycles for (-2000, 0) -> (4000, 6000) on lane 3's
              walker 1 behind (1546, 868) -> (1992, 918), and 13 for it alone

Proofs
------

Each mutant is a patch in ``tests/cases/mutants``, made by hand after the
sign-off's description. Where the description left the instance open we
read it from the sign-off's mutated netlist: compactor 107 is lane 1's
tile kind (r16 said lane 3). ``make mutant-proof-NAME`` applies the patch
to a copy of the RTL, synthesizes it and proves the netlist against the
untouched RTL of the partition, as the CI proof does, from the reset held
8 cycles (the new ``EQUIV_RESET`` of the equivalence job). A partition's
inputs are free there, so an argument that rests on what the top sends is
put to ``make mutant-top-proof-NAME``, which proves against the RTL of the
whole binner with every partition in it. The SRAM macros are black boxes
in both, compared at their pins. The prover's lines are in
``tools/README.rst``, section Mutant proofs of run r20.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Partition proof
     - Whole binner
     - Outcome
   * - lane 2
     - differs at ``rb_out[66]`` in frame 382 (173 s)
     - undecided after 1,800 s
     - argument stands
   * - lane 94
     - differs only at bank 3's read enable pin, in frame 4 (77 s)
     - not run (the macro is a box there too)
     - argument stands
   * - lane 108
     - differs at bank 0's read enable pin in frame 368 (186 s)
     - not run
     - killed by ``+test=edge``
   * - compactor 21
     - differs at offset bank 0 of slice 0, its write enable first, in
       frame 1890 (1,327 s); 272 points differ, and the 16 that the
       prover names are all pins of that macro
     - not run (the macro is a box there too)
     - argument stands
   * - compactor 90
     - differs only at slice 2's offset bank 1 read enable pin, in frame
       4 (42 s)
     - not run (the macro is a box there too)
     - argument stands
   * - compactor 107
     - differs at ``rbc_out[0]`` in frame 26 (68 s)
     - undecided after 1,800 s, twice (reset alone, and with the
       registers that no reset sets chosen after it)
     - argument stands
   * - top 92
     - differs at offset bank 0's write address pins in frame 67 (721 s)
     - undecided after 1,800 s
     - argument stands

The partition proofs agree with the arguments as far as they reach.
Lanes 94 and the compactor's 21 and 90 change only what an SRAM macro is
asked to do: a read in the reset, reads without a record, writes into
fields that nothing reads. The prover sees a macro only at its pins, so it
can show that the difference stops there but not that the macro's output
is never used, which the arguments of r16 give. Lane 2, compactor 107 and
top 92 differ at a partition's pins under command sequences that the top
never sends. Their mutations act only while a lane scans and scatters at
once, while lane 1's queue head holds an end item and the others hold
tiles, and when the width changes between a pass's scan and scatter
commands, and the partition's free inputs can bring each of these about.
The proofs of the whole binner, which would settle them, ran out of the
budget.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - r16
     - r20
   * - lane 28
     - alive inside the latency bench's margin
     - killed by the latency bench; a survivor of the sign-off's check
   * - lane 108
     - argued equivalent (for another change)
     - killed by ``+test=edge``
   * - lane 2, 94; compactor 21, 90, 107; top 92
     - argued equivalent
     - proofs give differences at the partitions' pins only; arguments
       stand

The release run of 1.2 (``r19``/``t19``) ran the sign-off's mutant check
on this bench and left these survivors; lane 108 is gone, and the top's
run has none:

.. code-block:: text

   bin_lane           28 of 30 (all), 19 of 20 (control); survivors 2, 28 (all), 94 (control)
   bin_compactor_eco  29 of 30 (all), 18 of 20 (control); survivors 21 (all), 90, 107 (control)
   aare_bin_eco       30 of 30 (all), 20 of 20 (control)

Commands
--------

.. code-block:: text

   make -j2 THREADS=4 all && make THREADS=4 aare_bin-final
   signoff run signoff/LEVEL.toml --only bench,mutants -j 4 --out BUILD/so_LEVEL
   scripts/run_bench.sh
   make latency-netlist
   make mutant-proof-NAME THREADS=4
   make mutant-top-proof-NAME THREADS=4

Not run
-------

The runs of this record did not include the sign-off's gate-level bench
(``gatesim``) with the new ``+test=edge`` case, and ``make
latency-netlist`` ran on netlists built from commit 07ddfdd; the release
run of 1.2 (``r19``/``t19``) then ran both, on its own netlists, and both
passed. The model's
early end of a walk down is reached by no segment of the latency bench
before its first record. The comment of the entry test in
``+test=edge`` still names the latency bench's margin, which is gone.
