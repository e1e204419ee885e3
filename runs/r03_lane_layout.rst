r03: lane layout and the hold budget at its inputs
==================================================

The lane RTL went through CI (synthesis, scan, floorplan, grid, placement,
floorplan check, equivalence) and then the whole flow, at 8 threads.

CI took 1 minute for the layout stages and 16 s for the proof, which passed:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0

The stores and banks sit in one row along each side (record store at the
edge, then two banks), which keeps the lane at 153.216 x 58.86 um for 54% of
the free area; a store with a bank above it would have needed 84 um and left
the lane at 30%.

Hold at the inputs
------------------

In the first full run the receiver's budget was an input delay of 0 ps for
hold and the sender's an output delay of -20 ps. Hold repair then padded the
inputs to their station registers with delay cells, which the slow corner
reads as 40 ps each, and these paths missed setup:

.. code-block:: text

   768.0  988.3 ^ input external delay
    27.5 1018.1 ^ hold5183/Y (HB1xp67_ASAP7_75t_R)
    39.6 1057.7 ^ input1515/Y (HB1xp67_ASAP7_75t_L)
    41.2 1098.9 ^ hold6459/Y (HB1xp67_ASAP7_75t_R)
   -32.2   slack (VIOLATED)

The sender has most of a flight's setup time, so the hold budget moved to it:
outputs hold for 40 ps after the sender's mean clock, and inputs change no
earlier than 20 ps after the receiver's. The bus plan gives the reasoning.

.. list-table:: Lane after the ECO, extracted (setup at SS, hold at FF)
   :header-rows: 1

   * - Hold budget
     - WNS
     - TNS
     - Hold WNS
     - Cells
     - Utilization
   * - inputs 0, outputs -20
     - -32.2 ps
     - -3,890 ps
     - -2.7 ps
     - 24,620
     - 60.9 %
   * - inputs 20, outputs -40
     - -24.7 ps
     - -90 ps
     - +10.2 ps
     - 24,449
     - 60.7 %

Global routing left one track of overflow, and detailed routing finished with
no violations. The tree's skew was 14.3 ps at a latency of 229 to 243 ps.

The remaining misses run from an input pin straight into a clock gate's
enable, whose clock comes about 100 ps ahead of the registers' mean:

.. code-block:: text

   768.0  983.6 ^ input external delay
    16.8 1003.4 ^ input1562/Y (BUFx3_ASAP7_75t_SL)
     0.2 1003.6 ^ u_station_gate.u_icg/ENA (ICGx3_ASAP7_75t_L)
   113.3 1056.3   clock network delay (propagated)
   -24.7   slack (VIOLATED)

The budget assumes a register behind each input; a station whose clock gate
is enabled by the pin itself can't meet it in the flow.

Not checked: the shift mode, sign-off, and the lane's latency bounds on the
netlist.
