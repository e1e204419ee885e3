t19: the release run of 1.2
============================

Release 1.2 is release 1.1 with the header queue ECO on the compactor (run
record r18). Its release run cloned commit f92af33 into an empty build
folder and ran ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record``
(``t19`` for the top, ``r19`` for the partitions). Make rebuilt release
1.1's lane, compactor and top from RTL, then the ECO from its patches, the
top's final stage on the ECO's views, and ran the sign-off of the lane, the
ECO'd compactor and the top, then the project's own checks, from 00:42 to
01:58 (about 6 minutes of build, 39 of the two partitions' sign-offs side by
side, 32 of the top's and 5 of the own checks).

.. code-block:: text

   bin_compactor_eco: SIGNOFF PASS bin_compactor_eco: 31 passed; not applicable: antenna, levels, record
   bin_lane: SIGNOFF PASS bin_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   aare_bin_eco: SIGNOFF PASS aare_bin_eco: 30 passed; not applicable: frozen, antenna, rebuilt, record
   eco-base-check PASS
   eco-proof PASS
   eco-proof-old-rtl PASS
   scan-proof-negative PASS
   scan-sim PASS
   xcheck PASS
   latency-netlist PASS
   corner_crossing PASS
   signed off: every level and every check passed

The build equals the working one DEF for DEF: the base compactor and the
top's layout equal tag ``v1.1``'s (``eco-base-check``), the top's final
DEF equals release 1.1's, and the ECO's final DEF, synthesized netlist and
views equal those of run r18. The lane's views were not rebuilt in any
other way; their checksums equal the hand-off of a build of ``v1.1``.

Before this run a first attempt on commit d3de373 (``rel12_first``, not
recorded) failed the compactor's ``clocks`` check alone: the new rows'
flops hung on one BUFx16f each and saw 227.5 ps of clock slew against
60 ps. The ECO now gives them a leaf buffer for every eight flops (r18,
attempt 12).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t16``/``r16`` (release 1.1)
     - ``t19``/``r19`` (release 1.2)
   * - compactor setup at SS / hold at FF (sign-off)
     - +32.8 / +10.9 ps
     - +27.0 / +11.2 ps
   * - compactor scan shift setup
     - +7.48 ns
     - +7.44 ns
   * - compactor power, drop VDD / VSS
     - 70.88 mW, 0.94% / 0.99%
     - 71.15 mW, 0.94% / 0.99%
   * - compactor mutants (all, control)
     - 29/30, 18/20
     - 29/30, 18/20
   * - lane setup / hold, mutants
     - +39.5 / +8.1 ps, 27/30 and 17/20
     - +39.5 / +8.1 ps, 28/30 and 19/20
   * - top setup / hold / shift
     - +39.6 / +5.9 ps / +7.43 ns
     - +39.6 / +5.9 ps / +7.43 ns
   * - top drop VDD / VSS, block power
     - 1.79% / 1.52%, 269.2 mW
     - 1.80% / 1.53%, 269.5 mW
   * - top mutants (all, control)
     - 29/30, 18/20
     - 30/30, 20/20
   * - flat timing worst setup / hold
     - +23.2 / +8.4 ps
     - +8.9 / +8.4 ps
   * - compactor's clock mean from the top's, SS
     - +7.6 ps
     - +19.9 ps
   * - bench cycles of the workload
     - 11,091
     - 10,879

The gate-level runs of the sign-off (``gatesim``) played all twelve bench
runs on the synthesized and the final netlists of each level from four
start states, ``+test=edge`` with its new cases and the header cases
included, and all passed. ``make latency-netlist`` held 139 entering
segments to the model's cycle in every lane on the final netlists. The
chains counted by ``make scan-sim`` are 4,333 (inverting) and 4,332 (not
inverting) in the compactor; the others are unchanged.

The release bars then ran at all three levels on the same build, with
the record that the run wrote (``make signoff-release``, 5 threads a level,
02:00 to 02:53), and passed; each compared its figures with the record
(``record``: 19, 18 and 18 items):

.. code-block:: text

   SIGNOFF PASS bin_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bin_compactor_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS aare_bin_eco: 31 passed; not applicable: frozen, antenna, rebuilt

The mutant proof targets and a renamed variable of the bench (commits after
f92af33) landed after the run and change no sign-off input but the bench's
text.
