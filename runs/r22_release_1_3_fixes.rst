r22: release 1.3, the header queue folded in and the fixes
==========================================================

Release 1.3 builds every level from RTL with the header queue of 32 entries
in ``rtl/``, and recovers the cells and the power that run ``r21`` found in
release 1.2's layouts. Every attempt below was a build of all three levels
in one build folder (the layout takes about five minutes a level, so each
idea was judged on whole layouts rather than at placement), read through
``make hold-classes``, ``make cell-counts``, the partitions' quick sign-off
(``--only slack,electrical,clocks``) and flat timing. The figures of the
last attempt are those of the commit that the release run ``t23``/``r23``
builds again, and the layouts came out identical when make rebuilt them
from their stamps (cells, area and slack of every stage equal).

Fold
----

``rtl/`` took release 1.2's RTL patch, ``tb/`` and ``tests/cases/`` the
locked bench. The folded compactor, synthesized with the release's script,
is equal to release 1.2's patched RTL with ``scan_en`` at 0 (the prover's
line, exit 0 after 11 s)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

Power: the macros' clocks
-------------------------

Run ``r21`` found the macros at 93.5% of the chip's 269.5 mW, almost all of
it the 1.345 pJ that their Liberty models charge on every edge of a clock
pin, while the banks read in 8 to 20% of the cycles, wrote in 14 to 18%,
and the record stores were enabled in 16 to 18%. The macro acts on an edge
only while its enable is high, so each port's clock now runs through a
clock gate of the kit, enabled by that port's enable (``rtl/sram_*.sv``).
Nothing else changed in the RTL.

``make macro-gate-proof`` proves each partition with the new wrappers equal
at its ports, memory contents included, to the same partition with release
1.2's, with the macros built from their behavioural models and ``scan_en``
at 0: the lane in 786 s and the compactor in 487 s, both exit 0. The same
proof on a wrapper whose read port is clocked by the write enable finds the
difference at ``rdata[0]`` in 30 s (``make macro-gate-proof-negative``). The
proof says nothing of the shift mode, in which the gates follow enables
that the shifting registers drive, and rests on the models: a stopped clock
holds the read data. For the lane, synthesis reported its own step from RTL
to the proved netlist as simulated, not proved.

The gates cost a cell per port (10 in a lane, 16 in the compactor) and put
a new load in the clock's way, which the next part deals with.

Hold: the macros' inputs
------------------------

In release 1.2 each macro had a clock buffer beside the nearest leaf of the
registers' tree, so its clock came with the registers', and its inputs,
which want 50 ps of hold, took 1,153 delay cells in each lane. Their setup
slack said where the clock could go: 490 ps and more into the lane's
macros, 17 to 137 ps into the compactor's, from the release 1.2 layouts
with their extracted parasitics.

.. list-table:: Macro clocks, and the hold buffers of a lane and of the compactor after detailed routing (attempt 5: final stage)
   :header-rows: 1

   * - Attempt
     - Macro clock
     - Lane (macro inputs)
     - Compactor (macro inputs)
   * - 1
     - gate (ICGx1) beside the nearest leaf, a bug left the lane's there
     - 2,758 (1,740)
     - 2,440 (843)
   * - 2
     - ICGx1, lane two buffers below the port, compactor beside the leaf
     - 2,074 (945)
     - 2,440 (843)
   * - 3
     - ICGx4 with a BUFx12f of its own; lane two buffers below the port, the compactor's
       read ports two below the port and its write ports three above the leaf
     - 1,334 (112)
     - 1,827 (2)
   * - 4
     - as 3, and the kit's delay cells HB2 to HB4 freed for hold repair
     - 1,689 (341)
     - 1,639 (0)
   * - 5
     - as 4, the lane one buffer below the port
     - 982 (6), final
     - 1,767 (2), final

The weakest gate took 80 to 110 ps at FF to drive a macro clock pin at the
end of a long wire from a shallow net, which made the macro later than the
registers, not earlier, so the gate took ICGx4 and a buffer beside it. The
compactor's write data came with 86 ps of setup at placement, so its write
ports stay about level with the registers. Attempts 3 and 4 differ by the
delay cells alone and the lane went up, not down: its tree came out
otherwise, which shows how far a count of one build can move. The delay
cells stay, since repair takes them where one HB1 would not do.

Hold: the scan chains
---------------------

Release 1.2 stitched each chain by location before the clock tree, so a
chain ran across the leaves of different clock gates; half the hold buffers
of the chip were on SI pins, padding the skew between those leaves. The
tree stage now stitches the chains again once the tree stands
(``flow/scan_restitch.tcl``): each chain keeps its flops, its first and its
last, and takes the others leaf by leaf. Links between leaves went from
2,612 to 254 in the lane, 6,963 to 509 in the compactor and 700 to 89 at the
top, and the SI hold buffers from 1,369 to 162, 4,539 to 238 and 419 to 47
(a lane, the compactor, the top). ``make scan-sim`` shifts every chain at its
counted length, and the floorplan checks trace them.

The top's clock
---------------

Flat timing of release 1.2 had the partitions -16.7 to +19.9 ps from the
top's registers, against the 20 ps that the budgets keep. The new partitions
have deeper trees than release 1.2's (the lane's reaches its registers about
350 ps after its pin at SS), and the macros' early clocks broke the way the
top balanced them, by the middle of the timing model's shortest and longest
clock paths.

