r23: sign-off's mutants at patience 16
======================================

Run r23 is ``signoff run --only mutants -j 8`` on the released design's
configuration with ``patience = 16`` in place of 4, from a checkout of
c71962c (release 1.3's bench and RTL). Nothing else differed from run r22's
mutants check. The run took 134 s.

The draw and the verdicts were those of r22: 24 of 30 caught in the
all-modules draw, 20 of 20 in the control draw, mutants 11 and 23 proved
equivalent and replaced, and the same six survivors (2, 3, 19, 26, 29 and
31).

For each survivor sign-off runs two proofs, each a yosys-abc process under
its own CPU limit. The equivalence proof (``dprove``) has 20 s and the
analysis that sets a survivor aside (``pdr``) has 15 s. Both command lines
were the same at patience 4 (r22) and 16 (r23) apart from their folders, so
the larger patience gave the proofs no more time. Patience multiplies the
tools' wall-clock time-outs, and these proofs end at their CPU limits well
inside them.

.. list-table:: Survivors' proofs, r22 (patience 4) and r23 (patience 16)
   :header-rows: 1

   * - Survivor
     - ``pdr``, last frame printed (r22, r23)
     - ``dprove`` (r22)
     - ``dprove`` (r23)
     - Verdict in both
   * - 2
     - 10 at 7.81 s, 9 at 6.05 s
     - networks not equivalent
     - empty log
     - survivor
   * - 3
     - 10 at 7.94 s, 7 at 3.64 s
     - limit of 8 frames reached
     - empty log
     - survivor
   * - 19
     - 33 at 14.02 s, 33 at 13.36 s
     - limit of 8 frames reached
     - empty log
     - survivor
   * - 26
     - 10 at 8.80 s, 8 at 4.47 s
     - limit of 8 frames reached
     - empty log
     - survivor
   * - 29
     - 11 at 8.64 s, 7 at 4.95 s
     - limit of 8 frames reached
     - empty log
     - survivor
   * - 31
     - 8 at 12.97 s, 8 at 12.25 s
     - limit of 8 frames reached
     - empty log
     - survivor

No ``pdr`` log ends in a verdict. In r23 the ``dprove`` logs of the six are
empty, where r22's printed a bounded result, so neither run decided any of
them. No survivor was proved and replaced, so the bench had no new mutant to
answer.

The configurations now keep ``patience = 16``. It does not change the
mutants' outcome. It lengthens only the wait before a hung tool is stopped,
and CI on commit 2a087d0, which runs the mutants check with it, took about
14 minutes.
