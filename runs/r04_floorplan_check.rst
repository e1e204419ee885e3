r04: the floorplan check on good and bad input
==============================================

The floorplan check (``flow/check_floorplan.tcl``) holds a placed partition
to its floorplan and scan targets. Its first run, on the compactor right
after global placement, found three kinds of fault:

.. code-block:: text

   FAULT: 40 cells inside the keep-out of u_slice0.u_offset_bank0.u_macro
   FAULT: VDD has no side in the settings
   FAULT: chains differ in length: 3844 3842

The cells were still at their global places, which the detailed placer
moves out of the cut rows, so CI now checks the design after legal
placement. The supply ports have no pins of their own and are left out.
The chains came from four equal strips of flops, the last one short; each
chain now takes half of the flops, so the lengths differ by one at most. A
later run on the lane showed chains that seemed to break after 458 flops,
because timing repair had put an inverter between a flop and the next scan
input; the search now goes through buffers and inverters.

On the placed lane it passes:

.. code-block:: text

   utilization 56.0 % (planned 54 %, ceiling 70 %)
   chain 0: 1922 flops
   chain 1: 1923 flops
   floorplan check passed

A bad input made from that database, with the west record store turned
from MY to R0 in place, fails as it should:

.. code-block:: text

   FAULT: g_walker\[0\].u_store.u_macro faces the edge of the die
   Error: check_floorplan.tcl, 194 1 floorplan faults

Not checked: pins on a layer other than M4 and M5 were not tried as bad
input, nor a chain with a flop left off it.
