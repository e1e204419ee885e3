Sign-off excerpts
=================

These are short excerpts of the sign-off command's reports from the release
run (``r16`` for the partitions, ``t16`` for the top; run record "t15 and
t16: the release runs of 1.1"), on the layouts that the hand-off holds. The
full reports are written under ``build/signoff_LEVEL/`` by ``make signoff``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bin_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bin_compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS aare_bin: 30 passed; not applicable: frozen, antenna, rebuilt, record

``signoff/pending`` is empty.

Static drop
-----------

.. code-block:: text

   aare_bin       drop/VDD 1.7909 % (at most 2), 12.5 mV at u_compactor (86.631, 43.393)
   aare_bin       drop/VSS 1.5211 % (at most 2), 10.6 mV at u_compactor (86.631, 45.453)
   bin_compactor  drop/VDD 0.93757 % (at most 1), 6.56 mV at u_slice1.u_offset_bank0.u_macro
   bin_compactor  drop/VSS 0.99 % (at most 1), 6.93 mV at u_slice2.u_offset_bank0.u_macro
   bin_lane       drop/VDD 0.75643 % (at most 1), 5.29 mV at g_bank[2].u_bank.u_macro
   bin_lane       drop/VSS 0.78629 % (at most 1), 5.5 mV at g_bank[3].u_bank.u_macro

Worst paths
-----------

.. code-block:: text

   setup at SS, functional mode
   bin_lane       +39.5 ps  u_setup.s3_bottom_first[3] to u_setup.s4_product_first[29]
   bin_compactor  +32.8 ps  u_slice0.slot_value[0] to u_slice0.u_offset_bank1.u_macro
   aare_bin       +39.6 ps  seg_valid to u_pass_control.credit[13]

   hold at FF, functional mode
   bin_lane       +8.1 ps   u_setup.s1_dy[6] to u_setup.s1_dy[10]
   bin_compactor  +10.9 ps  g_lane[2].u_input_queue.g_entry[13].value[24] to
                            g_lane[2].u_input_queue.g_entry[10].value[24]
   aare_bin       +5.9 ps   seg_data[39] to u_input_queue.input_entry[39]

The top's worst setup path runs from the segment input into the pass
controller's credit counter, and its worst hold path from a segment data
pin into the input queue's entry register, both timed from the register
that the sign-off takes for the mean arrival of the top's registers. The
compactor's worst path ends at an offset bank, whose typical-only view makes
the figure an estimate.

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
