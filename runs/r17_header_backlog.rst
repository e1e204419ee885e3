r17: header backlog of the scan
===============================

The frozen compactor's header queue holds 16 entries, takes up to four
headers in a scan step (one per lane row) and sends one a cycle. The scan
takes a step only while the queue's occupancy plus the headers of the step
still in the scan's second stage is at most D - 4, where D is the queue's
depth. A burst
of headers in the same columns of a band therefore stalls the scan, as in
review finding R29, where a pass of 188 headers took 1,068 cycles for its
1,024 steps. This run measures that backlog on every pass of the workload,
the latency bench, the edge run and new dense passes, so that the deeper
queue can be sized from it. The header queue ECO then chose 32 entries, and
the last sections check the rule at both depths in simulation.

Method
------

For every pass the reference model counts the tile and span headers of
each scan step in scan order. The backlog after a step is the queue's
occupancy in the next cycle plus the step's own headers, that is the
headers issued up to the step less those that have left the queue. We take
its peak over the steps that another step follows, since only those can
hold a step up. With ``hdr_ready`` high a pass then scans without a stall
exactly when the peak is at most D - 4, so the least depth that scans a
pass in its step count is its peak plus 4. Put another way, every run of
n >= 2 steps that another step follows may issue at most n + D - 6
headers, and each cycle of a stall lowers the backlog by one. The model
gives the peak with an unbounded queue and the stall cycles of the rule for
D = 16, 24, 32, 48 and 64.

On the RTL the benches see each scan step on the compactor's credit
outputs, as the latency bench already did, and each header at the top's
port, whose fields give its step. The top-level bench does this only with
``SCAN_PROBES``, which neither its netlist runs nor the sign-off's set. The
measured span and backlog equal the model's for a queue of 16 on all 49
passes below, 28 of which stall, and also on every other pass of the
sign-off's runs that keeps ``hdr_ready`` high. The pass at the bound scans
in 1,024 cycles and each pass one header over it in 1,025, so the rule
holds as stated. A run of headers that ends with the scan's last step holds
nothing up, because the end items leave without the room test.

The bench was at commit ``1f590ad`` of the ``bench`` branch, on the RTL of
``07ddfdd``, which that branch leaves unchanged. The cases were written and
the passes run with::

   make header-cases SIM_THREADS=1
   make header-backlog SIM_THREADS=1

Lines of ``make header-backlog`` for the R29 pass:

.. code-block:: text

   scan of pass 5, model: 1024 steps, 188 headers, backlog peak 23 at step 138, stall cycles
     44/12/0/0/0 for depths 16/24/32/48/64
   scan of pass 5: measured 1024 steps over 1068 cycles, 188 headers, backlog peak 15 at step 134;
     model with a queue of 16: 1024 steps over 1068 cycles, backlog peak 15 at step 134

New cases
---------

The edge run plays four files of ``tests/cases`` after its corner passes,
and ``+test=headers`` plays them alone. The reference model writes them
(``tb/aare_header_cases.sv``). Each file states its passes' figures, and
the bench fails when the model no longer gives them, which was seen once on
a copy with one peak changed. All passes use the full window and keep every
lane under 256 records, so no store fills.

- ``header_r29.txt`` holds the R29 pass, segments 81 to 120 of the latency
  bench's entering sweep.
- ``header_shapes.txt`` holds filled shapes whose edges run through the
  whole window height: bars one tile wide edge to edge (``bars``), leaning
  bars (``leaning``), tall triangles (``wedges``) and thin vertical strokes
  one a column (``strokes``).
- ``header_glyphs.txt`` holds glyphs of about 10 x 12 px at an advance of
  12 px, one line of text a tile row: four full-width lines in one band
  (``paragraph``), sixteen short lines over four bands (``page``) and two
  columns of eight lines (``columns``).
- ``header_bound.txt`` holds a pass at the bound for 16 entries, with ten
  steps of two headers and a burst of three steps of four and one of two,
  and two passes with one header more in either run. ``make header-cases
  DEPTH=N`` writes it for another depth. It is the only file that depends
  on the depth, so it states the depth and each pass's stall cycles, and
  the bench fails when either differs from the model. The depth check was
  seen to fail with the file for 32 entries under a model of 16.

