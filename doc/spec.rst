Aare-BIN specification
======================

Aare-BIN is the path-segment tile binner of the 2D vector graphics engine.
It takes line segments from the flattener, one a cycle, and writes a
record for every tile of 16 x 16 pixels that a segment touches inside the
current window. At the end of each pass it sorts the records by tile into
the list memory with a counting sort, and sends a header for every tile
that holds records and for every run of record-free tiles that lies inside
a fill. The design runs on one clock (``clk``) at 1.0604 GHz in ASAP7.

This specification is what the RTL, the reference model and the testbench
are written from, and the plan of the layout: its floorplan, clocking and
power grid. The ports, registers and stream formats are in the interface
description, and the long buses and the partitions' budgets in the bus
plan.

Structure
---------

The top level ``aare_bin`` holds five hardened partitions.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
   * - top
     - ``aare_bin``
     - 1
     - none
   * - lane
     - ``bin_lane``
     - ``u_lane0`` to ``u_lane3``
     - ``WALKERS`` x fakeram_256x64 (record stores), 4 x fakeregfile_128x64
       (counter banks)
   * - compactor
     - ``bin_compactor``
     - ``u_compactor``
     - 8 x fakeregfile_128x64 (offset banks)

``WALKERS`` is a parameter of ``bin_lane`` with a range of 1 to 3. It is
2, the planned value, which keeps the peak of 8 records a cycle and the six
macros of the size estimate while sustaining the 75% binning rate in the
throughput model. The walker run record gives the trial synthesis and the
model's figures for 1, 2 and 3 walkers. The top instantiates every lane
with the default. A lane learns its index from the
two-bit strap ``lane_id``, which the top ties off. No other parameter
differs between lanes.

Units and coordinates
---------------------

Coordinates are signed 12.4 fixed point, 16 bits, in units of 1/16 pixel
(written u below). A tile is 16 pixels, which is 256 u. The tile column of
a coordinate x is ``x >>> 8`` (arithmetic shift, so -1 u lies in tile -1).

A pass covers a window of W x H tiles (1 to 64 each) whose top-left tile
is (``ox``, ``oy``), signed 8-bit tile coordinates. Window tile (r, c),
with row r in 0 to H-1 and column c in 0 to W-1, covers absolute tile
(ox + c, oy + r), which spans x from 256 (ox + c) to 256 (ox + c) + 255 u
and y from 256 (oy + r) to 256 (oy + r) + 255 u. Lane k owns the window
rows r with r mod 4 = k. Its lane row j is r div 4 (0 to 15).

Binning
-------

Segment preparation
~~~~~~~~~~~~~~~~~~~

A segment (x0, y0, x1, y1) is first ordered so that y runs downward. If
the original y1 is less than y0 the endpoints are swapped and the
direction ``d`` is -1, else ``d`` is +1. A segment with y0 = y1 is
dropped by every lane and changes nothing.

After ordering, ``dy = y1 - y0`` (1 to 65535) and ``adx = |x1 - x0|``
(0 to 65535), and ``sx`` is the sign of x1 - x0.

Rows of a segment
~~~~~~~~~~~~~~~~~

A segment lies in the window rows r whose band [Yt, Yt + 256), with
``Yt = 256 (oy + r)``, meets [y0, y1). That is every r from
``(y0 >>> 8) - oy`` to ``((y1 - 1) >>> 8) - oy``, cut to 0 to H-1. A row
whose top is at or below the segment start (y0 <= Yt) is crossed at its
top edge.

Slopes
~~~~~~

The x position of the segment at a row boundary, and its y position at a
column boundary, come from fixed-point slopes. We use a reciprocal table
instead of a divider because the setup pipeline has five cycles (see
Latency).

For a value v from 1 to 65535, let ``n`` be the number of leading zeros of
v in 16 bits, ``m = v << n`` (bit 15 set), ``i = m[14:6]`` (9 bits),
``q = 32768 + 64 i + 32`` and

    recip(v) = floor((2^26 + q) / (2 q))

which is 2^25 / q rounded to the nearest integer and lies in 512 to 1023.

The x slope is ``M = adx * recip(dy)`` with ``ny`` the leading-zero count
of dy and the shift ``sh = 25 - ny``. The x position at a row boundary
Y (y0 < Y < y1) is

    xoff(Y) = min(((Y - y0) * M) >> sh, adx)

    x(Y) = x0 + sx * xoff(Y)

At the segment's own ends x(y0) = x0 and x(y1) = x1. The positions form a
polyline with a vertex on every row boundary that the segment crosses.
Every lane evaluates x(Y) with the same formula, so the polyline is the
same on both sides of a boundary and no gap can open between lanes. The
table's scale error is at most 1/697 over every dy, so the vertices lie
within ``adx / 697 + 1`` u of the true line, which is under 2 u (1/8 pixel)
for segments up to 43 pixels wide and under 3 u up to 87. The flattener splits
longer lines where an exact edge matters (see the integration notes).

The y slope is ``N = dy * recip(adx)`` with ``nx`` the leading-zero count
of adx and ``shx = 25 - nx``, for adx of 1 or more. The y position at a
column boundary X is

    y(X) = y0 + min((\|X - x0\| * N) >> shx, dy)

Within a row it is cut to the row's part, [ya, yb] below. A segment with
adx = 0 never needs it, since it lies in one column.

Per-row part
~~~~~~~~~~~~

For each window row r of the segment:

- ``ya = max(y0, Yt)`` and ``yb = min(y1, Yt + 256)``
- ``xa = x(ya)`` and ``xb = x(yb)``
- ``ca = (xa >>> 8) - ox`` and ``cb = (xb >>> 8) - ox``
- the row touches the window columns from max(min(ca, cb), 0) to
  min(max(ca, cb), W - 1), which may be empty.

Records
~~~~~~~

Every window tile (r, c) in that column range gets one record, in the
order of travel along the row, from the column nearest ca to the column
nearest cb. A record holds the part of the segment inside the tile, from
the point where the segment enters the tile to the point where it leaves
it, in tile coordinates (u from the tile's top-left corner, 0 to 256 on
both axes):

- it enters at (xa, ya) in tile ca, and otherwise through the tile's left
  edge ``XL = 256 (ox + c)`` when sx is positive or its right edge
  ``XL + 256`` when sx is negative, at y(X) cut to [ya, yb]
- it leaves at (xb, yb) in tile cb, and otherwise through the other
  vertical edge, again at y(X) cut to [ya, yb].

