r24: the metal-only ECO stage, rehearsed on the lane and the compactor
======================================================================

Release 1.4 puts clusters of spare cells into every level, so that a fault
found after tape-out costs a change of the metal layers alone. This run
rehearses the stage that makes such a change (``eco/metal.mk``) on the
routed lane and compactor of this build, each with a control fix of
realistic size. The fixes are patches in ``eco/metal/``; ``rtl/`` and the
levels' layouts stay as they are, and nothing of this run is released.

The changes
-----------

Both fixes turn conditions that the protocol never allows into a sticky
fault flag that a host can read. In the field such a flag is what tells a
driver bug from a silicon fault, and it is the kind of change that comes up
late, once the first boards run real software. Each flag is set by its
conditions, cleared at a defined point and shown on an existing output, so
that synthesis keeps it.

.. list-table::
   :header-rows: 1

   * - Level
     - Set by
     - Cleared by
     - Seen at
   * - lane (``bin_lane_fault.patch``)
     - an undefined broadcast command (7), a scan or scatter command
       before the counter banks are cleared or while the readout still
       runs, a credit beyond the compactor queue's depth
     - a configuration command
     - bit 0 of each end item on the lane's record-bus slot
   * - compactor (``bin_compactor_fault.patch``)
     - a lane's end item with bit 0 set, at the head register of its input
       queue, or a scan command while the scatter runs
     - the pass-end header as it leaves
     - bit 59 of the pass-end header, reserved until now

Every run of the bench (``scripts/run_bench.sh``, 13 runs) passes on a copy
of the project with both patches applied, so the flags stay clear in normal
traffic. No run sets them: a test of the flags would come with the RTL
change proper.

The stage
---------

1. The patch is applied to a copy of ``rtl/``, which is synthesized with
   the release's script.
2. ``scripts/eco_difference.py`` simulates the routed base's DEF and the new
   netlist on 8,192 random patterns of the same ports, register states and
   macro outputs, and compares every register's next state and clock
   enable, output and macro input. From each changed register and each new
   one it walks the new netlist back. A net stops the walk where its values
   equal a base net's or their complement (a cut), or where they are a
   function of at most four base nets that the patterns fix (a table; at
   most eight for a changed register, whose own old D net is tried first).
   The SMT solver (z3) then proves each cut and each table over all source
   values; a table also has to show that no unseen row can occur. What fails
   is walked through, and the rest of the new netlist's gates join the
   patch.
3. The patch is resynthesized for area onto the spares' masters alone
   (``tools/eco_patch_synth.tcl``), with a plain flop for the spare scan
   flop.
4. ``scripts/eco_spares.py`` proves the resynthesized patch at every
   changed sink and new register's next state against the new netlist, then
   gives each cell the nearest free spare of its type to a target: the mean
   of its base connections (a net by its driver, a sink by its register) and
   of its neighbours in the patch. The flop goes first and takes the clock
   net of the nearest register on the ungated clock. A register output that
   the patch reads more than 10 um away goes through a spare buffer, the
   nearest free one to the register. A cell with no free spare of its type
   within 45 um stops the stage with exit code 3. A changed register's D pin
   (or the first pin of the hold buffer chain in front of it) moves onto the
   patch's output; where the patch does not read the old net and that net
   has no other load, the old driver is taken off it instead.