Results
-------

.. list-table:: Header load per pass, from the model (stall cycles by depth)
   :header-rows: 1

   * - Passes
     - Window
     - Headers
     - Backlog peak (step)
     - 16
     - 24
     - 32
     - 48
     - 64
   * - workload 1
     - 64 x 64
     - 1,035
     - 34 (934)
     - 58
     - 19
     - 6
     - 0
     - 0
   * - workload 2 to 6
     - 64 x 64
     - 1,215 to 1,271
     - 222 to 261 (933 to 974)
     - 210 to 266
     - 202 to 241
     - 194 to 233
     - 178 to 217
     - 162 to 201
   * - latency 5, R29
     - 64 x 64
     - 188
     - 23 (138)
     - 44
     - 12
     - 0
     - 0
     - 0
   * - latency, six others
     - 64 x 64
     - 2 to 112
     - 1 to 10
     - 0
     - 0
     - 0
     - 0
     - 0
   * - edge 1
     - 64 x 64
     - 280
     - 15 (255)
     - 4
     - 0
     - 0
     - 0
     - 0
   * - edge 3 to 10, reciprocal tables
     - 16 x 16
     - 88 to 95
     - 38 to 39
     - 26 to 27
     - 18 to 19
     - 10 to 11
     - 0
     - 0
   * - edge 11, right side walks
     - 8 x 64
     - 55
     - 21 (39)
     - 9
     - 1
     - 0
     - 0
     - 0
   * - edge 24 and 25, corner passes
     - 40 x 12
     - 75
     - 13
     - 1
     - 0
     - 0
     - 0
     - 0
   * - edge, fourteen others
     - 20 x 12 to 64 x 64
     - 7 to 57
     - 3 to 8
     - 0
     - 0
     - 0
     - 0
     - 0
   * - bars
     - 64 x 64
     - 896
     - 44 (23)
     - 512
     - 384
     - 256
     - 0
     - 0
   * - leaning
     - 64 x 64
     - 720
     - 30 (28)
     - 280
     - 152
     - 24
     - 0
     - 0
   * - wedges
     - 64 x 64
     - 379
     - 8 (115)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - strokes
     - 64 x 64
     - 434
     - 23 (100)
     - 162
     - 42
     - 0
     - 0
     - 0
   * - paragraph
     - 64 x 64
     - 234
     - 167 (375)
     - 155
     - 147
     - 139
     - 123
     - 107
   * - page
     - 64 x 64
     - 213
     - 41 (174)
     - 116
     - 84
     - 52
     - 0
     - 0
   * - columns
     - 64 x 64
     - 167
     - 62 (684)
     - 84
     - 52
     - 34
     - 18
     - 2
   * - bound
     - 64 x 64
     - 34
     - 12 (331)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - over_run, over_burst
     - 64 x 64
     - 21, 15
     - 13 (331, 663)
     - 1
     - 0
     - 0
     - 0
     - 0

The R29 pass is counted once below, so the table covers 49 passes.

.. list-table:: Distribution of the backlog peak over the 49 passes
   :header-rows: 1

   * - Peak
     - Least depth without a stall
     - Passes
   * - 12 or less
     - 16
     - 22
   * - 13 to 20
     - 24
     - 5
   * - 21 to 28
     - 32
     - 3
   * - 29 to 44
     - 48
     - 12
   * - 45 to 60
     - 64
     - 0
   * - 61 or more
     - above 64
     - 7

.. list-table:: Stall cycles over the 49 passes
   :header-rows: 1

   * - Depth
     - Passes without a stall
     - Stall cycles in all
     - Most in one pass
   * - 16
     - 22
     - 2,836
     - 512 (bars)
   * - 24
     - 27
     - 2,157
     - 384 (bars)
   * - 32
     - 30
     - 1,671
     - 256 (bars)
   * - 48
     - 42
     - 1,138
     - 217 (workload 2)
   * - 64
     - 42
     - 1,026
     - 201 (workload 2)