Two tiles that share an edge use the same point on it, so the pieces join
up. The record format is in the interface description. Each record adds 1
to the tile's count.

Crossings
~~~~~~~~~

If row r is crossed at its top edge (y0 <= Yt), its crossing column cc
is the column in which the segment first goes down into the row, as its
records draw it. We take the row's records in the order of travel, from
ca to cb, and count the tiles outside the window too. Their records are
worked out in the same way but never emitted. cc is the column of the
first of these records whose height is not zero, that is whose y_out
differs from its own y_in (the first record's y_in is ya). Such a record
always exists, because the row's last record ends at yb, which is greater
than ya. Then

- cc < 0: the crossing sum of tile (r, 0) takes d
- 0 <= cc < W - 1: the crossing sum of tile (r, cc + 1) takes d
- cc >= W - 1: nothing happens.

The rule follows from the backdrop, which is the winding at a tile's left
edge just below the row's top edge (see the interface description,
Headers). A record of zero height lies on the row's top edge, so it
separates none of the points just below that edge, and the winding
changes only right of the first record that goes down into the row. The
records of the row are the same whatever cc is.

In most rows the first record already goes down, and cc = ca. A row part
that does not move in x has a single record and cc = ca, even on a column
edge. Zero-height records come first in three cases:

- A row part that leaves a point on a column edge moving left begins with
  a zero-length record at u = 0 of column ca, so cc is usually ca - 1.
- y(X) is cut to [ya, yb], so a row whose vertex xa = x(Yt) lies within
  a few u of a column edge can reach that edge still at y = ya.
- A segment flatter than 1 in 256 can stay at ya for several columns,
  because y(X) grows by less than 1 u from one column edge to the next.

For example, the segment (512, 0) to (256, 256) u crosses the top of row 0
at x = 512, the left edge of column 2, and moves left. Its records are a
zero-length one at (0, 0) in tile (0, 2) and one from (256, 0) to
(0, 256) in tile (0, 1), so cc = 1 and tile (0, 2) takes d. A vertical
segment along x = 512 has one record, in column 2, and gives d to tile
(0, 3).

The single diagonals through the corner (256, 256) show the second case.
The segment (512, 0) to (0, 512) has dy = adx = 512 and recip(512) = 1023,
so M = N = 523776 and sh = shx = 19. Its vertex on the top of row 1 is
x(256) = 512 - ((256 * 523776) >> 19) = 512 - 255 = 257, 1 u right of the
corner, in column 1. At the column edge X = 256, y(X) is
(256 * 523776) >> 19 = 255, which is cut to ya = 256. The row's first
record therefore runs from (1, 0) to (0, 0) in tile (1, 1) and has zero
height, and the second runs from (256, 0) to (0, 256) in tile (1, 0). So
cc = 0 and tile (1, 1) takes d. With the triangle's right side along
x = 512, which gives -d to tile (1, 3), tiles (1, 1) and (1, 2) get
backdrop d. Tile (1, 1) lies wholly inside the triangle, which needs
exactly that.

The mirrored segment (0, 0) to (512, 512) has x(256) = 255, 1 u left of
the corner. Row 1 runs from column 0 to column 2, and its first record,
from (255, 0) to (256, 0) in tile (1, 0), has zero height, because y(256)
= 255 is cut to 256. The record in tile (1, 1) runs from (0, 0) to
(256, 255), so cc = 1 and tile (1, 2) takes d. Tile (1, 1) keeps the
backdrop that the shape's other edges give it, and its own record splits
it along the diagonal.

At the window's sides the rule reads the records outside the window. A
row part that enters the window from the left (ca < 0) has cc < 0 unless
every record left of the window has zero height. Then the first record in
the window starts on the window's left edge at y_in = ya, and cc follows
the records in the window. A row part that enters from the right behaves
in the same way, mirrored. A row part that leaves the window with only
zero-height records inside has cc < 0 when it moves left, so tile (r, 0)
takes d, and cc >= W - 1 when it moves right, so nothing happens. In a
window at origin (2, 0), the segment (512, 0) to (256, 256) above has
ca = 0 and cc = -1, and tile (0, 0) takes d.

A crossing at column cc always comes with a record in tile (r, cc) when cc
lies inside the window, the record that decides cc. The backdrop of a row
therefore changes only at column 0 and just to the right of a tile that
holds records.

Counts are unsigned and crossing sums are signed, both 16 bits, and wrap
modulo 2^16. A count can't exceed 256 x ``WALKERS`` within one pass.

A lane drops a segment that has neither a record nor a crossing in the
lane's rows. The result of a pass does not depend on which walker takes a
segment, or on the order in which the counter updates are made.

Counter banks
~~~~~~~~~~~~~

Each lane keeps the count and crossing sum of its 1,024 tiles in four
counter banks (fakeregfile_128x64, one read and one masked write port).
Tile (lane row j, column c) sits in bank ((c div 2) + j) mod 4, word
8 j + c div 8, half c mod 2. A half is 32 bits, crossing sum in bits
31:16 and count in bits 15:0, and half 1 is bits 63:32 of the word.

A walker that moves along a row visits the four banks in turn, and one
that moves down a column changes bank at every row. Each bank takes one
read-modify-write a cycle. An update reads the word, adds to it one cycle
later and writes it in the cycle after that, so two updates that follow
each other into one word are forwarded from the later stages. A walker
makes at most two updates a cycle, its record's count and a crossing, and
merges the two when they fall into one word. Both change the same half of
one word in one cycle only when a row's crossing goes to tile (r, 0)
together with a record of that tile, at the window's left side. The
lane's arbiter grants a walker either all its updates of a cycle or none.
A walker waits while a walker with an older segment asks for one of its
banks, whether or not that walker is served. While a row's crossing waits
behind records of zero height, its walker also asks with each of them for
the bank that the crossing would take.

After reset each lane writes zero into every counter word, which takes 128
cycles. The segment input is not ready until every lane has done so.

Walkers
~~~~~~~

A lane has ``WALKERS`` walkers, each with its own record store of 256
records (fakeram_256x64). A segment that the lane keeps goes to the next
free walker, lowest index first. A walker visits each lane row of the
segment once and emits one record a cycle, clipped to one tile. A row's
crossing is made in the cycle of the record that decides cc, or with the
row's record of tile (r, 0) when cc lies left of the window, or in a
cycle of its own for a row with no record in the window.

