r01: delay figures for the partition budgets
============================================

The partition budgets in the bus plan scale a delay estimate of each part of
a flight. We took the estimate's figures from a timing probe at the slow
corner (RVT, 0.63 V, 100 C): a DFFHQNx2 launching through three BUFx4 into an
SDFHx2, with 4.3 fF on each net for 25 um of M5 (0.17 fF per um).

.. code-block:: text

   4.8   59.9  105.0  105.0 v r0/QN (DFFHQNx2_ASAP7_75t_R)
   4.8   26.3   63.0  168.0 v u1/Y (BUFx4_ASAP7_75t_R)
   4.8   25.5   50.9  218.9 v u2/Y (BUFx4_ASAP7_75t_R)
   0.5   14.8   42.3  261.2 v u3/Y (BUFx4_ASAP7_75t_R)
               -21.8  921.2   library setup time

.. list-table::
   :header-rows: 1

   * - Figure
     - Value used
   * - clock-to-output
     - 105 ps
   * - setup
     - 22 ps
   * - buffer stage per 25 um
     - 50 ps, so 2.0 ps per um
   * - pin stage
     - 40 ps

The probe has no wire resistance, so the per-um figure is a little low for
long unbuffered wires; the budgets give every part more than twice its
estimate, which covers it. The probe was not repeated at LVT or SLVT.
