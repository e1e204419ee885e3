r07: the budget split with the receivers' clock gates
=====================================================

In both partitions the first layouts missed setup on paths from an input pin
into a clock gate's enable (runs ``r03``, ``r05`` and ``r06``), while every
output had 120 to 420 ps to spare. The budgets had taken each receiver as a
register right behind its pin (62 ps), and the scaling then gave the sender
of a lane-to-lane flight 720 ps of the cycle and the receiver 175 ps.

Cause
-----

The valid bits of the segment broadcast and of the record bus enable the
clock gates of the lane's stations and of the compactor's input queue
entries. A clock gate drives the subtree below it, so its own clock comes
100 to 140 ps before the registers' mean, and its setup is 44 to 67 ps. The
compactor's ready inputs go through several gates first. The worst receiving
paths of ``r06`` needed 164 ps (lane) to 281 ps (compactor) after the pin,
counting the endpoint's setup and its clock's lead on the mean:

.. code-block:: text

   768.0  981.1 ^ input external delay
    15.8 1000.2 ^ input1763/Y (BUFx3_ASAP7_75t_SL)
     0.1 1000.3 ^ u_station_gate.u_icg/ENA (ICGx3_ASAP7_75t_L)
   113.8 1056.8   clock network delay (propagated)
   -45.3  983.6   library setup time
   -16.7   slack (VIOLATED)

The sender, a station register at one edge of a lane, needs only its
clock-to-output and about 70 um of repeated wire.

Fix
---

The bus plan's partition budgets now take 280 ps for every receiver with
logic or a clock gate behind its pin, and the split is scaled again. A
lane-to-lane flight and lane 0's flights to and from the compactor give the
sender 432 ps and the receiver 474 ps, so the lanes' bus ports and the
compactor's record ports have input delays of 469 ps and output delays of
511 ps. The compactor's ready and command inputs from the top take 335 ps,
its header and list-write outputs 546 ps. Reset, scan and status keep 667 and
297 ps, and the hold budgets of ``r03`` stay. Every input, the clock too, is
now driven by a BUFx2, because the sign-off wants a driver on the clock.

Both sign-off configurations now hold the SDC to these figures as port
budgets. The early sign-off of the placed compactor passed them:

.. code-block:: text

   PASS  sdc          20 of 20 items passed, 125 s
   SIGNOFF PARTIAL bin_compactor (not signed off): 5 passed

Compactor
---------

The compactor went through the whole flow with the new budgets and the pin
access of run ``r08``. Worst slack of each port group after the ECO,
extracted, setup at SS and hold at FF (ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, old budgets (``r06``)
     - Setup, new budgets
     - Hold, new budgets
   * - ``rb_in``
     - -96.1
     - +79.5
     - +12.9
   * - ``hdr_ready``
     - -17.5
     - +32.5
     - +24.2
   * - ``lw*_ready``
     - -32.6
     - +99.4
     - +34.5
   * - ``ctl_*``
     - +9.7
     - +127.0
     - +20.4
   * - ``rbc_out``
     - +272.0
     - +121.8
     - +26.6
   * - ``hdr_*`` outputs
     - +299.1
     - +75.2
     - +26.0
   * - ``lw*_record``
     - +287.4
     - +50.1
     - +24.2
   * - ``sts_*``
     - +329.0
     - +340.9
     - +31.2

The tightest input is now ``hdr_ready`` into the header queue's output
data, through ten gates that the repair left on RVT because they met.

Not checked here: the lane with these budgets, which waits for its revised
RTL (run ``r09``), and flat timing of the flights across both levels, which
belongs to the top.
