Aare-BIN interface
==================

This is what is seen at the ports of ``aare_bin`` and its partitions, and
at its registers. It is written to verify from. The behaviour behind it is
in the specification.

Top-level ports
---------------

Every port is timed on the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 8 cycles
   * - ``seg_valid``, ``seg_ready``
     - in, out
     - 1, 1
     - segment stream handshake
   * - ``seg_data``
     - in
     - 64
     - x0 in bits 15:0, y0 in 31:16, x1 in 47:32, y1 in 63:48, each signed
       12.4
   * - ``seg_path_end``
     - in
     - 1
     - the segment is the last of its path
   * - ``hdr_valid``, ``hdr_ready``
     - out, in
     - 1, 1
     - header stream handshake
   * - ``hdr_data``
     - out
     - 64
     - header, see Headers
   * - ``lwK_valid``, ``lwK_ready`` (K = 0 to 3)
     - out, in
     - 1, 1
     - list-write channel K handshake
   * - ``lwK_slot``
     - out
     - 16
     - list slot of the record
   * - ``lwK_record``
     - out
     - 64
     - the record, see Records
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - register request and acknowledge
   * - ``reg_we``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 5
     - word address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - write and read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - scan chains; in the functional mode ``scan_in`` is ignored and
       ``scan_out`` shows the last flop of its chain, which has no
       functional meaning

Streams
-------

The segment, header and list-write streams use valid and ready. A beat
moves at each rising edge where both are high. The sender holds valid and
the data steady until the beat moves, and may not take valid back. The
receiver may raise and drop ready at any time. ``seg_ready``,
``hdr_valid`` and ``lwK_valid`` come straight from registers.

Headers of a pass leave in scan order, one a cycle at most. The scan
issues up to four a step into a 32-entry header queue and waits while the
queue and the step in flight hold more than 28, so while ``hdr_ready`` is
high a pass's headers are delayed only where a run of n steps issues more
than n + 26 (the specification, Headers, gives the rule and its timing).

Records of one channel leave in the order in which lane K stored them.
The order between channels, and between list-write channels and the
header stream, is free, except that the pass-end header follows the last
list-write beat of its pass on every channel.

Segment
~~~~~~~

A segment is accepted only while ``seg_ready`` is high. ``seg_ready`` is
low in reset, until every lane has cleared its counter banks, and while
the input queue (4 entries) is full. Segments are accepted during every
phase of a pass and wait in the queue until the next bin phase.

Records
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:58
     - row
     - window row r of the tile
   * - 57:52
     - col
     - window column c of the tile
   * - 51
     - up
     - 1 when the original segment ran upward (direction -1)
   * - 50:42
     - x_in
     - x where the segment enters the tile (0 to 256)
   * - 41:33
     - y_in
     - y where the segment enters the tile (0 to 256)
   * - 32:24
     - x_out
     - x where the segment leaves the tile (0 to 256)
   * - 23:15
     - y_out
     - y where the segment leaves the tile (0 to 256)
   * - 14:0
     - 
     - 0

Coordinates are in u from the tile's top-left corner, whose absolute
position is (256 (ox + c), 256 (oy + r)). The segment runs from the entry
to the exit point with y never decreasing, whatever its original
direction, which the up bit gives.

Headers
~~~~~~~

Bits 63:62 give the kind and bit 61 is set in every header of a
continuation pass.