The setup stage picks the walker's first row so that the first record
comes out early: an estimate of the first lane row in which the segment
has a tile inside the window, from the segment's entry point into the
window (First row, below). The walker starts there and walks down to the
segment's last lane row, then visits the lane rows above its start,
nearest first. Those rows get their records and crossings like any other,
so the estimate affects timing only, never the result.

A visited row takes one cycle for each of its records, or one cycle when
it has no record in the window. A row part wholly right of the window has
neither records nor a crossing. When the walk down reaches such a row
above the segment's last lane row and the segment does not move left, the
rows below it are left out, and the walker spends one cycle without a row
before it turns to the rows above its start. The walk up ends in the same
way at such a row unless the segment moves right.

An in-order command (configuration or end) leaves the segment queue only
when setup and every walker are empty, so everything before it in the
queue is finished when it acts.

A walker halts on its own store's full flag in the cycle that it writes
the 256th record, so a store is never overwritten. A stop freezes the
segment queue, setup and every walker where they stand.

First row
~~~~~~~~~

The estimate works on the ordered segment, in lane k. Let jf and jl be
the first and last lane rows of lane k in which the segment lies (Rows of
a segment). A segment that moves right enters the window from the left
when it starts left of it, and one that moves left enters from the right.
Its entry distance is

    e = 256 ox - x0 when it moves right, x0 - (256 (ox + W) - 1) when it
    moves left

and it enters from a side when 0 < e <= adx. Every other segment starts at
lane row jf. For an entering one, with nx the leading-zero count of adx
(Slopes),

    f = ((e << nx) * recip(adx)) >> 13

    F = f - (f >> 8)

F is the entry's fraction of the width, e / adx, in units of 1/4096, less
1/256 of itself so that the estimate errs toward an earlier row. With
``b = 256 (oy + 4 jf + k + 1) - y0``, the depth of the bottom of lane row
jf below the start, the walker skips

    s = (F * dy - 4096 (b - 1021)) >>> 22

lane rows, cut to 0 to jl - jf, and starts at lane row jf + s. That is the
first lane row whose bottom lies less than 3 u above the estimated depth
of the entry, F dy / 4096, or below it.

A segment that enters within a few u below the bottom of one of the
lane's rows can therefore start a row early, in a row where it still lies
outside the window. For example, in a 64 x 64 window at origin (0, 0) the
segment (-80, 1750) to (320, 3250) reaches x = 0 at y = 2050, 2 u below
row 7. In lane 3, jf = 1 (row 7) and b = 298. With adx = 400, nx = 7 and
recip(400) = 655, f = (10240 x 655) >> 13 = 818 and F = 815. Then
F dy - 4096 (b - 1021) = 4,183,908, just under 2^22, so s = 0 and the
walker starts at row 7, which has no record in the window. The same
segment 4 u lower, (-80, 1754) to (320, 3254), has b = 294 and s = 1, so
its walker starts at row 11, the row of its first record.

Passes
------

The pass controller in the top runs each pass through four phases: bin,
drain, scan and scatter.

Configuration
~~~~~~~~~~~~~

Register writes go to shadow copies. A new pass starts at the first clock
edge at which, with no pass open, the binner accepts a segment or holds
one in its input queue. At that edge the controller copies the shadows
(``CTRL``, ``ORIGIN``, ``SIZE`` and ``LIST_BASE``) into the active
configuration and sends it to the lanes as an in-order configuration
command, and the segment follows it in the next cycle, so the first
segment of a pass is not delayed. A write taken at an earlier edge
belongs to the pass, and one taken at that edge or later to the next. A continuation pass keeps
the configuration of the pass that it continues, except that its list
starts where that pass's list ended. A pass is therefore binned under one
configuration in every lane, whatever the host writes while it runs.

Bin
~~~

Each accepted segment is held in the top's input queue and broadcast to
the four lanes. A broadcast needs a credit from every lane's segment
queue (16 entries). A lane returns a credit for every queue entry that it
frees.

A pass ends in one of three ways:

1. a segment with the path-end flag is broadcast while
   ``CTRL.pass_per_path`` is set
2. the last segment accepted before a ``PASS_END`` write is acknowledged
   has been broadcast
3. a lane reports a full record store.

A ``PASS_END`` write stays pending through stops and continuations until
its segment has been broadcast. It does nothing if no segment was accepted
since the last pass that a path-end flag or a ``PASS_END`` write ended, or
if its segment ended a pass by its path-end flag.

For the first two the controller stops broadcasting and sends an end
command behind the last segment, so each lane finishes its queue first.
For the third it sends a stop command, which each lane acts on as soon as
it reaches the lane's station, ahead of its queue: the walkers halt where
they stand, mid-segment, and the lane reports stopped once its counter
updates are written.

Drain
~~~~~

The lanes' ended and stopped flags reach the top through the same
stations as everything else, so the controller waits a fixed drain count
of 16 cycles after it sends an end or stop command before it reads the
flags. A command reaches lane 3's queue 6 cycles after it leaves the
controller (broadcast register, four stations, queue), and a flag comes
back in 6 (status register, four stations, top register), so 12 cycles
would do. We keep 4 cycles of margin.

After an end command the controller waits until every lane is ended (the
end command left its queue, walkers idle, updates written). If a lane
reports a full store meanwhile, the controller sends a stop command and
waits for every lane to be ended or stopped instead. Only a configuration
command clears a lane's ended flag, so a lane that took the end command
before the stop still reports ended after the resume.

Scan
~~~~

The controller sends a scan command to the lanes and starts the
compactor's scan. Each lane reads its counters one tile a cycle and clears
each word once its last window tile is read, so every counter of the
window is zero after the scan, for odd widths too. Lane k sends tile (row 4 j + k,
column c) in scan step t = W j + c, for j from 0 to ceil(H / 4) - 1 and c
from 0 to W - 1. A lane whose row 4 j + k lies outside the window sends a
zero tile in its place, so the compactor always gets four tiles a step. A
full 64 x 64 pass scans in 1,024 steps.

The compactor takes the four tiles of a step in lane order. It keeps one
running crossing sum per lane, cleared at column 0, whose value after a
tile is that tile's backdrop (the prefix sum of crossings along the row,
including the tile). It keeps one running count total across all tiles in
scan order, whose value before a tile is the tile's list offset. It writes
the offsets into its offset banks.

Headers
~~~~~~~