5. ``flow/eco_metal.tcl`` rewires the routed database (the spares' and tie
   nets' dont_touch is lifted for the edit and put back) and takes the
   touched nets' wires off. ``flow/eco_metal_route.tcl`` reads that DEF in a
   scratch session, turns every other net into special wiring of the same
   shapes, and routes the touched nets. ``scripts/eco_splice.py`` copies
   their wires into the rewired DEF and fails if any other net differs from
   the base. ``flow/eco_metal_final.tcl`` runs the router's check, extracts
   and writes the netlist, DEF and database, and the GDS is merged from that
   DEF. Nothing is refilled or placed.

Each level takes about 25 s to the patch, 10 s to the rewiring and 60 s
through the layout, with the GDS.

Results
-------

The first bases were this build's lane and compactor at merge 34c2432,
with the spare cells (lane 15 clusters, compactor 16). The rehearsals then
ran again, unchanged, on the bases of commit 95fdb6a, whose only difference
is the tie nets' names (below, Second rehearsal); every figure of the table
came out the same in both, and the last two rows are the second's. Slack "own" is the layout
tool's extraction at the stage's ends; the sign-off column is
``signoff run --only frozen,equiv,slack,electrical``. Distances are
Manhattan, between cell centres, from a cell's target to its spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Compactor
   * - changed registers, new registers
     - 1 (``g_slot[0].slot_payload[0]``), 1
     - 1 (``u_header_queue.hdr_data[59]``), 1
   * - patch inputs (cuts, tables, gates of the new netlist)
     - 21 (11, 4, 6)
     - 26 (11, 6, 6)
   * - patch cells after resynthesis
     - 21 and 1 flop: 6 INV, 2 NAND2, 6 NOR2, 5 AOI21, 2 OAI21
     - 23 and 1 flop: 4 INV, 4 NAND2, 8 NOR2, 3 AOI21, 4 OAI21
   * - spare buffers on far register outputs
     - 10
     - 18
   * - spares used, mean and largest distance
     - 32, 18.7 um, 42.1 um (a buffer; logic 33.0 um)
     - 42, 16.3 um, 30.8 um (a buffer; logic 26.6 um)
   * - nets touched and routed, other nets changed
     - 66, 0
     - 91, 0
   * - wire of the touched nets, before and after
     - 238.7 um, 1,211.4 um (972.7 um added)
     - 811.9 um, 2,107.5 um (1,295.6 um added)
   * - router's violations, final check's
     - 0, 0
     - 0, 0
   * - setup at SS, own, before and after
     - +31.0, +30.4 ps
     - +11.7, +6.2 ps
   * - hold at FF, own, before and after
     - +10.5, +10.5 ps
     - +9.6, +9.6 ps
   * - sign-off slack, after (setup, hold)
     - +37.1, +10.3 ps: pass
     - +17.3, +9.4 ps: pass
   * - sign-off electrical
     - pass (13 of 13)
     - pass (13 of 13)
   * - sign-off equiv, frozen, first bases
     - error: the netlist can't be read (below)
     - error: the netlist can't be read (below)
   * - sign-off equiv, frozen, second bases
     - pass, pass: 0 cells added, removed, resized or moved, 66 nets
       rerouted
     - pass, pass: 0 cells added, removed, resized or moved, 91 nets
       rerouted

The sign-off runs are in ``build/bin_lane_metal_eco/signoff`` and
``build/bin_compactor_metal_eco/signoff``. The bases' own sign-off slack
stands in the release run's record (``runs/signoff.csv``).

What failed in the first rehearsal and why
------------------------------------------

**equiv and frozen can't read the netlists.** Both checks stopped before they
judged anything, on the base's DEF as well as on the ECO's:

.. code-block:: text

   ERROR equiv  error run: yosys exited with 1: .../layout/final.v:98857: ERROR: Cannot add
         cell `\spare_00_tie_0' because a signal with the same name was already created
   ERROR frozen error run: yosys exited with 1: .../frozen/start.v:126992: ERROR: Cannot add
         cell `\spare_00_tie_0' because a signal with the same name was already created

Each spare tie cell has the name of the net that it drives
(``spare_NN_tie_J``). Verilog gives a module's instances and nets one name
space, so the netlist that the sign-off writes from the DEF is not legal
Verilog. The fault lies in the spare cells' names, not in the sign-off
command or in this stage, and every level's own equiv, rtl and structure
checks meet it too. The tie nets need names of their own (for example
``spare_NN_tienet_J``). The stage finds free spares by the tie cells that
drive their inputs, not by the nets' names, so it takes such a rename
unchanged. To see past the fault, both checks were run on
copies of the base's and the ECO's DEF in which only the tie nets were
renamed (``build/probe_tienet``; a diagnosis, not a sign-off). There they
pass on both levels: equiv proves every output, register, clock, reset and
macro input equal to the changed RTL's synthesis (lane 4,626 registers,
compactor 8,682, the spare flops among them), and frozen finds no change in
the base layers, pins or outline, with ``nets_rerouted`` 66 and 91, the
touched nets exactly. The spare cells need no ``except`` entry, since
no cell is added, moved or resized.

