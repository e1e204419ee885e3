Sign-off excerpts
=================

These are short excerpts of the sign-off command's reports from the release
run (``r12`` for the partitions, ``t12`` for the top; run record "t12 and
r12: the release run"), on the layouts that the hand-off holds. The full
reports are written under ``build/signoff_LEVEL/`` by ``make signoff``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bin_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bin_compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN aare_bin (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, record

The top's one open item stands in ``signoff/pending``:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.037325 ns (at least 0), scan_in[7] to u_lane3/scan_in[1]; 51 of 4575 endpoints miss

Static drop
-----------

.. code-block:: text

   aare_bin       drop/VDD 1.7869 % (at most 2), 12.5 mV at u_compactor (86.631, 43.393)
   aare_bin       drop/VSS 1.5174 % (at most 2), 10.6 mV at u_compactor (86.631, 45.453)
   bin_compactor  drop/VDD 0.93757 % (at most 1), 6.56 mV at u_slice1.u_offset_bank0.u_macro
   bin_compactor  drop/VSS 0.98986 % (at most 1), 6.93 mV at u_slice2.u_offset_bank0.u_macro
   bin_lane       drop/VDD 0.75657 % (at most 1), 5.3 mV at g_bank[2].u_bank.u_macro
   bin_lane       drop/VSS 0.78643 % (at most 1), 5.51 mV at g_bank[3].u_bank.u_macro

Worst setup paths at SS
-----------------------

.. code-block:: text

   bin_lane       +40.4 ps  g_walker[0].u_walker.edge_step[1] to g_walker[0].u_walker.store_wdata[15]
   bin_compactor  +43.2 ps  hdr_ready to u_header_queue.hdr_data[62]
   aare_bin       -37.3 ps  scan_in[7] to u_lane3/scan_in[1]
                  -16.6 ps  reg_addr[1] to u_registers.reg_rdata[14]

The top's worst path starts at the scan input pin of chain 7, whose budget
counts from the register that the sign-off takes for the mean arrival of
the top's registers (548 ps late at SS), runs 330 um up the west channel
through five repeaters (140 ps) and is timed against the lane's view at its
``scan_in[1]`` pin. Flat timing reads the same flight with the lane's own
netlist and parasitics at -12.5 ps, and the register port at -19.2 ps
(the bus plan, Flight slacks).