.. list-table:: Tile header (kind 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 60:55
     - row
     - window row
   * - 54:49
     - col
     - window column
   * - 48:43
     - span
     - record-free tiles just left of this one that share its backdrop,
       when the backdrop is not zero, else 0
   * - 42:33
     - count
     - records of the tile
   * - 32:17
     - slot
     - slot of the tile's first record
   * - 16:1
     - backdrop
     - signed winding at the tile's left edge just below the row's top
       edge (the specification, Crossings)
   * - 0
     - 
     - 0

.. list-table:: Span header (kind 1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 60:55
     - row
     - window row
   * - 54:49
     - col
     - first column of the span
   * - 48:42
     - length
     - tiles in the span, 1 to 64, ending at column W - 1
   * - 16:1
     - backdrop
     - signed backdrop of every tile of the span
   * - others
     - 
     - 0

.. list-table:: Pass-end header (kind 2)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 60
     - stopped
     - a stop ended the pass, so the next pass continues it
   * - 47:32
     - records
     - records scattered in the pass
   * - 31:16
     - headers
     - tile and span headers in the pass
   * - 15:0
     - base
     - ``LIST_BASE`` of the pass
   * - others
     - 
     - 0

Register port
-------------

A request starts when ``reg_req`` is high at a clock edge at which the
design is out of reset (see the specification, Reset). ``reg_we``,
``reg_addr`` and ``reg_wdata`` are held with it until ``reg_ack`` is seen
high. The port registers the request pins at that edge and takes the
request at the next one, so that no pin drives the read multiplexer.
``reg_ack`` is high for exactly one cycle, in the cycle after the request
is taken (the second cycle after it starts), and carries ``reg_rdata`` for
a read (0 for a write). A request that is still high in the acknowledge
cycle is the same request, so the next one may start in the cycle after
``reg_ack``. The port takes no request in reset. A request can start at
the first edge at which every level is out of reset (the specification,
Reset), and one whose take edge is the edge at which a reset acts is
lost, with no ``reg_ack``.

For example, a read whose ``reg_req`` is first high at edge 10 is taken
at edge 11, ``reg_ack`` is high from edge 11 to edge 12, and the host
may present the next request from edge 13 on.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0
     - ``CTRL``
     - rw
     - 0
     - 0: pass_per_path
   * - 1
     - ``ORIGIN``
     - rw
     - 0
     - 7:0 ox, 15:8 oy (signed tiles)
   * - 2
     - ``SIZE``
     - rw
     - 0x3f3f
     - 5:0 W - 1, 13:8 H - 1
   * - 3
     - ``LIST_BASE``
     - rw
     - 0
     - 15:0 base slot
   * - 4
     - ``PASS_END``
     - w
     - 
     - a write ends the pass after the last segment accepted before it
   * - 5
     - ``STATUS``
     - r
     - 
     - 0 ready (every lane has cleared its counter banks since reset), 3:1
       phase (0 bin or no pass open, 1 drain, 2 scan, 3 scatter), 4
       continuation
   * - 6
     - ``PASSES``
     - r
     - 0
     - passes completed
   * - 7
     - ``SEGMENTS``
     - r
     - 0
     - segments accepted
   * - 8
     - ``RECORDS``
     - r
     - 0
     - records written to the stores
   * - 9
     - ``BIN_CYCLES``
     - r
     - 0
     - cycles of the bin and drain phases in which a lane reports busy
   * - 10
     - ``SCAN_CYCLES``
     - r
     - 0
     - cycles of the last scan, from the scan command to the compactor's
       last tile
   * - 11
     - ``HEADERS``
     - r
     - 0
     - tile and span headers of the last completed pass

Bits that the table doesn't name read as 0 and ignore writes, as do
addresses 12 to 31. The counters are 32 bits and wrap.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A write to ``CTRL``, ``ORIGIN``, ``SIZE`` or ``LIST_BASE`` changes the
  shadow copy at once and a read returns the shadow. The binner uses the
  shadows from the next pass that is not a continuation.
- A new pass takes the shadows at the edge at which, with no pass open,
  the binner accepts a segment or holds one in its input queue. A write
  taken at an earlier edge belongs to the pass, and one taken at that edge
  or later to the next pass. While a segment waits for the next pass, that
  pass takes the shadows at most two edges after the pass-end header of the
  pass before moves, and possibly long before it moves. Which pass takes a
  write made between the segment's acceptance and two edges after that
  header moves is therefore free.
- A write to ``PASS_END`` ends the pass after the last segment accepted
  before its take edge (whether a segment accepted at the take edge
  itself belongs to the pass is free), in whatever phase it comes and across stops and
  continuations. It does nothing if no segment was accepted since the
  last pass that a path-end flag or a ``PASS_END`` write ended, or if that
  segment already ended a pass by its path-end flag. Two writes with no
  segment accepted between them end one pass.
- A path-end segment ends the pass after it when ``pass_per_path`` was
  set at the start of the pass, whatever the host writes meanwhile.
- Counters read the value they held in the cycle that ends at the edge
  at which the request is taken. ``SEGMENTS`` counts a segment one cycle
  after the edge at which it is accepted, so a segment accepted at the
  take edge or at the edge before it is not yet counted.
- Two records of one tile take two different slots of the tile's range;
  which takes which is free.

Partition ports
---------------

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - west
     - clock, reset tap from the top
   * - ``lane_id``
     - in
     - 2
     - west
     - strap, k
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - west
     - scan
   * - ``sb_in_valid``, ``sb_in_cmd``, ``sb_in_data``
     - in
     - 1, 3, 64
     - south
     - segment broadcast from below
   * - ``sb_out_valid``, ``sb_out_cmd``, ``sb_out_data``
     - out
     - 1, 3, 64
     - north
     - segment broadcast to the lane above
   * - ``sbc_in``
     - in
     - 32
     - north
     - credit and status slots from the lane above
   * - ``sbc_out``
     - out
     - 32
     - south
     - credit and status slots to the lane below
   * - ``rb_in``
     - in
     - 268
     - north
     - record bus slots from the lane above
   * - ``rb_out``
     - out
     - 268
     - south
     - record bus slots to the lane below
   * - ``rbc_in``
     - in
     - 4
     - south
     - record credits from below
   * - ``rbc_out``
     - out
     - 4
     - north
     - record credits to the lane above

Every bus has one register station in each lane. A southbound bus shifts
slot i of the lane above into slot i + 1 and puts the lane's own traffic
in slot 0, so slot k leaves lane 0 for lane k. A northbound bus shifts the
other way: a lane takes slot 0 and passes slot i + 1 on as slot i. Lane
3's north inputs are tied to 0 in the top's north channel, and its north
outputs are left open.

.. list-table:: Broadcast commands (``sb_*_cmd``)
   :header-rows: 1

   * - Code
     - Command
     - Kind
     - Data
   * - 0
     - segment
     - in order
     - the segment as it arrived
   * - 1
     - configuration
     - in order
     - 7:0 ox, 15:8 oy, 21:16 W - 1, 29:24 H - 1
   * - 2
     - end
     - in order
     - 
   * - 3
     - stop
     - at the station
     - 
   * - 4
     - scan
     - at the station
     - 
   * - 5
     - scatter
     - at the station
     - 
   * - 6
     - resume
     - at the station
     - 

An in-order command takes a queue entry, and so a credit. Code 7 is
ignored. Between a stop and its resume the broadcast brings the lane no
in-order command.

.. list-table:: Status slot (8 bits of ``sbc_*``)
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - credit
     - one segment queue entry was freed
   * - 1
     - ended
     - the end command left the queue, walkers are idle and updates
       written (cleared by a configuration command only)
   * - 2
     - stopped
     - a stop arrived, walkers are halted and updates written (cleared by
       resume)
   * - 3
     - full
     - a record store is full (cleared by scatter)
   * - 4
     - busy
     - some walker holds a segment and the lane is not stopped
   * - 6:5
     - records
     - records written to the stores in this cycle
   * - 7
     - ready
     - the counter banks are cleared after reset

.. list-table:: Record bus slot (67 bits of ``rb_*``, slot s at bits 67 s + 66 to 67 s)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 66
     - valid
     - 
   * - 65:64
     - kind
     - 0 record, 1 tile counts, 2 end of scan or scatter
   * - 63:0
     - data
     - the record; for tile counts 31:16 crossing sum and 15:0 count

A lane sends a record-bus item only with a credit from its compactor
input queue (16 entries). Bit k of ``rbc`` returns one credit to lane k.

Compactor
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - west
     - clock, reset tap from the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - west
     - scan
   * - ``rb_in``, ``rbc_out``
     - in, out
     - 268, 4
     - north
     - record bus from lane 0 and its credits
   * - ``ctl_valid``, ``ctl_cmd``
     - in
     - 1, 2
     - west
     - command from the pass controller, 1 scan, 2 scatter
   * - ``ctl_width_m1``, ``ctl_height_m1``
     - in
     - 6, 6
     - west
     - window of the pass, taken with the scan command
   * - ``ctl_base``, ``ctl_cont``
     - in
     - 16, 1
     - west
     - list base and continuation bit, taken with the scan command
   * - ``ctl_stopped``
     - in
     - 1
     - west
     - the pass ended by a stop, taken with the scatter command
   * - ``sts_scan_done``
     - out
     - 1
     - west
     - high from the last tile of the scan until the next command
   * - ``sts_pass_done``
     - out
     - 1
     - west
     - high for one cycle after the pass-end header has left
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data``
     - out, in, out
     - 1, 1, 64
     - south
     - headers, west of slice 0
   * - ``lwK_valid``, ``lwK_ready``, ``lwK_slot``, ``lwK_record``
     - out, in, out, out
     - 1, 1, 16, 64
     - south
     - list-write channel K, under slice K
