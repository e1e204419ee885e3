Sign-off excerpts
=================

These are short excerpts of the sign-off command's reports for each level:
the lane and the compactor from run ``r10``, the top from run ``t09``, on
the layouts that the hand-off holds. The full reports are the
``report.json`` files that each run writes beside its logs.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, worst (ps)
     - Hold, worst (ps)
     - Static drop, worst rail
     - Power (mW)
   * - ``bin_lane``
     - SIGNOFF PASS
     - +42.7
     - +9.8
     - 0.88% (limit 1%)
     - 49.15
   * - ``bin_compactor``
     - SIGNOFF PASS
     - +44.1
     - +10.5
     - 0.99% (limit 1%)
     - 70.70
   * - ``aare_bin``
     - SIGNOFF OPEN
     - +7.9
     - +10.0
     - 2.92% (limit 2%)
     - 268.97

Every check of the lane and the compactor passed. The top passed every
check but the static drop, which stands in ``signoff/pending``:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 718 s
         fail drop/VDD: 2.915 % (at most 2), 20.4 mV at u_compactor (86.631, 43.137)
         fail drop/VSS: 2.7726 % (at most 2), 19.4 mV at u_compactor (86.631, 45.453)
   SIGNOFF OPEN aare_bin (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
   rebuilt, faults, record

The faults check was not applicable in these runs, since the project's
faults were listed after them.

Worst paths
-----------

.. list-table:: Worst path of each check in the functional mode
   :header-rows: 1

   * - Level
     - Check
     - Slack (ps)
     - Path
   * - ``bin_lane``
     - setup at SS
     - +42.7
     - ``g_walker[1].u_walker.row_edge[1]`` to
       ``g_walker[1].u_walker.store_wdata[23]``
   * - ``bin_lane``
     - hold at FF
     - +9.8
     - ``u_queue.count[1]`` to ``u_queue.count[0]`` (scan input)
   * - ``bin_lane``
     - output setup at SS
     - +89.2
     - ``sbc_out[22]`` register to its pin
   * - ``bin_compactor``
     - setup at SS
     - +44.1
     - ``hdr_ready`` to ``u_header_queue.hdr_data[62]``
   * - ``bin_compactor``
     - hold at FF
     - +10.5
     - input queue entry 12 to entry 1 of lane 0 (scan input)
   * - ``bin_compactor``
     - output setup at SS
     - +92.3
     - ``u_slice3.u_list_queue.out_data[8]`` to ``lw3_record[8]``
   * - ``aare_bin``
     - setup at SS
     - +7.9
     - ``scan_in[7]`` to ``u_lane3/scan_in[1]``
   * - ``aare_bin``
     - hold at FF
     - +10.0
     - ``u_port_lw1.out_data[38]`` to ``u_port_lw1.skid_data[32]`` (scan
       input)
   * - ``aare_bin``
     - output setup at SS
     - +66.6
     - ``u_lane3/scan_out[0]`` to ``scan_out[6]``

The top's worst setup path runs from the scan input pin of chain 7 up the
west channel to lane 3. It is timed against the lane's view, and its budget
counts from the register that the sign-off takes for the mean arrival:

.. code-block:: text

   Startpoint: scan_in[7] (input port clocked by clk)
   Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk)
       Delay      Time   Description
                0.5490 ^ u_input_queue.g_entry[0].data[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.5200    1.0690 ^ input external delay
      0.0052    1.0742 ^ scan_in[7] (in)
      0.0218    1.0960 ^ rebuffer1735/Y (BUFx6f_ASAP7_75t_SL)
      0.0392    1.1352 ^ rebuffer327/Y (BUFx12f_ASAP7_75t_SL)
      0.0570    1.1922 ^ rebuffer756/Y (BUFx12f_ASAP7_75t_SL)
      0.0090    1.2012 ^ u_lane3/scan_in[1] (bin_lane)
                1.2012   data arrival time
      0.0036    1.1522 ^ u_lane3/clk (bin_lane)
     -0.0280    1.1242   clock uncertainty
      0.0849    1.2091   library setup time
                1.2091   data required time
                0.0079   slack (MET)

Flat timing across both levels reads the same flight with the lane's own
netlist and parasitics and keeps 26.0 ps on it, and its tightest flight is
the register port at 9.7 ps (the bus plan, Flight slacks).
