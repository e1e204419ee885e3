t05: slew on the record-bus slot that wraps
===========================================

After run ``t04`` the top's electrical report listed 35 pins over the lanes'
slew limit of 320 ps, all on slot 3 of the record bus between lanes:

.. code-block:: text

   u_lane1/rb_in[214]                    320.00  408.34  -88.34 (VIOLATED)
   u_lane2/rb_out[214]                   320.00  407.15  -87.15 (VIOLATED)

A lane's ``rb_in`` slot 3 is never used, and its pins stand in the west
record column, while the lane above sends that slot from the east column. The
wire runs back across about 78 um of the channel from an output stage sized
for a short hop, and the flow no longer lets repair buffer it (run ``t04``).
We gave every flight between partitions whose pins lie more than 40 um
apart a routing rule of twice the width and spacing on M2 to M7. That covers
201 record-bus nets and 3 record-credit nets.

.. list-table::
   :header-rows: 1

   * - Wires of the wrapping slot
     - Slew violations
     - Worst setup (SS, top with views)
     - Worst hold (FF)
   * - default width
     - 35
     - -10.8 ps
     - 11.3 ps
   * - twice the width and spacing
     - 0
     - 9.0 ps
     - 12.6 ps

The global router drops the rule where it is short of tracks. In run ``t06``
it did so on 136 of the 204 nets, and the electrical report still
listed no violation. Moving ``rb_in`` slot 3 east of the last record column
in the lanes' pin plan would shorten these wires to one column, like the
others.