For each row the compactor tracks the run of record-free tiles that ends
at the current tile. The backdrop is constant along such a run. A tile
with records gets a tile header, which also gives the length of the run
just left of it when the run's backdrop is not zero (its span field). A
run that reaches the window's last column with a non-zero backdrop gets a
span header. Each row therefore gives at most one header a step, and a
fill of the whole window gives one span header per row. Runs with a zero
backdrop give nothing.

Headers leave in scan order, in lane order within a step, through a
32-entry header queue that sends one header a cycle while ``hdr_ready`` is
high. The scan takes a step in a cycle only if the queue's occupancy plus
the headers of the step before, which are still in the scan's second
stage, is at most 28, the depth less the four headers that one step can
add. The end items close the scan without that test.

With ``hdr_ready`` high through the scan and the lanes' tiles ready, a pass
therefore scans in exactly W x ceil(H / 4) steps, one a cycle, plus the
fill, if and only if every run of n >= 2 consecutive steps that another
step follows issues at most n + 26 headers. A run that issues one header
more delays every later step by exactly one cycle, and in general each
cycle of a stall lowers the occupancy by one. For example, nine steps in
a row with a header in each of the four rows (36 headers) pass without a
stall, and the step after them waits one cycle. The 188-header pass of
review finding R29 peaks at 23 and scans in 1,024 cycles. A pass whose
headers outnumber its steps by more than 26 over some run is bound by the
header rate, one header a cycle, whatever its total. The figures of the
workload and of the dense test scenes are in run ``r17``.

Scatter
~~~~~~~

The controller sends a scatter command to the lanes and starts the
compactor's scatter. A continuation pass's base is the base of the pass
before it plus that pass's record count, so its records never overwrite
the ones that pass wrote. Each lane reads its stores in order, store 0 first,
one record a cycle, and sends them to compactor slice k. For each record
the slice reads the tile's offset, sends the record on list-write channel
k with slot ``LIST_BASE + offset`` (modulo 2^16), and writes the offset
plus one back. Consecutive records of one offset word are forwarded. Four
lanes scatter four records a cycle, and slices never share an offset
bank: tile i = 64 j + c of lane k sits in offset bank 2 k + (i div 512),
word (i mod 512) div 4, field i mod 4 (16 bits).

The records of one tile take the slots from its header's slot to slot +
count - 1. Which record takes which of those slots is free. When every
store is empty and every list-write channel and the header queue have
drained, the compactor sends a pass-end header and the pass ends.

Continuation
~~~~~~~~~~~~

After a pass that a stop ended, the next pass is a continuation: the
controller sends a resume command, the walkers go on with the same
segments, and every header of the new pass has its continuation bit set.
The records and crossing sums of a pass and its continuations add up to
those that one pass with large enough stores would give. The consumer
therefore adds the signed winding of the passes per tile first and applies
the fill rule to the sum. If the stop came during the drain after an
end command, that end command is still in the lane queues, and the
continuation pass ends behind it.

Throughput
----------

Peak binning is one record per walker per cycle, 4 x ``WALKERS`` a cycle.
The testbench workload must sustain 75% of that, measured as

    bin_efficiency_pct = 100 x RECORDS / (4 x WALKERS x BIN_CYCLES)

from the register port's counters. ``RECORDS`` counts records written to
the stores. ``BIN_CYCLES`` counts the cycles of the bin and drain phases
in which some lane reports, as seen at the top, a walker that holds a
segment and is not halted by a stop. Since the input carries one segment a cycle, only
segments that average more than 0.75 x 4 x ``WALKERS`` records can reach
the target.

The workload is the top-level testbench's ``+test=workload`` run, six
passes of the full 64 x 64 window with every ready held high. Each pass
sends 34 segments back to back in random order: three rectangles whose
vertical edges run nearly the whole window height (their horizontal edges
are dropped), twelve steep edges of that height leaning by up to 700 u,
and ten random segments of assorted lengths and angles, some outside the
window. The last one's path-end flag ends the pass, and no pass ends on a
full store. Its 204 segments write 7,937 records, 38.9 a segment, and it
sustains 83.4% in run ``t36``.

Closed paths of 6 to 14 edges with radius 6 to 24 tiles and of 4 to 8
edges with radius 16 to 30 tiles, measured by the port bench's
``+test=closed_paths`` run with seeds 1 to 4, average 10.4 to 11.6 and
23.9 to 25.0 records a segment and sustain only 68.9 to 73.3% and 71.6 to
73.1% in run ``t36``, which misses the target: crossings of a path's
edges meet in the counter banks, where a walker that loses stalls.

A full pass scans in 1,024 cycles plus the pipeline fill, unless it has
more headers than that, and scatters four records a cycle.

Latency
-------

Both bounds are measured on an idle binner with every ready input held
high, for segments whose first tile lies in lane 3 and for segments that
enter the window from its left. Cycle 0 is the cycle after the clock edge
at which the input register captures the segment.

.. list-table:: First record in lane 3, from the south edge
   :header-rows: 1

   * - Step
     - Cycle
   * - input register holds the segment
     - 0
   * - broadcast register (the input queue is bypassed when empty)
     - 1
   * - stations in lanes 0, 1, 2 and 3
     - 2 to 5
   * - lane queue bypass and setup, five stages
     - 6 to 10
   * - walker holds the first tile
     - 11
   * - store write enable at the macro pins
     - 12
   * - bound
     - 13

The table holds when the walker's start row has a record in the window.
Every row without one that the walker visits first adds a cycle, and so
does a walk down that ends early (Walkers), so the first example of First
row writes its first record in cycle 13. Lane k's station comes 3 - k
cycles before lane 3's, so the same steps put lane k's first record in
cycle 9 + k.

.. list-table:: Record read in lane 3 to its list-write beat at the south edge
   :header-rows: 1

   * - Step
     - Cycle
   * - store read enable at the macro pins
     - 0
   * - read data registered
     - 1
   * - record-bus register in lane 3
     - 2
   * - stations in lanes 2, 1 and 0
     - 3 to 5
   * - compactor input queue (bypassed when empty)
     - 6
   * - offset read and slot register
     - 7 to 8
   * - list-write queue and port register
     - 9 to 10
   * - bound
     - 12

The list memory's arbiter and the pass drain count are sized on these two
bounds.

Reset
-----

