t15 and t16: the release runs of 1.1
=====================================

Both runs took a fresh clone into an empty build folder and ran

.. code-block:: text

   make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record

which rebuilt every level from RTL to GDS in about 7 minutes, signed off
both partitions side by side (7 threads each), then the top (8 threads), and
ran the project's own checks. The layouts of both runs are equal DEF for
DEF, and equal to those of run ``t14g``, so the flow repeats.

t15: the first attempt
----------------------

Run ``t15`` (commit 8cb83ac, ``r15`` for the partitions) gave SIGNOFF PASS
on both partitions and failed the top on one check:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 106 s
           fail unlisted/func: 10 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_lane3.scan_in[1] (clk). Mend the design, or list them
   SIGNOFF FAIL aare_bin (not signed off): 29 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, record

The sign-off takes an input with a false path as asynchronous, and the
functional mode now cuts setup on the scan inputs. Inside a partition the
scan inputs reach SI pins, which the check does not judge, but at the top
they reach the partitions' pins. Commit 9861035 lists them in the top's
configuration as a crossing of the functional mode, scheme ``other``, with
the scan proof as its reason; ``--only crossings`` then passed on the same
layout. Every other check of ``t15`` passed, and so did every check of the
project's own (flat timing, the floorplan checks, the scan proof, scan
shift, the four-state check, the latency bounds on the netlists and the
corner crossings).

t16: the release run
--------------------

Run ``t16`` (``r16`` for the partitions) is the same on commit 9861035.

Every level gives SIGNOFF PASS, and every one of the project's own checks
passes:

.. code-block:: text

   bin_compactor: SIGNOFF PASS bin_compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   bin_lane: SIGNOFF PASS bin_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   aare_bin: SIGNOFF PASS aare_bin: 30 passed; not applicable: frozen, antenna, rebuilt, record
   0 flight sides missed or unconstrained          (flat timing, functional mode)
   0 flight sides missed or unconstrained          (flat timing, shift mode)
   floorplan check passed
   scan-proof PASS
   scan-sim PASS
   xcheck PASS
   latency-netlist PASS
   corner_crossing PASS
   signed off: every level and every check passed

The release bars then ran at all three levels on the recorded figures
(``make signoff-release RELEASE_LEVELS="bin_lane bin_compactor aare_bin"``),
on the same build folder after the commit that adds the record, which
changes none of the sign-off's inputs.

.. code-block:: text

   bin_compactor: SIGNOFF PASS bin_compactor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   bin_lane: SIGNOFF PASS bin_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   aare_bin: SIGNOFF PASS aare_bin: 31 passed; not applicable: frozen, antenna, rebuilt

Each release run compared its figures with the record and passed
(``record``: 19, 18 and 18 items at the lane, the compactor and the top).
``make handoff`` then wrote its 38 files and their checksums from the same
build. Release 1.1 is tagged ``v1.1``.

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - Figure
     - ``t12``/``r12``
     - ``t16``/``r16``
   * - lane setup at SS / hold at FF (ps)
     - +40.4 / +9.9
     - +39.5 / +8.1
   * - compactor setup at SS / hold at FF (ps)
     - +43.2 / +10.6
     - +32.8 / +10.9
   * - top setup at SS / hold at FF (ps)
     - -37.3 / +11.1
     - +39.6 / +5.9
   * - flat timing, worst flight setup at SS (ps)
     - -19.2 (register port)
     - +30.8 (segment input)
   * - top's registers' mean clock at SS / FF (ps)
     - 548.4 / 264.7
     - 483.9 / 245.3
   * - partitions from the top's mean at SS (ps)
     - -64.3 to -47.9
     - -16.7 to +7.6
   * - top drop VDD / VSS (%)
     - 1.79 / 1.52
     - 1.79 / 1.52
   * - placed cells: lane, compactor, top
     - 29,596, 21,647, 7,839
     - 29,786, 22,603, 7,645
   * - workload binning rate (%)
     - 82.4
     - 83.4
   * - mutants, all and control: lane, compactor, top
     - 27/30 18/20, 29/30 18/20, 29/30 20/20
     - 27/30 17/20, 29/30 18/20, 29/30 18/20

The compactor lost 10.4 ps of setup: its constraints changed for the scan
exception, and on the new placement its tree builder drove about ten
registers from each leaf buffer where it drove 22 (826 clock buffers
against 409). Its worst path still ends at an offset bank.

Not run here: ``make ci`` ran separately through ``.ci/run`` on a clean
clone of commit 2eb2d36, which lacks only the top's crossing entry and some
documents against 9861035, with an empty ``HOME`` and 6 threads, and passed
(``ci: 1 passed, 0 failed``), and again on commit 07c678c, which holds the
sign-off inputs of 9861035 with the bench cases of the run record "r16:
the survivors of the release run's mutant checks", with the same result. The mutant
survivors were worked on afterwards (run record "r16: mutant survivors"),
and the sign-off's mutant check has not been run on those tests.
