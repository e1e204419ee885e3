Sign-off excerpts
=================

These are short excerpts of the sign-off command's reports for release
1.6, on the layouts that the hand-off holds. The figures are those of the
release run (``r36`` for the partitions, ``t36`` for the top) on commit
384d0da. The full reports are written under ``build/signoff_LEVEL/`` by
``make signoff``.

Verdicts
--------

.. code-block:: text

   bin_compactor: SIGNOFF PASS bin_compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   bin_lane: SIGNOFF PASS bin_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   aare_bin: SIGNOFF PASS aare_bin: 30 passed; not applicable: frozen, antenna, rebuilt, record

The release run recorded its figures (``--record``), so its record check
wrote ``runs/signoff.csv`` rather than compare with it. The release bars
(``make signoff-release``) then compared each level with those records
(run record "t36: the release run of 1.6").

``signoff/pending`` lists the binning rate on closed paths, a row of the
project's own that no sign-off check reads.

Figures
-------

Power is sign-off's figure at TT on the testbench's sustained workload. It is
the cells' own power (internal, switching and leakage, the macros' Liberty
models included) plus the fixed estimates of the limits files for the
macros, 17.0 mW a lane and 20.0 mW in the compactor, so the macro figures
are estimates. The top's macro figure is the five partitions' totals, each
lane counted with 25.87 mW and the compactor with 31.32 mW. Hold slack is
the same in both modes at every level. Placed cells and cell area here are
the sign-off's and take in the spare cells and their tie cells.

.. list-table:: Sign-off figures, runs ``r36`` and ``t36``
   :header-rows: 1

   * - Figure
     - Lane
     - Compactor
     - Top
   * - setup, functional, SS / TT / FF (ps)
     - +23.3 / +99.5 / +134.8
     - +39.1 / +103.8 / +135.1
     - +42.6 / +163.2 / +223.0
   * - setup, shift, SS / TT / FF (ns)
     - +6.672 / +7.094 / +7.318
     - +6.193 / +6.770 / +7.092
     - +5.479 / +6.296 / +6.740
   * - hold, both modes, SS / TT / FF (ps)
     - +23.3 / +14.9 / +10.2
     - +22.6 / +17.1 / +9.3
     - +22.6 / +15.7 / +11.0
   * - power (mW)
     - 25.87
     - 31.32
     - 136.47 (chip)
   * - macros, with the fixed estimates (mW)
     - 22.76
     - 26.84
     - 134.82 (the partitions)
   * - clock, sequential, combinational (mW)
     - 1.39, 1.35, 0.37
     - 1.95, 1.57, 0.96
     - 0.73, 0.83, 0.09
   * - internal, switching, leakage (mW)
     - 7.14, 0.90, 0.83
     - 8.58, 1.69, 1.04
     - 1.16, 0.49, 0.01
   * - worst static drop
     - 0.34% (2.39 mV, VSS)
     - 0.53% (3.68 mV, VDD)
     - 0.80% (5.58 mV, VDD)
   * - placed cells with the spares, cell area
     - 27,944, 4,144.4 um2
     - 22,382, 4,621.7 um2
     - 6,920, 1,076.2 um2
   * - wire length (um)
     - 196,538
     - 182,554
     - 111,259
   * - mutants caught, all and control
     - 29 of 30, 18 of 20 (28 of 30 at a release)
     - 29 of 30, 18 of 20
     - 30 of 30, 20 of 20

Against release 1.5.1 (runs ``r34`` and ``t34``) the top gained 10.4 ps
of setup at SS (+32.2 ps) and lost 1.2 ps of hold at FF (+12.2 ps), and
the lane's clock draws 1.39 mW against 1.11 mW, because its tree has 488
clock buffers against 283 (run record r35). The lane lost 0.22 ns of
shift-mode setup (+6.896 ns) and the top gained 0.11 ns (+5.370 ns). The
compactor's layout and timing are release 1.5.1's. Release 1.5.1 drew
135.31 mW (run ``t34``), release 1.5 136.45 mW (run ``t30``), release 1.4
136.33 mW with a worst drop of 0.80% at the top (run ``t27``), release 1.3
135.76 mW (run ``t23``).

Static drop
-----------