``rst_n`` is active low and synchronous. It passes two registers at the
pin and one register per partition in the top's west channel, and each
partition registers it once more before its own fan-out. The top's own
logic takes it through the same four registers, so every level enters and
leaves reset on the same edge. If ``rst_n`` is first low at clock edge n,
the reset acts at edge n + 4, and the ports show their reset values from
then on. If it is first high again at edge m, edge m + 4 is the first at
which the design acts, for example at which a register request can start
(it is taken at edge m + 5), so the ports keep their reset values until
then. ``rst_n`` must be held low for at least 8 cycles.

In reset no port accepts a transfer: ``seg_ready``, ``reg_ack``,
``hdr_valid`` and every ``lwK_valid`` are low. A register request can
start from edge m + 4 on. ``seg_ready``
rises once every lane has cleared its counter banks (about 140 cycles).
A reset in mid-traffic drops every segment, record and header in flight.
The configuration registers return to their reset values.

Test
----

Every flip-flop is scanned. There are 12 chains, two in each partition
and two in the top, with ports ``scan_in[11:0]``, ``scan_out[11:0]`` and
``scan_en``. Scan shift runs at 10 ns. Clock gates have their test enable
on ``scan_en``, so every register is clocked during shift. The memories'
clock gates are the exception: each memory port's clock runs only in the
cycles in which its enable is high, in shift as well, since the memories
are not scanned and act on no edge while their enable is low. The chains of
partition p (lane 0 to 3, then the compactor) are chains 2 p and 2 p + 1,
and the top's own are chains 10 and 11. While ``scan_en`` is low no
register takes its scan input, so ``scan_in`` may change at any time and
``scan_out`` carries nothing that the functional mode uses (see Clocking,
Scan in the functional mode).

The tester steps ``scan_en`` between shift and capture at the scan clock.
It changes the enable within 2 ns of a rising edge, the input budget of
every port in the shift mode, and holds it for at least one scan period,
so the capture edge comes one full period of 10 ns after the enable falls,
and the next shift edge one period after it rises. The shift mode times
the enable's paths to every SE pin and clock gate at that period, with the
case analysis of ``scan_en`` lifted, and flat timing reports its latest
arrival at the SE pins of each level.

Floorplan
---------

The top is a column of five partitions in an outline 2.5 times as high as
it is wide, since the binner sits in a column beside the shader array. The
compactor stands just above the south channel and the four lanes above it,
lane 0 lowest, all in orientation R0. Every wide interface leaves the south
edge under the compactor, so the lanes' buses run down the column through
the lanes below them. The top's own cells stand in the channels, and every
space between two partitions or between a partition and the die edge is a
channel of at most 12 um.

Partition outlines
~~~~~~~~~~~~~~~~~~

Both partitions are 153.216 um wide, a whole multiple of the top's grid of
0.576 um. Until the RTL freeze the floorplan script made each partition just
high enough, in whole pairs of rows, for its cells at the partition
utilization of 54%. The cells are counted from the synthesized netlist with
every flip-flop at the size of its scan flip-flop, over the core less the
macros and their keep-outs. Since the freeze the outlines stand as frozen,
the lane at 153.216 x 67.5 um and the compactor at 153.216 x 66.42 um, and
the script reports the utilization that the frozen outline gives the
current netlist.

.. list-table:: Utilization of the frozen outlines, run ``t12``
   :header-rows: 1

   * - Partition
     - Outline (um)
     - Cells (um2)
     - Macros with keep-out (um2)
     - Utilization
   * - lane
     - 153.216 x 67.5
     - 3,758.4
     - 3,172.3
     - 54.2%
   * - compactor
     - 153.216 x 66.42
     - 3,706.5
     - 3,009.6
     - 53.5%

The lane's cells grew after the freeze with the crossing rule of review
finding R27. At 54% they would need a lane 68.04 um high, so the frozen
outline holds them at 54.2%, 0.2 points above the partition utilization of
the targets. The compactor's outline gives 53.5%.

Outline
~~~~~~~

The floorplan script derives the outline from the partitions' footprints.
The widest partition and the west channel set the least width, and the
stack of partitions and channels, with 5 um between partitions, sets the
least height. Whichever asks for the larger die wins, and the die is a
whole number of sites (0.054 um) wide. Height beyond the stack widens the
channels between partitions up to 12 um, and the rest goes to the north
channel. Partition corners snap to the 0.048 um pitch of M4 and M5, on which
the partitions' pins lie.

.. list-table:: Outline from the footprints of run ``t09`` (um)
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - lane, compactor
     - their frozen outlines
     - 153.216 x 67.5, 153.216 x 66.42
   * - width
     - 10.032 (west channel) + 153.216, rounded up to a whole site
     - 163.296
   * - height
     - 2.5 x 163.296
     - 408.24
   * - stack with 5 um channels
     - 12 + 66.42 + 4 x 67.5 + 4 x 5 + 8
     - 376.42, which asks for a width of only 150.6
   * - channels between partitions
     - 5 + (408.24 - 376.42) / 4 = 12.96, held to 12 and snapped
     - 11.964 to 11.988
   * - north channel
     - the rest of the height
     - 11.892
   * - east channel
     - 163.296 - 10.032 - 153.216
     - 0.048

The width sets the height, so the partitions' heights only share out the
column. With every channel between partitions at its limit, the north
channel stays within 12 um only while 4 h >= 408.24 - 12 - 66.42 - 4 x 12 -
12, that is for lanes at least about 67.46 um high. The frozen lane, 67.5 um
high, leaves the north channel at 11.892 um, 0.108 um under its limit (run
``t04`` saw a lower lane push it past).

.. list-table:: Regions of run ``t09``
   :header-rows: 1

   * - Region
     - Place, south to north
     - Size (um)
     - Utilization
   * - south channel
     - along the south edge
     - 163.296 x 12.000
     - 31.4%
   * - west channel
     - west edge, above the south channel
     - 10.032 wide
     - 21.4%
   * - ``u_compactor``
     - above the south channel, at (10.032, 12.000)
     - 153.216 x 66.42
     -
   * - channels between partitions
     - between each pair
     - 11.964 to 11.988 high
     - no rows
   * - ``u_lane0`` to ``u_lane3``
     - stacked from (10.032, 90.384), lane 0 lowest
     - 153.216 x 67.5 each
     -
   * - north channel
     - above lane 3
     - 11.892 high
     - 1.2% (ties and their buffers)
   * - east channel
     - east edge
     - 0.048 wide
     - no rows

