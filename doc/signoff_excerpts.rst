Sign-off excerpts
=================

These are short excerpts of the sign-off command's reports for release 1.3,
on the layouts that the hand-off holds. The figures are those of the release
run (``r23`` for the partitions, ``t23`` for the top), which rebuilds the
layouts of the run record "r22: release 1.3, the header queue folded in and
the fixes" unchanged. Release 1.3 builds every level from RTL with the header
queue in the compactor's own RTL, so there is no ECO level: the compactor is
signed off as ``bin_compactor`` and the top as ``aare_bin``. The full
reports are written under ``build/signoff_LEVEL/`` by ``make signoff``.

Verdicts
--------

.. code-block:: text

   bin_compactor: SIGNOFF PASS bin_compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   bin_lane: SIGNOFF PASS bin_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   aare_bin: SIGNOFF PASS aare_bin: 30 passed; not applicable: frozen, antenna, rebuilt, record

The release run recorded its figures (``--record``), so its record check
wrote ``runs/signoff.csv`` rather than compare with it. The release bars
(``make signoff-release``) then compared each level with those records
(run record "t23: the release run of 1.3").

``signoff/pending`` is empty.

Figures
-------

Power is sign-off's figure at TT on the testbench's sustained workload. It is
the cells' own power (internal, switching and leakage, the macros' Liberty
models included) plus the fixed estimates of the limits files for the
macros, 17.0 mW a lane and 20.0 mW in the compactor, so the macro figures
are estimates. The top's macro figure is the five partitions' totals, each
lane counted with 25.78 mW and the compactor with 30.95 mW. Hold slack is
the same in both modes at every level.

.. list-table:: Sign-off figures, runs ``r23`` and ``t23``
   :header-rows: 1

   * - Figure
     - Lane
     - Compactor
     - Top
   * - setup, functional, SS / TT / FF (ps)
     - +39.2 / +100.0 / +133.3
     - +52.8 / +124.3 / +153.8
     - +31.8 / +159.0 / +222.4
   * - setup, shift, SS / TT / FF (ns)
     - +7.132 / +7.363 / +7.489
     - +7.454 / +7.605 / +7.687
     - +7.377 / +7.572 / +7.680
   * - hold, both modes, SS / TT / FF (ps)
     - +24.7 / +15.3 / +9.9
     - +24.7 / +18.9 / +11.8
     - +44.2 / +25.5 / +14.7
   * - power (mW)
     - 25.78
     - 30.95
     - 135.76 (chip)
   * - macros, with the fixed estimates (mW)
     - 22.76
     - 26.83
     - 134.08 (the partitions)
   * - clock, sequential, combinational (mW)
     - 1.30, 1.35, 0.37
     - 1.60, 1.57, 0.95
     - 0.74, 0.82, 0.12
   * - internal, switching, leakage (mW)
     - 7.05, 0.90, 0.83
     - 8.27, 1.63, 1.04
     - 1.17, 0.50, 0.01
   * - worst static drop
     - 0.34% (2.39 mV, VSS)
     - 0.50% (3.48 mV, VSS)
     - 0.79% (5.51 mV, VDD)
   * - placed cells, cell area
     - 27,528, 4,095.7 um2
     - 22,040, 4,563.1 um2
     - 7,589, 1,113.1 um2
   * - wire length (um)
     - 193,227
     - 181,832
     - 113,498
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 30 of 30, 20 of 20

In release 1.2, before the macros' clocks were gated by their enables, the
chip drew 269.5 mW and the top's worst drop was 1.80% (run ``t19``).

Static drop
-----------

.. code-block:: text

   aare_bin       drop/VDD 0.78757 % (at most 2), 5.51 mV at u_compactor (86.631, 43.393)
   aare_bin       drop/VSS 0.66571 % (at most 2), 4.66 mV at u_compactor (86.631, 45.453)
   bin_compactor  drop/VDD 0.45357 % (at most 1), 3.17 mV at clkbuf_leaf_20_clk
   bin_compactor  drop/VSS 0.49657 % (at most 1), 3.48 mV at rebuffer2576
   bin_lane       drop/VDD 0.32857 % (at most 1), 2.3 mV at g_bank[2].u_bank.u_macro
   bin_lane       drop/VSS 0.34186 % (at most 1), 2.39 mV at g_bank[3].u_bank.u_macro

Worst paths
-----------

.. code-block:: text

   setup at SS, functional mode
   bin_lane       +39.2 ps  rst_n to rst_q
   bin_compactor  +52.8 ps  u_scan.total[1] to u_scan.total[15]
   aare_bin       +31.8 ps  hdr_ready to u_port_hdr.u_gate_skid.u_icg (ENA)

   hold at FF, functional mode
   bin_lane       +9.9 ps   u_setup.head[271] to u_setup.head[272] (SI)
   bin_compactor  +11.8 ps  u_scan.column[2] to u_scan.column[3] (SI)
   aare_bin       +14.7 ps  u_port_lw2.skid_data[36] to u_port_lw2.out_data[43] (SI)

The lane's worst setup path is its reset input, which keeps the budgets'
input delay of 667 ps and runs through two delay cells and its input buffer
to the reset register. The compactor's runs along the scan unit's running
total. None of these paths touches a memory, so none is an estimate. The top's worst setup path runs
from ``hdr_ready`` to the enable of the header port stage's clock gate,
timed from the register that the sign-off takes for the mean arrival of the
top's registers. The top's sign-off times the partitions by their Liberty
views, not flat. Every level's worst hold path ends at a scan input.

Mutants
-------

.. code-block:: text

   bin_lane       all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
                  control: 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
           note: survivor 2 (all): rtl/lane_readout.sv:142: u_readout.scan_on stuck at 0 in '!scan_on', in the logic of u_readout.scatter_on
           note: survivor 28 (all): rtl/lane_setup.sv:322: u_setup.s2_entry[3] inverted (Yosys's $dff, pin Q, bit 3 of 16)
           note: survivor 94 (control): rtl/lane_bank.sv:39: g_bank[0].u_pipe.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of g_bank[3].u_pipe.ren
   bin_compactor  all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
                  control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
           note: survivor 21 (all): rtl/cmp_scan.sv:193: u_scan.write_header[0] stuck at 1 in 'write_valid && write_header[k]', in the logic of u_scan.offset_write
           note: survivor 90 (control): rtl/cmp_scatter_slice.sv:182: u_pass_control.record_pop[2] stuck at 1 in 'record_pop && head_record[63]', in the logic of u_slice2.u_offset_bank1.ren
           note: survivor 107 (control): rtl/cmp_scan.sv:82: 'head_kind[k] == KIND_TILE' stuck at 1 in 'tiles_ready && head_valid[k] && (head_kind[k] == KIND_TILE)', in the logic of u_scan.tiles_ready
   aare_bin       all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
                  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 2 set aside)

The three survivors of each partition are not caught by the testbench yet.

Scan inputs
-----------

.. code-block:: text

   PASS  crossings    3 of 3 items passed
           note: listed with a reason, and not verified: other/scan_in

The functional mode cuts setup on the scan-only flights, which makes the
partitions' scan inputs asynchronous to the sign-off at the top. The top's
configuration lists them as a crossing of that mode, with the scan proof as
its reason; the check takes such an entry on its reason and does not
verify it.