Seven passes stall at every depth that we studied. The workload's passes 2
to 6 carry more headers than steps, so they are bound by the header rate,
and a deeper queue only takes about D - 16 cycles off their scan. Their
peaks lie in the last bands, where the excess has piled up. The glyph
paragraph puts 234 headers into about 58 steps of one band, and the two
columns of text put 167 headers into four runs of about eleven steps in two
bands, with too few steps between them to drain.
The 16 x 16 passes of the edge run also carry more headers (up to 95) than
steps (64), but their excess fits in 48 entries.

A queue of 32 entries clears R29, every pass of the latency bench, the
strokes and the edge run's full-window, right side and corner passes. A
queue of 48 also clears the workload's first pass, the reciprocal passes,
the bars, the leaning bars and the glyph page. A queue of 64 entries clears
no further pass here and only shortens the seven that still stall.

Checks of the rule
------------------

The bench now holds every pass to the rule for the model's depth
(``HEADER_QUEUE`` in ``tb/aare_ref_pkg.sv``, the only place that names it)
when ``hdr_ready`` was high in every cycle from the end of the pass before
to the pass's own end. From the steps' header counts and the rule the model
gives the cycle of every step and the cycle in which the queue sends every
header. Three checks follow.

.. list-table::
   :header-rows: 1

   * - Check
     - Seen at
     - Passes
   * - Each header leaves the port in the cycle that the rule gives, counted
       from the pass's first header
     - the header port, so netlist runs can make it
     - every pass with ``hdr_ready`` high
   * - ``SCAN_CYCLES`` equals the steps (W x ceil(H / 4)), the rule's stall
       cycles and a fill of 14 cycles
     - the register port, so netlist runs can make it
     - every pass that the edge and header runs end, every workload pass,
       and the last pass of every other run
   * - Each scan step comes in the cycle that the rule gives
     - the compactor's credit outputs, only with ``SCAN_PROBES``
     - every pass with ``hdr_ready`` high

The fill of 14 is the one that the latency bench measures for the
full-window fill (``fill_scan_fill_cycles``). It is the same for every
window of these runs. The bound pass must therefore read 1,038 cycles, each
pass one header over it 1,039, and the R29 pass and any other pass that
meets the condition 1,038 for its 1,024 steps.

The header beats alone miss a stall when the queue never empties between
the stall and the pass's last header, as in passes bound by the header
rate, so ``SCAN_CYCLES`` is read as well. The other runs (fill, banks,
config, full, reset, regs and the random runs) read it only after their
last pass, because a read after every pass would move their later stimulus
and the random draws that follow it. With ``SCAN_PROBES`` every step is
checked in every run.

On the frozen RTL with the model at 16 entries, all 12 runs of the bench
list and ``+test=headers`` pass in the simulator and in the sign-off's
bench check. The rule was held to 37 passes of the edge run (16 without a
stall), 6 of the workload, 17 of regs, 6 of config, 5 of reset, 3 of fill,
1 of banks and those of the one random run that keeps ``hdr_ready`` high
(5 passes in the simulator, 10 in the sign-off's run, whose random runs
draw other stimulus). The step check passed in the workload, edge and
header runs with ``SCAN_PROBES``.

Queue of 32 entries
-------------------

The ECO's RTL change is the patch ``eco/header_queue/rtl.patch``, which
raises the room test to 28. Its bench change, ``eco/header_queue/tb.patch``,
sets ``HEADER_QUEUE`` to 32 and holds ``header_bound.txt`` written for 32
entries: 26 steps of two headers and a burst of eight steps of four and one
of three, each run with n + 26 headers, backlog peak 28, and one header
more in the passes over the bound (peak 29). ``make header-queue-bench``
applies both patches to copies of ``rtl/``, ``tb/`` and ``tests/`` under
the build folder and plays every run of the bench list and
``+test=headers`` on them, with ``+cases`` set to the copy's cases. The
bench was at commit ``1751a32`` of the ``bench`` branch, on the RTL of
``07ddfdd``::

   make header-queue-patch SIM_THREADS=1
   make header-queue-bench SIM_THREADS=1
   make header-queue-bench SIM_THREADS=1 ECO_DEFINES=SCAN_PROBES
   make header-queue-bench SIM_THREADS=1 ECO_PATCHES=tb
   make header-queue-bench SIM_THREADS=1 ECO_PATCHES=tb ECO_DEFINES=SCAN_PROBES
   signoff run signoff/aare_bin.toml --only design,bench