**The compactor's first fix missed setup by 281 ps.** In a dry run on
stand-in spares (decap cells of a copy of the base swapped for spare
cells), the compactor's flag read the lanes' end items at the ``rb_in``
ports. Their 469 ps of input delay left 400 ps for eight spare gates
spread over 130 um of the partition. The fix reads the items at the head
registers of the input queues instead, a register away from the ports.

**Then the head registers slowed the scan.** The patch loaded the output of
each queue's head register bit 0, which also starts the compactor's
critical path through ``u_scan.total``: own setup went from +11.7 to
-7.7 ps. A spare buffer for every register output that the patch reads
more than 10 um away brought it to +6.2 ps, at the cost of 18 spare buffers
and 520 um more wire. The buffers are the nearest free ones, so some stand
14 to 31 um from their register; a buffer beside the register would do more.

**The router moved nets it was not given.** On the compactor dry run,
detailed routing of the touched nets alone changed 67 other nets. Neither
dont_touch nor the router's options hold them, so the stage now routes in a
scratch session where every other net is special wiring, and splices the
result back (sign-off's ``nets_rerouted`` then equals the touched nets).

Second rehearsal
----------------

The tie nets now end in ``_net`` (commit 244d82c), and the rehearsals ran
again on the bases of commit 95fdb6a with ``make LEVEL-metal-eco-signoff``
and ``make LEVEL-metal-eco-refusal`` at 4 threads. Those bases' final DEFs
and timing views are byte for byte the ones that release 1.4's run
(``t27``/``r27``) built from a clean clone. The patches, the
difference, the spares taken, their distances, the touched nets and the
wire came out as in the first rehearsal, cell for cell. The whole
``signoff run --only frozen,equiv,slack,electrical`` passed on both
levels:

.. code-block:: text

   bin_lane
   PASS  frozen       3 of 3 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 206 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1]
   PASS  electrical   13 of 13 items passed, 352 s
   PASS  slack        36 of 36 items passed, 352 s
   figures: period_ns=0.943 setup_slack_ns=0.037148 hold_slack_ns=0.010314
   bin_compactor
   PASS  frozen       3 of 3 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  electrical   13 of 13 items passed, 358 s
   PASS  slack        36 of 36 items passed, 359 s
   figures: period_ns=0.943 setup_slack_ns=0.017261 hold_slack_ns=0.009416

``frozen`` kept ``base_layers``, ``pins`` and ``outline`` and counted
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at
0 on both levels, with ``nets_rerouted`` 66 (lane) and 91 (compactor), the
touched nets. ``equiv`` compared with the scan enable at 0 and the scan
outputs left out, as the levels' own sign-off does. No ``except`` entry was
needed. The compactor's setup after the change, +17.3 ps, stays above the
15 ps that a level's sign-off holds, by 2.3 ps.

Refusal check
-------------

``make LEVEL-metal-eco-refusal`` runs the mapping with a reach of 2 um and
passes only when the stage exits with code 3 and a refusal. It passed on
both levels. Run with a reach of 45 um it fails, as it should:

.. code-block:: text

   refused: patch cell r_0$_SDFF_PP0_ needs a spare dff within 2 um of (65.5, 23.5) um,
   and the nearest free one lies 10.9 um away
   bin_lane-metal-eco-refusal PASS: the stage refused at a reach of 2 um
   bin_lane-metal-eco-refusal FAIL: exit 0 at a reach of 45 um, no refusal

Not done
--------

- A rehearsal is judged by the four sign-off items above, not by a whole
  sign-off run of the changed level.
- The spare flop stays outside the scan chains, so the new flags are not
  tested by scan.
- Only registers' D pins are rewired as sinks; a change of an output port,
  a macro input or a clock enable stops the stage with a message.
- The stage was rehearsed on the partitions alone, not at the top, and the
  top's flat timing was not run on the changed partitions.
- The tables and cuts rest on random patterns to be found; a function that
  the patterns miss is walked through rather than proved wrong, which costs
  cells but not correctness.
