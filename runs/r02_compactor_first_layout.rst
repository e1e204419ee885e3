r02: first layout of the compactor
==================================

The first run of the compactor RTL through the whole flow, at 8 threads. It
decided how the offset banks are clocked and showed two faults that the flow
alone can't remove.

Synthesis gave 16,322 cells, 7,699 of them registers, and 3,151 um2 of
standard cells outside the eight banks. With every flop counted as its scan
twin, 54% of the free core area sets the die at 153.216 x 66.42 um.

Macro clocks
------------

The banks' clock pins come off their net while the tree is built and are put
back on the register tree after it. Hung straight on the nearest leaf net,
each bank's two clock pins (25 fF each) slowed that leaf buffer, and the
bank was clocked 566 ps after the edge against 224 ps at its registers. A
BUFx4 of the bank's own, fed like a leaf, still gave 376 ps:

.. code-block:: text

   4    8.4   41.7   67.2  238.7 ^ clkbuf_4_13__f_clk/Y (BUFx4_ASAP7_75t_R)
   2   50.3  198.7  133.3  372.0 ^ u_slice3.u_offset_bank1.u_macro_clkbuf/Y (BUFx4_ASAP7_75t_R)

With the strongest tree buffer (BUFx12f) in that place the banks sit within
the registers' spread, and the latest clock pin of the report is a
register's again.

.. list-table::
   :header-rows: 1

   * - Bank clock
     - Latest bank clock pin
     - Hold buffers after the tree
     - Setup WNS after the tree
   * - on a leaf net
     - 566 ps
     - 3,257
     - -82.5 ps
   * - own BUFx4
     - 376 ps
     - 2,326
     - -122.4 ps
   * - own BUFx12f
     - within the registers
     - 2,163
     - -125.7 ps

Input paths
-----------

After the tree the worst setup paths run from ``rb_in`` through the input
queues' write enables to their clock gates, about 80 to 130 ps short:

.. code-block:: text

   768.0 1031.5 ^ input external delay
    30.2 1069.1 ^ remap2341/Y (AND2x6_ASAP7_75t_SL)
    25.0 1094.1 ^ remap1943/Y (AND2x4_ASAP7_75t_SL)
         1097.7 ^ g_lane[0].u_input_queue.g_entry[3].u_gate.u_icg/ENA (ICGx5_ASAP7_75t_L)
   151.4 1094.4   clock network delay (propagated)
          -82.5   slack (VIOLATED)

The budget gives the receiver 175 ps after the pin on the assumption that a
register sits right behind it. Here the valid bit of each slot decodes the
write pointer into sixteen clock-gate enables before any register, and the
clock gates take their clock about 110 ps before the registers' mean. The
flow can't close this; the input queue has to register the slot first.

Routing
-------

This run did not print global routing's overflow. Detailed routing stopped after 18 rounds
with 2,685 violations, all at the banks' pin edges on M4 and M5, most of them
between signal wires and the banks' own M4 supply stripes:

.. code-block:: text

   violation type: Corner Spacing
       srcs: net:_08073_ net:VDD
       bbox = (45.3760, 16.7760) - (45.3970, 16.8000) on Layer M4

The bank's LEF ends its M4 supply stripes 48 nm from the edge, and its
signal pins are 24 nm squares at the edge, some of them level with a
stripe's end, so any access to them comes within the spacing rule. This
stands as a known miss. Extraction then refused the layout (RCX-0577, 176
faults), so the ECO and final stages extract with
``-allow_connection_faults``, and their figures rest on a layout with shorts.

Not checked in this run: the shift mode, the TT corner, sign-off.
