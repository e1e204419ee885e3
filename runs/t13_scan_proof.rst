t13: the scan proof of the functional mode
==========================================

The functional mode holds ``scan_en`` at 0, yet the SDFH cells' Liberty
has, beside the SI arcs conditioned on SE, one setup and one hold arc on SI
with no condition. Every scan-only flight is therefore timed as if it
carried data: a ``scan_in`` pin to the first flop of its chain, the last
flop of a chain to its ``scan_out`` pin, and the partitions' scan ports
across the top. The functional constraints cut setup (hold stays) on these
flights, and ``make scan-proof`` is the proof behind that exception.

For each level the proof shows the final netlist equal to the RTL with
``scan_en`` held at 0 and ``scan_out`` taken off both sides. The RTL reads
no scan input: the partitions tie ``scan_out`` low and the top wires each
partition's ``scan_in`` straight to its own ``scan_in`` ports. So a proof
at a level means that no scan input reaches a functional register, macro
pin or port of that level while ``scan_en`` is 0. At the top the partitions
are black boxes compared at their pins, so the top's proof also shows that
nothing in the top's function reads a partition's ``scan_out``, and that
every partition's ``scan_in`` pin carries just the top's ``scan_in`` port.
Those pins can be compared as they are: all 1,827 input pins of the five
boxes were compared, the scan inputs among them, and in the netlist each
partition's ``scan_in`` pin is reached from its port through one to six
buffers.

The netlists proved
-------------------

The proof read the build of commit 29d0957, whose stamps all match the
sources of that commit. The partitions' netlists under ``views/`` are byte
for byte the ``6_final.v`` that the final stage writes from the routed
database after the ECO and the fill. The top's is ``aare_bin.v`` from its
final stage.

.. list-table:: Netlists and the proof at each level
   :header-rows: 1

   * - Level
     - Scan flops, unstitched
     - Hold buffers
     - Cells without function (dropped)
     - Registers, RTL / netlist
     - Points compared
     - Wall time
     - Result
   * - bin_lane
     - 4,615, none
     - 3,071
     - 31,961
     - 4,811 / 4,659
     - 1,238
     - 16 s
     - equal
   * - bin_compactor
     - 7,686, none
     - 3,300
     - 28,722
     - 7,800 / 7,800
     - 1,905
     - 9 s
     - equal
   * - aare_bin
     - 1,642, none
     - 1,769
     - 26,625
     - 1,659 / 1,658
     - 2,298
     - 7 s
     - equal

``make scan-proof`` was also run in an empty build folder at 6 threads.
It rebuilt every level from the RTL, wrote the same three netlists byte for
byte and proved them equal in 14, 9 and 6 s, in 6 min 51 s in all.

The dropped cells are exactly the netlists' tap, filler and decap cells.
The points compared are the outputs and the macro or partition pins, and
registers are matched by behaviour rather than by name, so merged ones pass.
``make scan-proof`` took 44 s in all at 6 threads, reference writing
included. The partitions' proofs take the synthesis stages as hints, which
the final netlists can still use: the lane's proof took 40 s without them.
The top's stages instantiate the partitions without defining them and can't
be read, so the top runs without hints.

The negative test
-----------------

``make scan-proof-negative`` copies the lane's final netlist, takes the D
pin of the functional register ``station_data[0]`` off its net and puts it
on the ``scan_in[0]`` port, and runs the same proof. It printed

.. code-block:: text

   build/bin_lane/scan_proof_negative/fault.v: station_data[0]$_DFF_P_ takes its data input from scan_in[0]
   build/bin_lane/scan_proof_negative: exit 1 after 60 s
   scan-proof-negative PASS

The prover found the difference at the lane output ``sb_out_data[0]``,
which the broken register drives. The prover's own lines stand in the tools
notes (Tools, section "Scan proof of run t13"). We also saw the checks fail
where they must:

.. list-table:: Failing cases, each run once
   :header-rows: 1

   * - Case
     - Exit of the proof
     - Target
   * - ``bin_lane-scan-proof`` on the planted copy
     - 1, a difference (63 s)
     - fails
   * - ``bin_lane-scan-proof`` with a wall budget of 2 s
     - 2, no answer
     - fails
   * - ``scan-proof-negative`` with a wall budget of 2 s
     - 2, no answer
     - fails
   * - ``scan-proof-negative`` with the prover replaced by ``false``
     - 1, no verdict in the log
     - fails

What the proof does not cover
-----------------------------

- The proof is logical. It shows that SI is never selected while SE is 0,
  from the cells' function in the Liberty; that a late edge on SI can't
  disturb the flop's capture of D is taken from the cell, as for any scan
  flop.
- ``scan_out`` is off both sides, so nothing is proved about it. That the
  top's ``scan_out`` ports are read only by the tester, and only in the
  scan mode, rests on chip integration.
- The exception across the top rests on two proofs together: the top's,
  with the partitions as boxes, and each partition's own. They hold
  together only for the same build, which ``make scan-proof`` reads at
  every level.
- The negative test plants one fault at one level (the lane). The
  compactor and the top were not given a planted fault.
- A whole ``make signoff`` with the proof among its checks was not run.
  CI's proof of the placed lane netlist, which now uses the same job
  writer, was run once by hand (equal, 21 s), but ``make ci`` as a whole
  was not, and neither was the compactor's placed proof.