The last command ran once in the worktree and once in a copy of the
project with both patches applied. All 13 runs pass with both patches, with
and without ``SCAN_PROBES``, and the sign-off's bench check passes on the
patched copy. The latency bench also passes on the patched RTL, with all
seven passes at 1,024 steps over 1,024 cycles. The measured stall cycles,
which equal the model's on every pass, are:

.. list-table:: Stall cycles measured on the RTL
   :header-rows: 1

   * - Passes
     - 16 entries
     - 32 entries
   * - latency 5, R29
     - 44
     - 0
   * - workload 1
     - 58
     - 6
   * - workload 2 to 6
     - 210 to 266
     - 194 to 233
   * - edge 1, full window
     - 4
     - 0
   * - edge 3 to 10, reciprocal tables
     - 26 to 27
     - 10 to 11
   * - edge 11, right side walks
     - 9
     - 0
   * - edge 24 and 25, corner passes
     - 1
     - 0
   * - bars, leaning
     - 512, 280
     - 256, 24
   * - wedges, strokes
     - 0, 162
     - 0, 0
   * - paragraph, page, columns
     - 155, 116, 84
     - 139, 52, 34
   * - bound (file for the depth)
     - 0
     - 0
   * - over_run, over_burst (file for the depth)
     - 1, 1
     - 1, 1
   * - all 49 passes
     - 2,836
     - 1,673
   * - passes without a stall
     - 22
     - 28

The 28 passes without a stall at 32 entries are the 30 of the model's
study less the two passes over the bound, which the file for 32 entries
makes stall on purpose. In the sign-off's bench check the workload's
``bench_cycles`` fell from 11,091 to 10,879.

The bench for 32 entries fails on the frozen RTL in three runs and passes
in the other ten. ``+test=headers`` fails at the R29 pass, the edge run at
its first, full-window pass and (with ``+keep_going``) at 21 of its later
passes, R29 among them, and the workload at its first pass:

.. code-block:: text

   ERROR cycle 1564: scan of pass 1: header 36 (span header cont 0 (8, 7) length 57 backdrop 9)
     left the port 138 cycles after the first header, the scan's rule for a queue of 32 gives 127
     (0 stall cycles in the pass)
   ERROR cycle 1571: headers, r29: SCAN_CYCLES reads 1082, the scan's rule for a queue of 32 gives 1038
   ERROR cycle 1428: edge, full window: SCAN_CYCLES reads 1042, the scan's rule for a queue of 32 gives 1038
   ERROR cycle 1781: scan of pass 1: header 180 (tile header cont 0 (8, 50) span 11 count 1 slot 0x04be
     backdrop 2) left the port 185 cycles after the first header, the scan's rule for a queue of 32
     gives 184 (6 stall cycles in the pass)

With ``SCAN_PROBES`` the step check fails in the same three runs (``step
134 came 136 cycles after the first`` in the R29 pass) and also in the
config and regs runs. Their first passes (32 x 32 tiles with 523 headers
and 16 x 8 tiles with 103) carry more headers than steps and stall 16 cycles
less at 32 entries, but the queue never
empties in them and they are not their runs' last, so without the probes
those two runs pass on the frozen RTL.

Not checked
-----------

Both depths were simulated on the RTL alone. No netlist was built, so the
port checks and the new printing of the latency bench were not run on one.
The patched copy's sign-off check was limited to the design and bench
groups. ``+test=headers`` is not among the sign-off's runs, which already
number the twelve that the sign-off allows, and the edge run plays its
cases instead. Outside the edge, header and workload runs, a stall in a
pass other than the last that no later header shows goes unchecked without
``SCAN_PROBES``. The specification gives neither the scan's rule nor the
fill of 14 cycles in these terms yet. The scenes are made to be dense and
are no sample of real content.