Rows stand only in the south, west and north channels, and placement
blockages cover the partitions, so the top's 7,609 cells (1,105.7 um2
without taps and fill, 10.2% SLVT) stay in the channels (run ``t09``). The
north channel holds only the ties of lane 3's north inputs and the buffers
that placement hangs on their longer wires. The port stage of each output
stream sits in a region under its compactor slice, 2.5 um wider on each side
than the stream's pins. The input queue, the pass controller with its
broadcast register and the register block have no region of their own. The
placer puts them at the foot of the west channel, below 170 um (the bottom
of lane 1), between their pins near the south-west corner and lane 0's west
band.

The partitions route on M1 to M6. The top routes on M1 to M7 and over the
partitions only on M7, since M1 to M6 are obstructed over each partition up
to 1 um from its edge, where its pins are reached. M8 and M9 carry power.
The floorplan check found no top wire below M7 over any partition in run
``t09``.

Inside a lane the record stores stand at the east and west edges toward the
south edge, where the records leave, with the counter banks beside them, and
the macros' pins face inward. A band down the
middle stays free of macros for the feedthroughs. The compactor's eight
offset banks stand in pairs above list-write channels 0 to 3, with the header
unit west of slice 0.

Pins
~~~~

The pin file (``flow/top/aare_bin.pins``) gives every port's edge, layer
and order, and the flow places the pins from it. The south edge carries,
west to east, the segment input, the headers and list-write 0 to 3 on M5,
two tracks (0.096 um) apart. Each stream is centred under the compactor's
pins of the same names where the compactor has them, so its bits drop
straight through the port stage. The west edge carries the clock, the reset,
the register port and the scan pins on M4, from 3 um above the south-west
corner and with 1 um between groups. The hand-off's pin table gives each
pin's place as built.

.. list-table:: Pin groups of run ``t09`` (um from the south-west corner)
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - From
     - To
   * - south
     - ``seg_valid`` to ``seg_data[63]``
     - 67
     - 3.036
     - 9.372
   * - south
     - ``hdr_valid`` to ``hdr_data[63]``
     - 66
     - 18.012
     - 24.252
   * - south
     - ``lw0_valid`` to ``lw0_record[63]``
     - 82
     - 52.716
     - 60.492
   * - south
     - ``lw1_valid`` to ``lw1_record[63]``
     - 82
     - 88.332
     - 96.108
   * - south
     - ``lw2_valid`` to ``lw2_record[63]``
     - 82
     - 109.644
     - 117.420
   * - south
     - ``lw3_valid`` to ``lw3_record[63]``
     - 82
     - 140.268
     - 148.044
   * - west
     - ``clk``, ``rst_n``
     - 2
     - 3.036
     - 3.132
   * - west
     - ``reg_req`` to ``reg_rdata[31]``
     - 72
     - 4.140
     - 10.956
   * - west
     - ``scan_en`` to ``scan_out[11]``
     - 25
     - 11.964
     - 14.268

Clocking
--------

``clk`` is the one clock, 943 ps in the functional mode and 10 ns in scan
shift. It enters on the west edge near the south corner. Rows stand only in
the channels, so the clock runs as a spine up the west channel, with a
branch to each partition's ``clk`` pin and one to the top's own tree.

Clock tree
~~~~~~~~~~

The tree builder first builds the tree of the top's own registers alone
(register block, input queue, port stages and pass controller, 16 clock
gates among them), balanced among themselves. The partitions' own trees
reach their registers about 352 ps (a lane) and 354 ps (the compactor)
after their ``clk`` pins at SS in run ``r36``, deeper than the top's, so
the top's tree hangs behind a buffer of its own that stands 75 um up the
channel from its branch. A long wire slows less than a
cell from FF to SS, as a lane's tree does, so the top's registers and the
partitions then move alike between the corners.

The spine is built by query from the partitions' ``clk`` pins and the top
tree's root. A root buffer (BUFx16f) stands at the pin, and its net runs up
the middle of the west channel to a center buffer (BUFx16f) halfway between
the lowest and the highest tap, at 165 um. Every tap has a branch buffer at
its own height: one for the top's tree and one for each partition. Each
branch takes the root's net or the center's and one of five sizes, and
balance buffers beside a partition's pin may delay it further. In run
``t36`` every branch takes the center's net, and lanes 1 and 2 have a
balance buffer each.

Inside a partition each memory port's clock runs through a clock gate of
its own, enabled by the port's enable, and the gate hangs on the tree ahead
of the registers around it: in a lane one tree buffer below the ``clk``
pin, in the compactor two below it for the read ports and about level with
the registers for the write ports, whose data have the least setup slack.
The memories' inputs want 50 ps of hold, which the earlier clock gives
them. The tree builder is given the BUFx8 and the BUFx12f for the lane's
register clusters and the BUFx16f for the levels above them, because a
BUFx16f at a cluster draws more than twice the power of a BUFx12f (run
record r32); in run ``r36`` 8 of the 53 leaf buffers of the lane's
ungated clock are BUFx16f all the same.

Balance
~~~~~~~

The port budgets keep 20 ps of skew between the two ends of a flight, so
every partition's mean clock arrival must lie within 20 ps of the top's
registers' mean, at SS and at FF, and the releases since 1.5 aim at
10 ps. Each partition's views give the mean clock arrival at its
registers, late at SS and early at FF, derated as its constraints derate
it. After the spine the flow takes a partition's mean as its pin's arrival
plus that mean, at both corners, and gives each branch the input net and
the size that bring both means nearest the top's, then adds balance
buffers while they bring the partition nearer. The clock tree stage's estimate differs
from flat timing by an offset for each partition and corner, which the flow
adds. ``make clock-offsets`` measures the offsets on a finished build, as
flat timing's gap of each partition's mean from the top's less the stage's
estimate of it (the stage writes that estimate beside its database), and
writes ``flow/top/clock_offsets.tcl``, half way from the committed values,
since the offsets steer the layout that they are measured on. On the spare
base they moved by up to 13 ps from one top build to the next (run record
r25). The offsets stand mainly for the placement estimate's pessimism on
the top's clock wires. With release 1.5's partitions two builds in a row
gave the same layout, and the release build measured the offsets within
1.5 ps of the committed ones (run record t28). Release 1.6's lanes have a
later tree of smaller clusters, and release 1.6 was built with offsets
measured on a working build of them before the ECO stage buffered the
lane's ``lane_id[1]`` port (run record r35). Flat timing of the release
run ``t36`` measured the offsets up to 18.8 ps from those (lane 3 at SS).
The lanes stand 6.5 to 18.9 ps after the top's registers at SS and 6.8 to
18.0 ps at FF, within the budgets' 20 ps but beyond the 10 ps aimed at,
and the compactor within 6.8 ps. The offsets measured on that run are
committed, taken in half way, and a copy of the release build rebuilt with
them from the top's tree stage gives +1.5 to +7.9 ps at SS and +4.6 to
+15.1 ps at FF, but it was not signed off.

