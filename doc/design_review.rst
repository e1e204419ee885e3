Aare-BIN design review
======================

Aare-BIN bins path segments into tiles of 16 x 16 pixels in four binning
lanes, then sorts the records into the list memory in its compactor. This
review works concrete cases through the binner as the specification and the
interface description define it, and holds the results against the
requirements. R1 to R10 were found in the architecture before design work,
and the table gives each with the fix that the specification now has. R11
onward come from the changes that the specification made afterwards. These
are the five setup stages, the reciprocal slope, row-clipped records, the
span field, the scan order, configuration at the start of a pass, the lane
flags and drain count, ``BIN_CYCLES`` and the end of a pass after a stop.

The specification and the interface description now carry the fixes of
R11 to R23; where they took another fix than the one first proposed, the
fix column gives the one they took. R24 records where the choice of
``WALKERS`` departs from the plan's rule. The last column names the run
that covers each finding, among the ``+test`` runs of the testbench and
the separate latency testbench. R31 to R33 come from reading
release 1.3's constraints, top settings and hold buffers, R34 to R37
from reading release 1.4's clock trees, hold slack, CI and mutant runs,
and R38 to R40 from reading release 1.5's power, hold and ECO rehearsal.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Test or run
   * - R1
     - A background fill larger than the window gives all 4,096 tiles a
       backdrop and no records. With a header for each tile that has a
       non-zero backdrop, at one header a cycle, the scan takes 4,096
       cycles against 1,024. A fill of 48 x 48 tiles takes 2,304.
     - serious
     - A tile header carries the length of the record-free run to its left
       (span field). Only a run that reaches the last window column gets a
       span header of its own. The full-window fill then gives 64 headers,
       the 48 x 48 fill gives 96, and a row gives at most one header a scan
       step (the specification, Headers).
     - ``+test=fill`` with both fills, checking ``SCAN_CYCLES`` at 1,024
       plus the pipeline fill. ``+test=workload`` reports ``HEADERS``.
   * - R2
     - With bank (c div 2) mod 4, a steep walk stays in one bank. A
       rectangle with vertical edges in columns 8 and 16 puts both walkers
       of a lane on bank 0 in every cycle, and binning runs at 50%.
     - serious
     - Tile (j, c) sits in bank ((c div 2) + j) mod 4. Walkers step
       downward, and the arbiter serves the older segment first and grants
       a walker all its updates of a cycle or none. In the rectangle case
       the two edges then run two banks apart (the specification, Counter
       banks).
     - ``+test=banks`` with the rectangle. ``+test=workload`` holds
       ``bin_efficiency_pct`` at 75 or more with tall rectangles and steep
       edges.
   * - R3
     - The host writes ``PASS_END`` and then a new ``ORIGIN``. A
       configuration that overtakes the lane queues reaches lane 3 while up
       to 16 queued segments still belong to the old pass. They are then
       clipped to the new window, and the lanes disagree.
     - serious
     - Register writes go to shadow copies. The controller sends them as an
       in-order configuration command when a new pass starts, after the
       previous pass has been scattered. A continuation keeps the
       configuration of the pass it continues (the specification,
       Configuration).
     - ``+test=config`` writes ``PASS_END`` and a new origin a few cycles
       apart with full lane queues and checks the first pass against the
       old window.
   * - R4
     - A crossing in column 63 of a full window goes to tile 64, whose
       counter address falls on a tile of the next lane row, and shifts
       that row's backdrop.
     - serious
     - A crossing in the last window column or right of the window is
       dropped. One left of the window goes to column 0 (the
       specification, Crossings).
     - ``+test=edge`` with an edge in column 63 of a full window and in the
       last column of a narrower one, checking the rows above and below.
   * - R5
     - Three walkers ask for up to six counter updates a cycle from four
       banks. A choice of ``WALKERS`` by cell count alone can therefore
       pick a value that misses 75%.
     - serious
     - ``WALKERS`` is the value nearest 23,000 placed cells among those
       that reach 75% in the throughput model. The specification sets 2
       until the trial synthesis.
     - The trial-synthesis run record, with the model's figures for 1, 2
       and 3 walkers and the choice.
   * - R6
     - A segment that enters the window from the left crosses the top
       edges of 14 lane-3 rows before its first window tile. Posted first
       at one a cycle, these crossings put its first record 14 cycles late,
       far past the bound of 13.
     - serious
     - Setup picks the first lane row with a tile inside the window. The
       walker starts there, and the crossing-only rows above are visited
       after it (the specification, Walkers). The first store write is in
       cycle 12 (the specification, Latency). See also R13.
     - The latency testbench runs this segment and one whose first tile is
       in lane 3, on the RTL and the final netlists.
   * - R7
     - A lane-3 store fills in cycle F. Its full flag reaches the
       controller at about F + 6, and the stop reaches lane 3 at about
       F + 11, so about 10 more records would overwrite the store. After a
       stop in mid-segment no lane becomes idle, and a controller that
       waits for idle hangs.
     - serious
     - A walker halts on its own full flag as it writes the 256th record.
       Lanes report stopped (walkers halted, updates written) apart from
       ended, and after a stop the controller waits for stopped. The
       walkers resume in a continuation pass whose headers are marked (the
       specification, Bin, Drain and Continuation).
     - ``+test=full`` fills a lane-3 store mid-segment while the other
       stores are within 10 entries of full. It checks that no record is
       lost or doubled across the split and that the continuation is
       marked.
   * - R8
     - A 22 um south strip is a channel wider than 12 um. The column of
       22 + 63 + 4 x 78 + 4 x 5 um is 417 um in a 415 um outline, and
       nothing north of lane 3 can tie its unused feedthrough inputs.
     - serious
     - The south channel is 12 um high, an 8 um north channel holds the
       ties, and the top's own cells are placed in the south and west
       channels.
     - The floorplan check in CI (channel widths, aspect ratio, pin sides)
       on the first placed design.
   * - R9
     - The top's logic left reset two edges before the partitions. The
       register port could then acknowledge a configuration write that
       lane 0 missed while still in reset.
     - minor
     - The top's logic takes its reset through the same depth, so all
       levels leave reset on one edge, four cycles after ``rst_n`` rises.
       The register port answers from then on (the specification, Reset).
       See also R19 and R23.
     - ``+test=reset`` with a register access and a segment in the first
       cycle after reset ends, checking that all four lanes take the
       configuration.
   * - R10
     - A macro input that a flip-flop drives directly is 2 to 11 ps short
       of hold at FF. This asks for up to about 4,000 hold buffers, which a
       synthesized cell count does not show.
     - minor
     - The size estimates and the choice of ``WALKERS`` use placed cell
       counts.
     - Placed cell counts per level in the trial-synthesis run record.
   * - R11
     - The polyline is said to stay within adx / 512 + 1 u of the true
       line. For dy = 251 the table gives recip = 260 where
       2^24 / 64,256 is 261.1, a scale of 0.9958, so the real bound is
       about adx / 237 + 1. The segment (0, 6) to (512, 257) has its vertex
       at y = 256 at x = 507 against 509.96, which is 2.96 u off against
       the 2 u allowed. The segment (-32768, 6) to (32767, 257) is 275 u
       off against 129 u. The stated bound also gives 2 u, not less than
       1/16 pixel, for a segment 32 pixels wide.
     - minor
     - Store 10-bit table entries, round(2^25 / (32768 + 64 i + 32)) in 512
       to 1023, and shift by 25 - ny. Over all dy the scale error is then
       at most 1/697, inside the stated bound. The pixel claim should be
       restated from it.
     - ``+test=random``, where the reference model checks each vertex
       against the bound, with both segments as directed cases in
       ``+test=edge``.
   * - R12
     - The requirements ask for tile-clipped records, but the
       specification clips a record only to its tile's row band. The
       segment (0, 0) to (767, 255) touches tiles 0 to 2 of row 0, and the
       record of tile (0, 1) holds xa = -256 and xb = 511 relative to that
       tile, outside 0 to 255.
     - serious
     - Clip each record in x to its tile as well. The walker finds y at the
       tile's left and right edges from a second table read in setup
       (recip(adx)) and one multiply per record. Both neighbours use the
       same value at their shared edge, so their records stay joined.
       Leaving the clip to the fine rasterizer needs a change of the
       requirements.
     - ``+test=random`` checks each record against a tile-clipped
       reference, with a three-tile row part as a directed case in
       ``+test=edge``.
   * - R13
     - The walker's first row is estimated from the segment's entry into
       the window, with no rule or error given, and the rows above it are
       said to hold no records. Take a 64 x 64 window at origin (0, 0).
       The segment (-2000, 117) to (101, 16131) meets x = 0 at y = 15,361.2
       on the true line, in row 60, so an estimate from the true line
       starts lane 3 at row 63. Its polyline vertex at y = 15,360 is at
       x = 0, though, and row 59 holds a record in tile (59, 0). A walk of
       crossings only in the rows above the start loses that record. The
       segment (-1000, 0) to (54, 16131) is the opposite case. Its true
       line meets x = 0 in row 59, but the polyline first reaches the
       window in row 63. Lane 3 spends a cycle on row 59, and the first
       store write moves from cycle 12 to 13, which leaves no margin on the
       bound.
     - serious
     - Every lane row of the segment gets its records and crossing,
       including the rows above the start estimate, which the walker
       visits after its walk down, so the estimate affects only the
       latency (the specification, Walkers). The lane's estimate errs
       early: 21 of 1,200 sampled entering segments started one row early
       (first store write in cycle 13), none late.
     - ``+test=edge`` checking the records of both segments, and the
       latency testbench with both and 137 more entering segments, whose
       first store write in every lane is held to the cycle that the
       specification's rule for the first row gives. Both write in cycle
       12, and 14 of the 139 start one row early in lane 3 (cycle 13).
   * - R14
     - The scan clears a counter word once both its halves are read. With
       an odd W, the last column W - 1 is even, and its partner column W is
       not read, so that word is not cleared. With W = 63, three
       records in tile (0, 62) leave a count of 3 that the next pass reads
       again. The tile gets a header with 3 records that do not exist, and
       every later slot of the pass moves by 3.
     - serious
     - Clear each half as it is read, using the write mask. The other way
       is to clear a word when its last half inside the window is read.
     - ``+test=edge`` with two passes each at W = 63 and W = 1, checking
       the counts and slots of the second pass.
   * - R15
     - ``BIN_CYCLES`` counts the cycles in which some lane reports a busy
       walker. A walker halted by a full store or a stop still holds its
       segment until the continuation. Take a pass that bins 2,048 records
       in 300 cycles and then stops. Its walkers stay busy through the scan
       (1,024 cycles) and the scatter (about 512). ``BIN_CYCLES`` comes to
       about 1,880 and ``bin_efficiency_pct`` to about 14, though binning
       ran at 85%.
     - serious
     - Count a cycle only in the bin and drain phases, and only when some
       walker is busy and not halted. The workload states how many of its
       passes end on a full store.
     - ``+test=workload`` with passes that end on a full store, and
       ``+test=full`` checking ``BIN_CYCLES`` across a stop.
   * - R16
     - Ended needs the end command to have left the queue and the walkers
       to be idle, but a segment can sit in the five setup stages between
       the two. Take a segment accepted in cycle 0 with 20 records in a
       lane-3 row, followed by ``PASS_END``. The segment leaves lane 3's
       queue in cycle 6. The end command leaves in cycle 7, while the
       segment is in setup stage 2 and no walker holds it. Lane 3 may then
       report ended, the controller reads that after its drain count in
       cycle 18 and starts the scan, and the walker is still writing
       records until cycle 31. Tiles scanned before their update keep the
       late count for the next pass, and their records take other tiles'
       slots. A stop leaves the segments in setup unaccounted for in the
       same way.
     - serious
     - The end command passes through the setup stages in order. Ended is
       set when it leaves the last stage with the walkers idle and the
       updates written. A stop freezes the queue, setup and walkers alike,
       and segments in setup wait there for the continuation.
     - ``+test=regs`` with ``PASS_END`` right behind a long lane-3
       segment, and ``+test=full`` with a stop while segments are in
       setup.
   * - R17
     - The end command goes out in cycle T. Lane 0 has an empty queue, takes
       the end at once and reports ended. A lane-3 store fills at T + 40,
       and the stop halts all lanes. In the continuation the resume clears
       ended in each lane (the interface description, status slot). Lane 0
       has no end command left to take and no segment is broadcast, so it
       does not report ended again, and the controller waits forever. The end
       command is still queued only in lanes that had not yet taken it.
     - serious
     - A lane keeps the fact that it took the end command across a stop
       and resume, and only the configuration of a new pass clears ended.
       A lane that took the end before the stop reports ended again once
       its walkers are idle.
     - ``+test=full`` with a stop in the drain after an end command, when
       lane 0 has already taken the end.
   * - R18
     - A ``PASS_END`` write outside the bin phase does nothing. The host
       sends its last segment and writes ``PASS_END`` in cycle T, but a
       store filled at T - 8 and the controller sent its stop at T - 2. The
       write is dropped, the continuation bins the segments still queued,
       and no end follows. The last records are then not scanned or
       scattered. The same happens if accepted segments still wait in the
       4-entry input queue when ``PASS_END`` is written and the end command
       goes behind the last segment broadcast.
     - serious
     - A ``PASS_END`` write leaves an end request pending from its
       acknowledge until an end command has been sent. That command goes
       behind all segments accepted before the acknowledge. A write during
       the drain, scan or scatter of a stopped pass then ends its
       continuation. The interface description lists both outcomes under
       Where requests meet.
     - ``+test=regs`` with ``PASS_END`` in the cycles around a store-full
       stop and with a full input queue.
   * - R19
     - The shadows are copied when a new pass starts, but neither document
       says when that is, after reset or after a scatter, or what a write
       in that cycle does. Suppose the first pass starts as reset ends. A
       host writes ``ORIGIN`` = (10, 10) and sets ``pass_per_path`` just
       after reset, and sends its first segment at about cycle 140. The
       whole first pass is then binned at origin (0, 0) and is not ended
       at its path end. ``ORIGIN`` and ``SIZE`` written on either side of a
       pass start give that pass a window the host never set.
     - A new pass starts at the first clock edge at which, with no pass
       open, the binner accepts a segment or holds one in its input
       queue. The shadows are taken at that edge and the configuration
       command goes ahead of the segment without delaying it, so a
       write taken at an earlier edge belongs to the pass (the
       specification, Configuration; the interface description, Where
       requests meet).
     - State the start. The first pass after reset starts in the cycle in
       which ``seg_ready`` first rises, and each later pass starts in the
       cycle after the previous pass-end header. A write acknowledged
       before that cycle is in the pass, and a later one goes to the next
       pass that is not a continuation. The host writes the next pass's
       configuration before it ends the current pass.
     - ``+test=reset`` with configuration writes in the first cycles after
       reset, and ``+test=config`` with writes in the cycles around a pass
       start.
   * - R20
     - A continuation keeps ``LIST_BASE``, and its offsets start again at
       0. A pass that stops with 2,048 records in slots B to B + 2,047 is
       followed by a continuation that writes slot B again, over lists the
       consumer may still be reading. A host that double-buffers with a new
       ``LIST_BASE`` can't get it into the continuation.
     - minor
     - A continuation takes as its base the previous pass's base plus that
       pass's record count, modulo 2^16, so the lists of a pass and its
       continuations follow on. The window stays as it was.
     - ``+test=full`` checks the continuation's slots and the base in its
       pass-end header.
   * - R21
     - A row's crossing goes out with its first record, but which tile that
       record is for is not stated. A row part runs from ca = 20 to cb = 5
       and is walked from column 5 upward, and the store fills after
       tiles 5 to 9. The crossing for tile 21 is then in this pass, and the
       record of tile 20 is in the continuation. The backdrop changes at a
       record-free tile, and the span header for the run 10 to 63 gives
       tiles 10 to 20 the backdrop d instead of 0.
     - minor
     - A walker emits each row's records starting at column ca (clamped
       into the window). A crossing and the record of its tile then always
       fall in one cycle, and so in one pass.
     - ``+test=full`` with a stop inside a right-to-left row part.
   * - R22
     - The consumer is told to add the coverage of a pass and its
       continuations per tile, but coverage after the fill rule does not
       add. A square's left edge is binned before a stop and its right edge
       after it. The tiles right of the square get +1 in the first pass and
       -1 in the continuation, and both are full under the non-zero rule,
       so the sum fills tiles outside the square.
     - minor
     - The consumer adds the signed winding of the passes (backdrops and
       the records' signed area) and applies the fill rule to the sum. The
       integration notes say so.
     - ``+test=full``, whose reference model adds the split passes'
       backdrops and compares them with one pass made with large enough
       stores.
   * - R23
     - ``rst_n`` reaches the logic through four registers. ``seg_ready``,
       ``hdr_valid`` and ``lwK_valid`` therefore hold their values for four
       cycles after ``rst_n`` falls, and beats can still move that the
       reset then drops. The specification says that in reset no port
       accepts a transfer. It also has the register port answer from the
       first cycle in which all levels have left reset, while the interface
       description says the first cycle after. The two readings are one
       cycle apart, and the test of an access in the first cycle after
       reset depends on that cycle.
     - minor
     - Give the cycle counts for both edges of reset. The ports go low four
       edges after ``rst_n`` is first sampled low, and beats in those
       cycles are dropped with the rest. Both documents use one wording for
       the first request.
     - ``+test=reset`` in mid-traffic and with an access in the first
       cycle after each reset ends.
   * - R24
     - The plan picks ``WALKERS`` as the value whose lane comes nearest
       23,000 placed cells among those that sustain 75% in the throughput
       model. Synthesis gives 20,496 cells at one walker and 23,880 at two;
       with the 23% that placement and hold repair added in the lane's
       layout run, one walker comes nearer 23,000 placed cells, so the rule
       read alone picks one.
     - minor
     - Keep two walkers. One walker halves the planned peak of 8 records a
       cycle and leaves five macros a lane against the six of the size
       estimate, and function ranks above size in the requirements. The
       lane is over the estimate because of its setup, not its walkers.
     - The trial-synthesis and throughput figures in the walker run record
       (r00).
   * - R25
     - One pass a path; path A's end command is consumed by lanes 0, 1
       and 3, then lane 2 fills a store with segments still queued. A
       continuation with no end left hangs, or bins path B with path A.
     - serious
     - Already handled: only a configuration clears a lane's ended flag,
       and the controller carries a sent end into the continuation,
       which goes straight to drain behind it (the specification, Drain
       and Continuation).
     - ``+test=full``, third case (stop during the drain after an end).
   * - R26
     - A pass cut by a full store restarts its slots at 0 and overwrites
       the first pass's lists, and nothing at the ports marks the cut.
     - serious
     - Already handled: a pass-end header with the stopped bit follows
       the last list-write beat, the continuation's headers carry the
       continuation bit, its base follows the first pass's records, and
       the consumer adds windings before the fill rule (R20, R22).
     - ``+test=full`` checks the bits, bases and the sum of windings.
   * - R27
     - An edge from (32, 0) to (0, 32) pixels crosses the top of row 1 at
       x = 16, exactly on the edge between columns 0 and 1. The crossing
       rule takes the column of that point, 1, and puts the crossing in
       tile 2, so tile (1, 1), which lies wholly inside the shape, gets a
       zero-length record and a backdrop of 0. The mirrored edge from
       (0, 0) to (32, 32) is right under the same rule.
     - serious
     - The crossing column cc of a row crossed at its top edge is the
       column of the row's first record of nonzero height, in the order of
       travel and counting the tiles outside the window (the specification,
       Crossings). A record of zero height lies on the row's top edge and
       separates none of the points just below it. In the specification's
       arithmetic (recip(512) = 1023) the case's vertex lies at x = 257 u,
       so row 1 begins with the record from (1, 0) to (0, 0) in tile
       (1, 1), cc = 0 and tile (1, 1) takes d. The mirrored edge begins
       row 1 with a zero-height record in tile (1, 0), so cc = 1 and its
       crossing goes to tile (1, 2). The same rule covers a row part that
       leaves a column edge moving left and a row part flatter than 1 in
       256 that runs along the row's top for several columns. The
       specification and the reference model carry the rule. In the lane a
       walker holds a row's crossing until the first record with height
       and sends it with that record, into the tile to its right. A row
       part that enters from a side is settled when the row is loaded,
       from y at the window's edge against ya, and one that leaves to the
       left with no height inside sends its crossing to tile (r, 0) with
       its last record.
     - ``+test=edge``, hand-worked passes whose fill is checked tile by
       tile in the case file: both diagonals split at the corner, a vertex
       on the corner, the four single diagonals through the corner,
       vertical edges at x = 0 and 16 pixels in both directions, a steep
       left-moving edge on a column edge, left-moving rows on the window's
       sides, flat top edges that cross a row's top in both directions,
       and the same edges entering and leaving the window on each side
       with zero-height records outside it. Each is sent at the origin and
       moved so that every lane sees it. ``+test=corner`` (make
       corner_crossing) runs the case's two diagonals alone.
   * - R28
     - The top's IR analysis might carry only the top's own cells, while
       the partitions draw nearly all the current.
     - serious
     - Handled by the sign-off command, which loads each hardened block
       with the power of its own run (lane 49 mW, compactor 71 mW). With
       that load the top read 2.92% on VDD and 2.77% on VSS against its
       2% share (run t09). With the partitions' M6 straps at 0.544 um and
       a third M7 strap a rail over the partitions it reads 1.79% and
       1.52% (run t12).
     - The top's sign-off item ir, which passes in run t12.
   * - R29
     - A pass of the latency bench with 188 headers issued its 1,024 scan
       steps over 1,068 cycles: a step can put up to four headers into the
       header queue, which sends one a cycle, so a burst of headers stalls
       the scan although the pass has far fewer than 1,024 headers.
     - minor
     - Closed in release 1.2 by a functional ECO on the routed compactor:
       the header queue holds 32 entries, and the specification (Headers)
       states the exact rule, under which a run of n steps may issue
       n + 26 headers without a stall. The measured backlog of 49 passes
       chose the depth (run ``r17``); the R29 pass peaks at 23.
     - The edge run plays the R29 pass, dense scenes and the passes at the
       bound and one header over it, and checks each header's cycle at the
       ports against the model; the R29 pass scans in 1,024 steps plus the
       fill of 14 (runs ``r17`` and ``r18``)
   * - R30
     - A read request whose ``reg_addr`` changes at the end of the register
       port's 520 ps budget reaches ``u_registers.reg_rdata`` through the
       address decode and the read multiplexer, seven gates and about
       285 ps at SS, and misses setup by 19.2 ps in flat timing (run
       ``t12``). ``seg_valid`` reached the segment counter's enable and
       missed by 1.9 ps.
     - major
     - The port registers its request pins at the edge where a request
       starts and takes it at the next, so ``reg_ack`` comes in the second
       cycle after the start (the interface specification, Register
       port). ``SEGMENTS`` counts a segment one cycle after its
       acceptance, and a read of it still gives the segments accepted two
       or more edges before its take edge.
     - ``+test=regs`` and ``+test=reset`` check the take and acknowledge
       edges, held and back-to-back requests, ``SEGMENTS`` around the take
       edge and requests across a reset; flat timing of run ``t14g``
   * - R31
     - The functional constraints hold ``scan_en`` at 0 and the shift
       constraints held it at 1, so the enable's own edges, the step from
       shift to capture and back through its buffer trees, were timed in no
       mode (release 1.3).
     - major
     - The shift constraints of every level leave ``scan_en`` free, as an
       input with the 2 ns budget of the shift mode, and time it at one scan
       period, which the tester's protocol in the specification's Test
       section sets. The partitions' timing views keep the enable's arcs.
     - ``make scan-enable`` on the sign-off of the shift mode, release run
       ``t27``/``r27``: setup at SS +6.895 ns (lane, 4,659 SE pins),
       +6.183 ns (compactor, 8,795), +6.913 ns (top, 1,684); flat timing:
       latest arrival at the SE pins 3.49 ns (top), 4.58 ns (compactor),
       4.00 to 4.28 ns (lanes). Fixed.
   * - R32
     - The top's clock offsets between the clock tree stage's estimate and
       flat timing were typed into the top's settings from run ``r22`` and
       moved by up to 7 ps between builds.
     - minor
     - The clock tree stage writes its estimate, ``make clock-offsets``
       measures the offsets from flat timing into a generated file that the
       stage reads, half way from the committed values, and
       ``make clock-offsets-compare`` sets a build's measurement beside them.
       On the spare base the offsets moved by up to 13 ps between top
       builds (run ``r25``). The release build used offsets generated from
       ``r25``'s third top build and put the partitions' means within
       10.3 ps of the top's, inside the 15 ps bar; it measured the offsets
       up to 7.2 ps from the committed ones, so the loop has not settled.
       In release 1.5 the offsets stand mainly for the placement
       estimate's pessimism on the top's clock wires (604.1 against
       588.0 ps at the top's registers on one database). With the top's
       delay buffer at 75 um and the offsets generated on the new
       partitions, two builds in a row gave the same layout and measured
       the offsets within 1.5 ps of the committed ones, with the top's
       registers at 595.8 ps at SS. Lane 0 stays 12.0 ps early at SS and
       lane 3 10.5 ps late at FF against the 10 ps bar, since a lane's
       clock path slows 14 to 24 ps less from FF to SS than the top
       registers'. Settled. Three attempts at the 10 ps bar followed:
       balance chains chosen with each branch, an early spine buffer
       beside the root, and clk pins straight on a source net. The second
       brought lanes 0 and 1 within 2.7 ps but left lanes 2 and 3, above
       the center, at 12.0 and 11.0 ps, and none was kept. The bar stays
       open at 12.0 ps.
     - runs ``r25``, ``t27``, ``t28`` and ``t31`` (``make
       clock-offsets-compare``)
   * - R33
     - 862 of the top's hold buffers (834 in run ``r25``, 908 in the
       release run ``t27``) sit on the
       compactor's flights to the port stages, which flat timing gives 41 to
       58 ps of hold. The top reads the compactor through its timing model,
       which credits no clock reconvergence inside the partition (11 ps on
       the header flight) and is priced on estimated parasitics at route.
     - minor
     - The model was not the cause: timed with the views, release 1.4's
       final top gives those flights the hold of flat timing to 0.2 ps,
       and the model is written underated. Before the routing stage's
       hold repair the flights had 27.6 to 34.7 ps at FF against the
       15 ps margin, and the repair strung 980 buffers on them because it
       keeps slack in hand at ends that meet the margin by default. The
       top's hold repair now pads only the ends that miss it, with the
       margin unchanged: no buffer on those flights and 366 in all
       (1,267). Fixed.
     - run ``t28``; flat timing and the views on the last build agree
       within 0.2 ps on every compactor flight
   * - R34
     - The lane's clock tree of release 1.4 reached its registers in
       331.5 to 339.4 ps at SS, 48 ps later than release 1.3's, and each
       lane carried 365 more hold buffers, 312 more of them on D pins.
     - minor
     - The tree builder took a BUFx8 for the lane's first branch and
       smaller cells below, since its buffer list ended at BUFx12f. The
       list takes the BUFx16f, the root stands at the clock port, and the
       spare stage keeps its clusters 8 um from the port. The tree reaches
       its registers in 282.1 to 290.0 ps, with 75 hold buffers on D pins
       (541). Fixed.
     - run ``r28``, builds A to E
   * - R35
     - The top's hold at sign-off fell from +14.7 ps (release 1.3) to
       +5.3 ps at ``reg_wdata[8]``.
     - minor
     - The port budgets count from the register nearest the mean, a reset
       tap 58 ps earlier than the capturing register, with no credit for
       the shared clock path, and the flow times from another register
       than sign-off. The rebuilt top signs off hold at +11.1 ps with the
       margins unchanged. The mechanism stays, so a later tree can move
       the figure again.
     - run ``t28``
   * - R36
     - ``.ci/run`` took 34 minutes at 4 threads against the requirements'
       aim of 20.
     - minor
     - The steps took 1,014 s serially at 8 threads on an idle machine,
       and now run side by side (``make -j3``), every check kept. A clean
       clone with an empty HOME passed in 15 minutes 46 s on an idle
       machine. Fixed.
     - runs ``t28`` and ``t32``
   * - R37
     - Six mutants survive the sign-off's mutant bench since release 1.2:
       lane 2, 28 and 94, compactor 21, 90 and 107.
     - minor
     - Lane 28 is caught by a new bench (``tb/aare_entry_tb.sv``), which
       reads ``RECORDS`` at every edge while 17 entering segments are
       binned and holds it to the write cycles of the specification's walk
       rules. The sign-off runs it as an extra bench, since the top-level
       bench is locked, and counts it in its own mutant run (lane 29 of
       30) but not at a release. The other five change nothing at the
       binner's ports and stay open on their arguments.
     - run ``r29``
   * - R38
     - Release 1.5's workload drew 136.45 mW against release 1.4's
       136.33 mW, each lane 0.04 mW more in its clock.
     - minor
     - The lane's tree builder drove 13 register clusters with a BUFx16f
       and most others with a BUFx12f. The clusters now take a BUFx8 or a
       BUFx12f, the BUFx16f kept for the levels above; the lane's clock
       draws 1.114 mW at sign-off (1.384). Fixed.
     - runs ``r32`` and ``t34``
   * - R39
     - With the new lane tree, sign-off read +6.7 ps of hold at FF on the
       lane's record-bus inputs where the flow read +10.0 ps.
     - minor
     - With SS and FF loaded together, the SDC helper's reference register
       for the port budgets is another than in a one-corner session, as
       sign-off runs. A stage repairs hold at FF in a session of that corner
       alone. The lane signs off at +10.5 ps. Fixed.
     - runs ``r33`` and ``t34``
   * - R40
     - The compactor's metal-only ECO rehearsal kept +12.0 ps of setup
       against 15 ps.
     - minor
     - The patch tapped its worst path's own net, which the stage routed
       again in full around held wiring (8.9 to 15.5 fF). A patch now taps
       a repair buffer's copy of a base net where one exists: +17.2 ps.
       Fixed.
     - run ``r31``

Other cases were worked through and held. The credit loop of a lane-3
segment queue and of a compactor input queue is 12 cycles each, against 16
entries. A stop is seen as stopped at the controller after about 13 cycles,
against the drain count of 16. The first-record table ends at cycle 12
against 13, and the record-to-list-write table ends at 10 against 12. The
header queue takes four headers a step, provided the stall counts headers
that are still in the compactor's pipeline. The R2 rectangle gives no
conflict under the new mapping, in even or in odd columns. All record and
header fields hold their ranges, and the x fields wrap only for a row part
wider than 65,280 u (4,080 pixels). These cases were worked from the two
documents by hand and in small scripts, not on the RTL.