.. code-block:: text

   aare_bin       drop/VDD 0.79686 % (at most 2), 5.58 mV at u_compactor (86.631, 43.393)
   aare_bin       drop/VSS 0.67371 % (at most 2), 4.72 mV at u_compactor (86.631, 45.453)
   bin_compactor  drop/VDD 0.52629 % (at most 1), 3.68 mV at clkbuf_5_19__f_clk (143.748, 38.07)
   bin_compactor  drop/VSS 0.52386 % (at most 1), 3.67 mV at clkbuf_leaf_69_clk (143.748, 36.72)
   bin_lane       drop/VDD 0.32857 % (at most 1), 2.3 mV at g_bank[2].u_bank.u_macro (38.44, 33.888)
   bin_lane       drop/VSS 0.34171 % (at most 1), 2.39 mV at g_bank[3].u_bank.u_macro (114.758, 33.504)

Worst paths
-----------

.. code-block:: text

   setup at SS, functional mode
   bin_lane       +23.3 ps  u_setup.s1_ye[1] to u_setup.s2_last_end (D)
   bin_compactor  +39.1 ps  hdr_ready to u_header_queue.count[5] (D)
   aare_bin       +42.6 ps  lw1_ready to u_port_lw1.u_gate_skid.u_icg (ENA)

   hold at FF, functional mode
   bin_lane       +10.2 ps  g_walker[1].u_walker.edge_step[2] to g_walker[1].u_walker.edge_step[13] (SI)
   bin_compactor  +9.3 ps   rb_in[111] to g_lane[1].u_input_queue.g_entry[0].value[44] (D)
   aare_bin       +11.0 ps  u_input_queue.g_entry[3].data[58] to u_input_queue.input_entry[31] (SI)

None of these paths touches a memory, so none is an estimate. Three of
them start at an input port, whose delay counts from the register that
stands for the mean clock arrival, and the lane's and the top's worst hold
paths end at scan inputs. The lane's worst setup path ends at the register
where flat timing finds the whole design's worst setup
(``u_lane3/u_setup.s2_last_end``, run ``t36``).
The top's sign-off times the partitions by their Liberty views, not flat.

Mutants
-------

.. code-block:: text

   bin_lane       all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
                  control: 90 % (at least 70), 18 of 20 caught (4 others proved equivalent)
           note: survivor 2 (all): rtl/lane_readout.sv:177: u_readout.scan_on stuck at 0 in '!scan_on', in the logic of u_readout.scatter_on
           note: survivor 94 (control): rtl/lane_bank.sv:39: g_bank[0].u_pipe.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of g_bank[3].u_pipe.ren
           note: survivor 112 (control): rtl/lane_row.sv:70: 'col_high <= 10'sd0' stuck at 0, in the logic of g_walker[0].u_walker.u_row.one_col
   bin_compactor  all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
                  control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
           note: survivor 21 (all): rtl/cmp_scan.sv:193: u_scan.write_header[0] stuck at 1 in 'write_valid && write_header[k]', in the logic of u_scan.offset_write
           note: survivor 90 (control): rtl/cmp_scatter_slice.sv:182: u_pass_control.record_pop[2] stuck at 1 in 'record_pop && head_record[63]', in the logic of u_slice2.u_offset_bank1.ren
           note: survivor 107 (control): rtl/cmp_scan.sv:82: 'head_kind[k] == KIND_TILE' stuck at 1 in 'tiles_ready && head_valid[k] && (head_kind[k] == KIND_TILE)', in the logic of u_scan.tiles_ready
   aare_bin       all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
                  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 2 set aside)

Lane mutant 28 is caught by the entry bench, which the sign-off runs as an
extra bench in this recorded run; the release bars count the top-level
bench alone and list it again (run record r29). Lane control mutant 112
also survives the lane bench's ``side_rows`` run, which was added after
the release commit, in a repeated mutant run of the lane (run record t36).
The other survivors are not caught by any bench either.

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

   PASS  crossings    5 of 5 items passed
           note: listed with a reason, and not verified: other/scan_in

The functional mode cuts setup on the scan-only flights, which makes the
partitions' scan inputs asynchronous to the sign-off at the top. The top's
configuration lists them as a crossing of that mode, with the scan proof as
its reason; the check takes such an entry on its reason and does not
verify it.
