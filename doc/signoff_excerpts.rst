Sign-off excerpts
=================

These are short excerpts of the sign-off command's reports for release 1.4,
on the layouts that the hand-off holds. The figures are those of the release
run (``r27`` for the partitions, ``t27`` for the top) on commit 0e4008d, with
the spare cells in every level and ``scan_en`` timed in the shift mode. The
full reports are written under ``build/signoff_LEVEL/`` by ``make signoff``.

Verdicts
--------

.. code-block:: text

   bin_compactor: SIGNOFF PASS bin_compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   bin_lane: SIGNOFF PASS bin_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   aare_bin: SIGNOFF PASS aare_bin: 30 passed; not applicable: frozen, antenna, rebuilt, record

The release run recorded its figures (``--record``), so its record check
wrote ``runs/signoff.csv`` rather than compare with it. The release bars
(``make signoff-release``) then compared each level with those records
(run record "t27: the release run of 1.4").

``signoff/pending`` is empty.

Figures
-------

Power is sign-off's figure at TT on the testbench's sustained workload. It is
the cells' own power (internal, switching and leakage, the macros' Liberty
models included) plus the fixed estimates of the limits files for the
macros, 17.0 mW a lane and 20.0 mW in the compactor, so the macro figures
are estimates. The top's macro figure is the five partitions' totals, each
lane counted with 25.83 mW and the compactor with 31.32 mW. Hold slack is
the same in both modes at every level. Placed cells and cell area here are
the sign-off's and take in the spare cells and their tie cells.

.. list-table:: Sign-off figures, runs ``r27`` and ``t27``
   :header-rows: 1

   * - Figure
     - Lane
     - Compactor
     - Top
   * - setup, functional, SS / TT / FF (ps)
     - +38.0 / +118.0 / +147.3
     - +36.8 / +109.2 / +142.1
     - +57.8 / +172.8 / +232.2
   * - setup, shift, SS / TT / FF (ns)
     - +6.895 / +7.236 / +7.430
     - +6.183 / +6.760 / +7.086
     - +5.834 / +6.521 / +6.913
   * - hold, both modes, SS / TT / FF (ps)
     - +26.3 / +16.0 / +10.3
     - +22.6 / +16.2 / +9.4
     - +35.9 / +18.5 / +5.3
   * - power (mW)
     - 25.83
     - 31.32
     - 136.33 (chip)
   * - macros, with the fixed estimates (mW)
     - 22.76
     - 26.83
     - 134.66 (the partitions)
   * - clock, sequential, combinational (mW)
     - 1.34, 1.35, 0.38
     - 1.95, 1.58, 0.96
     - 0.73, 0.82, 0.12
   * - internal, switching, leakage (mW)
     - 7.10, 0.90, 0.84
     - 8.59, 1.69, 1.05
     - 1.16, 0.51, 0.01
   * - worst static drop
     - 0.34% (2.39 mV, VSS)
     - 0.53% (3.68 mV, VDD)
     - 0.80% (5.58 mV, VDD)
   * - placed cells with the spares, cell area
     - 28,319, 4,163.6 um2
     - 22,633, 4,631.0 um2
     - 7,711, 1,126.5 um2
   * - wire length (um)
     - 196,130
     - 182,953
     - 111,078
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 30 of 30, 20 of 20

Release 1.3 drew 135.76 mW with a worst drop of 0.79% at the top (run
``t23``).

Static drop
-----------

.. code-block:: text

   aare_bin       drop/VDD 0.79686 % (at most 2), 5.58 mV at u_compactor (86.631, 43.393)
   aare_bin       drop/VSS 0.67386 % (at most 2), 4.72 mV at u_compactor (86.631, 45.453)
   bin_compactor  drop/VDD 0.52643 % (at most 1), 3.68 mV at clkbuf_5_19__f_clk (143.748, 38.07)
   bin_compactor  drop/VSS 0.50729 % (at most 1), 3.55 mV at clkbuf_5_20__f_clk (143.748, 38.34)
   bin_lane       drop/VDD 0.32857 % (at most 1), 2.3 mV at g_bank[2].u_bank.u_macro (38.44, 33.888)
   bin_lane       drop/VSS 0.34171 % (at most 1), 2.39 mV at g_bank[3].u_bank.u_macro (114.758, 33.504)

Worst paths
-----------

.. code-block:: text

   setup at SS, functional mode
   bin_lane       +38.0 ps  u_setup.s3_y_slope[1] to u_setup.s4_edge_product[17]
   bin_compactor  +36.8 ps  u_pass_control.records[0] to u_pass_control.base[13]
   aare_bin       +57.8 ps  seg_valid to u_pass_control.credit[14]

   hold at FF, functional mode
   bin_lane       +10.3 ps  u_setup.head[271] to u_setup.head[183] (SI)
   bin_compactor  +9.4 ps   u_slice0.u_list_queue.out_data[54] to out_data[57] (SI)
   aare_bin       +5.3 ps   reg_wdata[8] to u_registers.request_wdata[8] (D)

None of these paths touches a memory, so none is an estimate. The top's
worst hold path is an input of the register port, whose minimum input
delay is 0 ps from the top registers' mean clock arrival; the partitions'
worst hold paths end at scan inputs.
The top's sign-off times the partitions by their Liberty views, not flat.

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

Scan enable
-----------

The shift mode now times ``scan_en`` from its port, and its crossings
check sees the lane index ``lane_id``, a static input, reach the D pins
through the scan mux; the lane's configuration lists that crossing in both
modes:

.. code-block:: text

   bin_lane       crossings static/lane_id 127 crossings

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