.. list-table:: Mean clock arrival at the registers, flat timing, run ``t36`` (ps after the ``clk`` pin)
   :header-rows: 1

   * - Registers
     - SS, late
     - FF, early
   * - top
     - 582.8
     - 298.4
   * - compactor
     - 586.0
     - 305.2
   * - lanes 0 to 3
     - 589.3 to 601.7
     - 305.3 to 316.5

Every port flight pays the derate on the whole insertion delay, because an
input or output delay counts from a reference register and gets no
reconvergence credit. Release 1.2's spine had the top's mean at 483.9 ps at
SS; the deeper trees of release 1.3 cost each port flight about 7 ps of that
derate.

Scan in the functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``scan_en`` held at 0 no scan flop takes its SI input, yet the kit's
scan flops keep an SI setup arc with no condition. The functional mode
therefore cuts setup, and only setup, on the scan-only flights: a
``scan_in`` pin to the first flop of its chain and the last flop to its
``scan_out`` pin, at every level. Hold stays in both modes and the shift mode
times these flights in full. The scan proof (``make scan-proof``) shows
each level's final netlist equal to its RTL with ``scan_en`` at 0, which is
what makes the cut safe, and it fails on a netlist in which a scan input
reaches a functional register. The long scan runs delay every change well
past the lane's clock, so the lane's scan ports keep their own hold budgets
(the bus plan, Partition budgets).

Reset and scan in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset passes the two pin registers and one tap register per partition,
all within 7 um of the west edge, each tap placed by timing between the pin
registers and its partition's ``rst_n`` pin (run ``t09``).

The top's own chains 10 and 11 are stitched by location after the first
placement. Chain 10 runs out along the south half of the south channel and
back along its north half (789 flops), chain 11 the same way up and down the
west channel (878 flops), in run ``t23``. Both start and end on the west
edge. Once the clock tree stands, every chain at every level is stitched
again leaf by leaf: it keeps its flops, its first and its last, and takes
the others in the order in which it first meets their leaves, so that a
shift path rarely crosses between two clock gates' leaves. ``scan_en``
drives a buffer tree of its own (156 buffers in 9 levels in run ``t09``).

Power grid
----------

The top's grid is a mesh over the whole die on M7, M8 and M9, and each
partition's M6 straps join it from below. Inside a partition the grid runs
on M1 and M2 rails with M5 and M6 straps, over the macros too. The M6
straps are VDD and VSS pairs of 0.544 um every 5.4 um, the widest width in
M6's width table, because they carry each partition's current into the
top's M7.

