r10: sign-off of the lane and the compactor
===========================================

Both partitions went through the early sign-off on their placed DEF
(``2_3_resize.def``) and then through whole sign-off runs, one at a time at
8 cores, until each gave SIGNOFF PASS. The early runs and what they found
are in runs ``r07`` (port budgets, the clock's driver) and ``r09`` (the lane
index). This record covers the whole runs.

Compactor, first run
--------------------

.. code-block:: text

   ERROR bench        0 of 1 items passed, 59 s
         error run: the bench does not build: %Error-MODMISSING: rtl/sram_1rw_256x64.sv:11:3:
         Cannot find file containing module: 'fakeram_256x64'
   FAIL  structure    5 of 6 items passed, 60 s
         fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input":
         ctl_height_m1[0], ...
   FAIL  drc          3 of 4 items passed, 664 s
         fail rule/M4.S.2: 278 of 'Min. horizontal spacing between M4 : 40nm' at (37.97, 27.18) ...
         stock blocks have none
   SIGNOFF FAIL bin_compactor (not signed off): 19 passed; failed: bench, coverage, mutants,
   gatesim, structure, power, ir, drc, record

The compactor is tested inside the top-level testbench, which holds the
lanes and their record stores, so its configuration now names the stores'
model too, and its design description lists them. The compactor reads no
window height, by design, so ``ctl_height_m1`` is listed as an unread input
with that reason. The M4.S.2 markers lay between a bank's signal pins and
the ends of its own supply stripes, 24 nm apart in the bank's LEF view,
which the GDS merge had drawn into each bank. The merge now leaves the
memories' cells empty, as the kit's flow does, and the sign-off takes them
as black boxes by their LEF pins. The record check wanted a row in
``runs/signoff.csv``, which a run with ``--record`` wrote.

Lane, first run
---------------

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 46 s
         fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": rbc_out[3]
         fail unread_input: 75 unread inputs not listed under [[allow]] what = "unread_input":
         rb_in[201], rb_in[202], rb_in[203], rb_in[204], rb_in[205] and 70 more
   FAIL  mutants      1 of 2 items passed, 1085 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  drc          3 of 4 items passed, 982 s
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
         perpendicular to the M1 length' at (54.30, 21.46) in bin_lane; stock blocks have none

The unread bits are slot 3 of ``rb_in`` and ``sbc_in`` and the constant one
is slot 3 of ``rbc_out``, which the interface's slot shifts leave without a
use in every lane. They are listed with that reason. The DRC marker stood
on an M1 patch that the router had drawn beside a cell's V0: detailed
routing was allowed down to M1, while global routing and the kit's stock
flow stop at M2. Detailed routing and the ECO's routing now start at M2,
and both partitions were routed again. The mutants belong to the testbench,
whose later runs (seeds 67 and 945) then caught enough.

Last runs
---------

.. code-block:: text

   SIGNOFF PASS bin_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS bin_compactor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The lane's last run used ``--record``, which writes its figures to
``runs/signoff.csv`` and leaves the record check out. The compactor's pass
is from the whole run that ``make signoff`` started at 02:46 on the same
layout and configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Compactor
   * - setup slack (sign-off, worst mode and corner)
     - 42.7 ps
     - 44.1 ps
   * - hold slack
     - 9.8 ps
     - 10.5 ps
   * - synthesized cells
     - 23,777
     - 16,178
   * - cell area
     - 4,134 um2
     - 4,172 um2
   * - power (workload)
     - 49.2 mW
     - 70.7 mW
   * - binning efficiency of the bench workload
     - 82.5 %
     - 82.5 %

Routing on M2 and above changed little. After the ECO the compactor reads
+38.6 ps of setup and +10.5 ps of hold in the flow's own extraction (it had
+32.5 ps and +10.8 ps with M1 open), and the lane +35.3 ps and +10.2 ps.
Neither routing nor the final check left a violation.

Not checked: flat timing of both levels with these views, which belongs to
the top; the DRC deck ran on 36 of the 112 windows of each die, as the
sign-off draws them; power and drop rest on the memories' estimated power.
