Sign-off excerpts
=================

These are short excerpts of the sign-off command's reports from the release
run of release 1.2 (``r19`` for the partitions, ``t19`` for the top; run
record "t19: the release run of 1.2"), on the layouts that the hand-off
holds. The compactor is signed off as ``bin_compactor_eco``, after its
header queue ECO, and the top as ``aare_bin_eco``, on that compactor's
views. The
full reports are written under ``build/signoff_LEVEL/`` by ``make signoff``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bin_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bin_compactor_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS aare_bin_eco: 30 passed; not applicable: frozen, antenna, rebuilt, record

``signoff/pending`` is empty.

Static drop
-----------

.. code-block:: text

   aare_bin_eco   drop/VDD 1.7974 % (at most 2), 12.6 mV at u_compactor (86.631, 43.393)
   aare_bin_eco   drop/VSS 1.527 % (at most 2), 10.7 mV at u_compactor (86.631, 45.453)
   bin_compactor_eco  drop/VDD 0.93757 % (at most 1), 6.56 mV at u_slice1.u_offset_bank0.u_macro
   bin_compactor_eco  drop/VSS 0.99 % (at most 1), 6.93 mV at u_slice2.u_offset_bank0.u_macro
   bin_lane       drop/VDD 0.75643 % (at most 1), 5.29 mV at g_bank[2].u_bank.u_macro
   bin_lane       drop/VSS 0.78629 % (at most 1), 5.5 mV at g_bank[3].u_bank.u_macro

Worst paths
-----------

.. code-block:: text

   setup at SS, functional mode
   bin_lane       +39.5 ps  u_setup.s3_bottom_first[3] to u_setup.s4_product_first[29]
   bin_compactor_eco  +27.0 ps  u_slice0.slot_value[0] to u_slice0.u_offset_bank1.u_macro
   aare_bin_eco   +39.6 ps  seg_valid to u_pass_control.credit[13]

   hold at FF, functional mode
   bin_lane       +8.1 ps   u_setup.s1_dy[6] to u_setup.s1_dy[10]
   bin_compactor_eco  +11.2 ps  g_lane[2].u_input_queue.g_entry[7].value[34] to
                                g_lane[2].u_input_queue.g_entry[8].value[37] (SI)
   aare_bin_eco   +5.9 ps   seg_data[39] to u_input_queue.input_entry[39]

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

The ECO's frozen table
----------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
           clock_tree 0 changes, placement 0 changes,
           listed: 0 frozen.except names that match no change
   PASS  goals        cells_moved 0 (at most 0), cells_resized 0 (at most 0)
   PASS  clocks       slew/func/TT 41.384 ps (at most 60), u_header_queue.g_bank[0].g_row[4].value[0]/CLK

The exceptions are the 503 cells that the ECO removed and its 1,123 new
cells of the clock tree (979 flops, 16 clock gates and 128 leaf buffers),
written by ``scripts/eco_frozen.py`` into
``signoff/bin_compactor_eco.frozen.toml``, which the ``rebuilt`` check
compares with the one built in the run.