.. list-table:: Straps of the top's mesh
   :header-rows: 1

   * - Layer
     - Straps
     - Connects down
   * - M9
     - VDD and VSS pairs of 2.0 um (the kit's widest), every 6.0 um
     - to M8, via cut pitch 0.114 um
   * - M8
     - the same, across
     - to M7, cut pitch 0.078 um
   * - M7
     - pairs of 0.544 um (the widest in M7's width table) every 5.184 um
     - through via stacks to the M2 rails of the channels, cut pitch
       0.078 um
   * - M7 over the partitions
     - a second set of pairs midway between the mesh's, and one more strap
       in the middle of each gap between pairs, VDD and VSS in turn
     - to the partitions' M6 straps, cut pitch 0.078 um

Over a partition each rail therefore has three M7 straps every 5.184 um.
The gap between two pairs is 2.592 - 1.536 = 1.056 um, so the extra strap
of 0.544 um leaves 0.256 um on either side. M7 carries few of the top's
signals over the partitions, and M7, M8 and M9 are already at their widest,
so more straps were the only way left to lower the top's drop.

Supply model
~~~~~~~~~~~~

We assume that the application processor feeds the block at M9 from pads
of 16 um on a 50 um grid for each rail. Both rails share the rows, VSS half
a pitch east of VDD, and the pads together are centred on the die. On the
outline that puts VDD pads at x = 19.148, 69.148 and 119.148 um, VSS pads
at x = 44.148, 94.148 and 144.148 um, and eight rows from y = 29.12 to
379.12 um, 24 pads a rail. Each pad's supply pin takes in every M9 strap
of its rail that the pad covers, 64 pin shapes a rail.

Drop budget
~~~~~~~~~~~

The static drop limit is 3% per rail. The drops of the levels add, because
a partition's own grid hangs from the top's at its M6 straps, so the limit
is shared out between them: 2% to the top, from the pads to the
partitions' pins, and 1% to each partition, from its pins to its cells. At
the 0.70 V of the analysis, which runs at TT, that is 14.0 mV for the top
and 7.0 mV for each partition. Each level's power comes from its own
sign-off on the testbench's workload, and the memories' part of it rests
on the stated estimates (2.5 mW for each 128 x 64 and 3.5 mW for each
256 x 64 macro, 17 mW a lane and 20 mW for the compactor). The integration
notes, section Power, give the power and the drop of each level as built.
On the workload of run ``t36`` the block draws 136.5 mW, which is 195 mA a
rail, 8 mA a pad and about 2.0 W per mm2 over its 0.0667 mm2 (135.3 mW in
run ``t34`` of release 1.5.1, 136.5 mW in run ``t30`` of release 1.5,
136.3 mW in run ``t27`` of release 1.4, 135.8 mW in run ``t23`` of release
1.3, and 269.5 mW in run ``t19`` of release 1.2, before the memories'
clocks were gated).

In the top's analysis the sign-off draws each partition's current at the
partition's centre from every one of its M6 straps, and feeds each supply
pin shape at a single point. A partition draws its current along the whole
strap, so the figure is pessimistic for the last stretch of M6 and its V6
array, which took 8.5 mV of the top's 20.4 mV on VDD before the straps were
widened (run records "t10: the top's static drop, part by part" and "t11:
the top's grid after the breakdown"). The top's drop is worst at the middle
of the compactor.

Spare cells
-----------

Every level carries spare cells, so that a fault found after tape-out can
be mended by a change of the metal layers alone. They stand in clusters
spread over each level's rows: the whole core of a partition, less the
memories and their keep-outs, and the top's south, west and north
channels. No placeable site lies more than 30 um (Manhattan) from a free
spare of each type. A spare is free while every input is on a net that a
spare tie cell drives and no output is connected.

Mix
~~~

The mix comes from what release 1.2's functional ECO added and from a
typical control fix. Run ``r18``'s ECO added 2,268 cells besides its hold
and repair buffers: 979 flops (43%), 777 AND-OR and OR-AND gates (mostly
OA332, then OA331, AO21 and OAI21), 257 wide ANDs and ORs, 225 buffers and
inverters (128 of them clock leaf buffers), 16 clock gates and 4 XOR or
XNOR gates, counted on run ``r18``'s layout against its base. A control fix is smaller. A sticky status bit
takes a flop and its set and clear term, ``q <= (q | set) & ~clear``, which
is one OAI21 and an inverter. A changed compare takes an XNOR or XOR a bit
and a NAND2 or NOR2 to join them. A gated enable takes a NAND2 and an
inverter, or a clock gate where it stops a group of registers. A partition's
cluster holds such a fix with a second state bit, and the AND-OR gates that
r18 shows most. The top's logic is port stages, registers and repeaters,
so its cluster holds one spare of each type, and a fix there draws on the
two or three clusters within reach.

.. list-table:: Spare types, one cluster
   :header-rows: 1

   * - Type
     - Cell
     - Partition
     - Top
     - Used for
   * - ``inv``
     - INVx1
     - 3
     - 1
     - a signal's polarity, the clear term of a status bit
   * - ``buf``
     - BUFx2
     - 2
     - 1
     - driving a mended signal further than a gate can, or a hold delay
   * - ``nand2``
     - NAND2x1
     - 3
     - 1
     - a gated enable, the join of a compare, wide ANDs as a tree
   * - ``nor2``
     - NOR2x1
     - 2
     - 1
     - wide ORs as a tree, the join of a compare
   * - ``aoi21``
     - AOI21x1
     - 2
     - 1
     - AND-OR terms and halves of a 2:1 multiplexer
   * - ``oai21``
     - OAI21x1
     - 2
     - 1
     - the set and clear term of a status bit, OR-AND terms
   * - ``xor2``
     - XOR2x2
     - 1
     - 1
     - a changed compare or parity
   * - ``xnor2``
     - XNOR2x2
     - 2
     - 1
     - an equality compare, bit by bit
   * - ``dff``
     - SDFHx1
     - 2
     - 1
     - a new state bit
   * - ``icg``
     - ICGx1
     - 1
     - 1
     - an enable that gates a group of registers' clock

Every cell is the kit's RVT flavour, the design's main one, and the one
that synthesis maps that function to. The flop is the design's scan flop
SDFHx1 rather than the plain DFFHQNx1, which is a fifth smaller, so that
an ECO's new register can join a chain by metal (SI from its neighbour's
QN, SE on ``scan_en``) and the design stays full scan. A partition's
cluster holds 20 spares and 4 tie cells, the top's 10 and 2.

Place
~~~~~

The spare stage runs after the power grid and before global placement, in
the partitions as ``1_6_spares`` and at the top as ``3_spares``. It samples
the rows every 1 um along a row and every fourth row, and chooses cluster
centres among every other sample point that stands at least 4 um from the
die's edges, since the rows along the edges take the ports' buffers and
stages. The centres cover every sample point at a reach of 24 um in a
partition and 26 um at the top. The rest of the 30 um is left for the
coarseness of the samples and the spread of a cluster, which is smaller
at the top. Three covers compete: a lattice on which the reach's diamonds
tile the plane (rows a reach apart, centres two reaches apart in a row,
every other row shifted by a reach), tried at every phase on a 4 um grid
with each lattice point moved to the nearest candidate and the points left
out covered greedily; a greedy cover that takes the candidate reaching
most uncovered points; and one that first picks the uncovered point that
the fewest candidates reach. Centres that others make redundant go, and
two centres give way to one candidate that reaches all that only they
reach. The cover with the fewest centres wins. Run ``r25`` takes 15
clusters in a lane, 16 in the compactor and 19 at the top.

A cluster's cells, widest first, each take the free legal site nearest the
centre in the rows within 2 um of it, with one free site east of each.
They are FIXED and dont_touch, and so are their tie nets. Clusters are
numbered from south to north, west to east. A spare is named
``spare_NN_TYPE_I`` (``spare_03_nand2_1`` is the second NAND2 of cluster
3), a tie cell ``spare_NN_tie_J``, and the net that it drives
``spare_NN_tie_J_net``, since a Verilog module can't hold a net and an
instance of one name. Nothing else in the design is named ``spare_*``.

Connection
~~~~~~~~~~

Every input is tied low through TIELOx1 cells, at most 12 inputs to a tie
cell, and every output is left open. The spare flop's clock is tied low
like its other inputs, so it draws no clock power, loads no tree and is
never seen by the tree builder. An ECO that takes one connects its clock
to the nearest leaf net of the tree. The timer counts the spare flops as
unclocked registers; the sign-off's constraint check accepts a register
whose clock pin is held constant, and the flow's own check after scan
stitching lets through a warning that lists spare clock pins alone. The
partitions' views and the top's clock balance average over clocked
registers only.

Spare cells stay out of the scan chains, whose stitching and restitching
skip them, and the floorplan check and the scan simulation fail on a spare
flop that is on a chain. The tree builder and the macro clock-gate step
never reach them, because their clock pins hang on tie nets and the step
finds a macro's gate from the macro's clock pin. Repair, resizing, the
top's tie-fanout repair, the ECO stages, filling and the final stages leave
FIXED and dont_touch cells and nets where they are, and the restitch's
removal of buffers without a load passes over them. The spare table of each
level (``make LEVEL-views``) fails unless every spare and tie of the spare
stage is present at its place and every spare is free, and
``make LEVEL-spare-reach`` fails unless each type reaches every placeable
site of the final layout within 30 um. ``make spare-reach-negative`` takes
one cluster out of a copy of the lane's final DEF and passes only when the
reach check fails on it.

``make cell-counts`` counts the spare cells and their ties apart from the
placed cells. The spares are 1 to 3% of each level's placed cells: in the
release run ``t36``/``r36`` 300 in a lane (1.1%), 320 in the compactor
(1.5%) and 190 at the top (2.8%).
