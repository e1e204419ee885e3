r33: partition hold at FF, timed in a session of that corner alone
==================================================================

The first release run of the lane's new clock tree (run record r32) signed
the lane off at +6.7 ps of hold at FF, against the +9 ps that every level's
sign-off must keep, while the flow's final stage read +10.0 ps on the same
database. That run was stopped once the lane's sign-off had reported.

Cause
-----

The worst end is an input of the record bus:

.. code-block:: text

   Startpoint: rb_in[40] (input port clocked by clk)
   Endpoint: g_slot[1].slot_payload[40]$_DFF_P_
   0.1893 ^ u_queue.g_entry[9].stored[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.2093 v input external delay
   0.2241 ^ g_slot[1].slot_payload[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.0067   slack (MET)

The port budgets count from the register whose clock arrival is nearest
the mean, by the sign-off's SDC helper, which picks it in each session.
The flow's stages load SS and FF together, and there the helper's
reference comes out another register than in a session of one corner, as
sign-off runs. A session with the FF libraries alone, on the final database
and its own parasitics, read +6.3 ps at that end, within 0.4 ps of
sign-off. The flow's hold repair had aimed at its own reference, so it left
the end short. The wider skew of the new lane tree (22.5 ps against 7.9 ps)
puts the two references further apart than in release 1.5, whose lane
signed off at +10.3 ps.

Fix
---

A new stage, ``5_hold`` (``flow/eco_hold.tcl``), runs after the ECO stage
on the routed database in a session with the FF corner alone. It reads the
ECO stage's parasitics and repairs hold to the flow's hold margin
(10 ps), padding only the ends that miss it. Only if a cell changed does
it place, route and extract again. On the lane of the stopped run it
resized three cells and added none:

.. code-block:: text

   worst slack min 6.34
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
       final |       3 |       0 |            0 |    -0.0% |  10.677 |   0.000 | u_setup.head\[290\]$_DFFE_PP_/SI
   cells at FF alone: 29443 before, 29443 after
   worst slack min 10.68

.. list-table::
   :header-rows: 1

   * - Lane, first build of r32's tree
     - before the stage
     - after
   * - hold at FF, one-corner session
     - +6.3 ps
     - +10.7 ps
   * - hold at FF, flow's two-corner estimate
     - +10.0 ps
     - +10.7 ps
   * - setup at SS, flow's estimate
     - +15.3 ps
     - +15.3 ps
   * - router's violations
     - 0
     - 0

The stage runs in every partition. The release run record gives the
sign-off's figures.

What was not checked
--------------------

The stage reads setup at neither corner, so a resized cell could take
setup slack that no session sees until the final stage; the final stage's
estimate and the sign-off read setup again. The top's stages still load
both corners; the top signed off hold at +15.0 ps in release 1.5.