.. list-table:: Partition means from the top's in flat timing, SS / FF (ps)
   :header-rows: 1

   * - Attempt
     - Change
     - Compactor
     - Lanes
   * - 5
     - as release 1.2
     - +38.8 / +28.7
     - +58.8 to +69.4 / +41.8 to +51.5
   * - 6
     - the views give the registers' mean arrival, which the top balances on
     - -16.3 / -33.8
     - -7.9 to +21.0 / +2.7 to +28.6
   * - 7
     - both corners balanced, branches chosen twice, up to six balance buffers
     - +21.2 / -15.4
     - -11.8 to -0.2 / +4.6 to +17.6
   * - 8
     - the top's registers behind two more buffers, so every partition hangs
       on the center as they do
     - -12.9 / +4.7
     - -11.5 to -4.8 / +5.9 to +19.2
   * - 9
     - aim at the flat means through an offset of 12 / 5 ps
     - -4.0 / +9.9
     - -5.4 to +14.3 / +17.2 to +22.6
   * - 10
     - that delay as one buffer 100 um up the channel, since a lane's tree
       runs long wires that slow less than cells from FF to SS
     - -1.1 / -2.5
     - -20.7 to +5.6 / +1.2 to +9.2
   * - 11
     - aim at the flat means through an offset of 8 / 3 ps
     - +9.5 / +0.5
     - -9.4 to +3.2 / +0.7 to +9.0
   * - 13
     - the top's layout leaves the scan enable's setup alone (below)
     - -8.4 / -4.8
     - -19.9 to +1.1 / +0.4 to +7.6
   * - 14
     - an offset for each partition, from attempts 11 and 13
     - -8.5 / -5.5
     - -13.5 to +0.1 / -0.8 to +7.3, final

The stage's estimate of a partition's mean differed from flat timing by
-3.5 to +16.5 ps at SS, the least for the lanes far up the die, and by about
half that at FF, and the spread between two builds of one partition was up
to 7 ps. The offsets of ``flow/top/settings.tcl`` are a calibration of that
estimate, and a new layout of the top's spine wants them measured again.

Attempt 11 left 1,612 hold buffers at the top, 1,101 of them from the route
stage for 46 endpoints. The scan enable was timed for setup in the top's
layout, unlike the partitions', and its paths into the registers' SE pins
missed by 48 ps once the top's registers took their later clock, so hold
repair, which keeps setup whole, could not delay them and spent its buffers
around them. With the enable's setup left to the shift mode, as in the
partitions, the top kept 1,150 to 1,301. Attempt 12 wrote that exception
into the shift mode's constraints as well, and flat timing found the enable's
flight unconstrained; attempt 13 keeps it to the layout.

Results
-------

The last attempt (14), against release 1.2's release run (``t19``/``r19``,
and ``r21`` for the classes). The partitions' figures are their full
sign-off on this build; the top's are flat timing and its sign-off.

.. list-table:: Hold buffers by endpoint class, chip (four lanes counted)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Attempt 14
   * - scan SI pins
     - 10,455
     - 933
   * - macro inputs
     - 5,282
     - 26
   * - output ports and partition outputs
     - 3,719 and 205
     - 2,039 and 862
   * - input ports
     - 779
     - 1,833
   * - D pins from registers, and other
     - 299
     - 1,303
   * - total
     - 20,739
     - 6,996

Most of what is left is at ports: the budgets' 20 ps of input hold and
40 ps of output hold. The input ports took more than before (779 to 1,833),
since in the new trees the gated registers behind them take their clock
later against the mean that the budgets count from. At the top, the
compactor's header and list-write outputs run into the port stages'
registers, which sit behind clock gates and take their clock about 55 ps
after the compactor's registers that drive them (862 buffers, all from the
route stage). The top's flat timing shows those flights with 41 to 58 ps of
hold left, so the top's model of the compactor is pessimistic there; that
was not pursued.

Placed cells came to 139,741 for the chip (lane 27,528, compactor 22,040,
top 7,589), against 153,396. That is 259 under the release's 140,000, so a
later change can lose it. The tie cells (1,525) did not come down: the
repair gives each load its own tie and undid a merge of the lane's 256
mask ties into 16 (tried on the lane's placed stage). The lane's clock tree
grew from 259 to 465 buffers with the new placement, and a wider slew aim
for its leaves (45 and 55 ps) did not shrink it (465 and 481).

Power on the workload (sign-off, typical corner): the lane 25.8 mW (49.2),
the compactor 30.9 mW (71.2). The macros' fixed estimates, 2.5 and 3.5 mW
each, are unchanged.

Setup at SS in the partitions' sign-off: lane +39.2 ps, compactor
+52.8 ps; hold at FF +9.9 and +11.8 ps. Flat timing: worst setup +18.5 ps,
worst hold +10.0 ps, every flight met in both modes.

Not done
--------

- The port budgets were left as they are. Flat timing shows 63.7 to
  117.8 ps of hold on the buses between partitions, so the budgets are far from tight
  there, but they are the bus plan's and the release keeps its margins.
- The top's clock insertion grew from 484 to 633 ps at SS, the price of
  hanging the partitions on the center.
- The compactor's scan enable tree keeps 538 buffers of small inverters.
