t32: CI on an idle machine
==========================

Release 1.5 rehearsed ``.ci/run`` beside the top's release bars, so its
15 minutes 52 s were not measured on an idle machine (run record ``t30``).
This run measured it again with nothing else running.

A clean clone of commit fee8409, in a new folder under ``/var/cache``
with an empty HOME and the machine's environment otherwise, ran
``.ci/run`` from 01:27:56 to 01:43:42:

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  coverage     3 of 3 items passed, 418 s
   PASS  bench        15 of 15 items passed, 421 s
   PASS  mutants      2 of 2 items passed, 940 s
   ci: 1 passed, 0 failed
   rc=0 seconds=946

That is 15 minutes 46 s against the 20 minutes of the requirements. The
function checks at 7 threads (``CI_FUNCTION_THREADS``) set the time: the
mutant check alone ends at 940 s, while both partitions' flow through
global placement, their equivalence proofs, the floorplan checks and the
three early sign-offs finish beside it at 4 threads each. The load average
was 0.9 over the minute before the start.

A first try ran the script under ``env -i`` and lost the tools' own
environment (``FLOW_HOME``, from which the flow takes the kit's path), so synthesis stopped at once; CI
keeps the machine's environment and empties HOME alone, as this run did.

Release 1.5.1
-------------

A clean clone of commit 3298561, whose flow is release 1.5.1's with the
top's regenerated clock offsets, ran ``.ci/run`` the same way from 05:37:35,
again with the machine otherwise idle:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 417 s
   PASS  mutants      2 of 2 items passed, 772 s
   ci: 1 passed, 0 failed
   rc=0 seconds=777

That is 12 minutes 57 s. The lane's new settings change nothing before its
tree stage, so the flow through placement did the same work as before.
