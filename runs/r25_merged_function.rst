r25: release 1.3's function in the RTL
======================================

The search start mask of release 1.3 moved from ``eco/rtl.patch`` into
``rtl/rdm_core.sv``, and the testbench became the specification's locked
one, which is release 1.2's bench with ``eco/bench.patch`` applied. The
run ``bist_search_abort`` is the twelfth entry of ``design.json``'s bench.
Run r25 checked that checkout (uncommitted, then committed unchanged) with
``make function JOBS=6``, ``make bench-faults bench-faults-bad``,
``make mutant-proofs`` and ``make mutant-proofs-bad``.

Function checks
---------------

Sign-off's lock, design, bench and coverage passed, and mutants stayed open
with the draw of the earlier RTL::

    PASS  bench        17 of 17 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 33 s
    OPEN  mutants      1 of 2 items passed, 226 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    figures: bench_search_cycles=23446 bench_swap_cycles=6 bench_cycles=42389

The mask changes only the start input of ``u_search``, so no drawn
expression moved and the survivors are again 2, 3, 19, 26, 29 and 31. Their
proofs in sign-off still end at the CPU limit without a verdict.

Mutant proofs
-------------

Survivor 26's proof needs the start mask, so on the earlier RTL it held only
on release 1.3's patched copy. On this RTL it holds in ``rtl/`` itself, and
the proof case no longer names a copy.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - Module
     - Induction length
     - Seconds
   * - 31
     - ``track_buffer_count_hold``
     - ``rdm_track``
     - 2
     - 83
   * - 3
     - ``track_run_next``
     - ``rdm_core``
     - 3
     - 237
   * - 2
     - ``track_correlator_gate_sce``
     - ``rdm_core``
     - 3
     - 228
   * - 19
     - ``search_code_no_reset``
     - ``rdm_search``
     - 2
     - 20
   * - 29
     - ``search_bin2_negate``
     - ``rdm_search``
     - 2
     - 116
   * - 26
     - ``search_start_end_bit4``
     - ``rdm_core``
     - 6
     - 146

``make mutant-proofs-bad`` saw caught mutant 4 refuted at step 2 of the base
case. The former bad case, survivor 26's proof failing its induction on the
unmasked RTL, has no RTL to run on any more and was removed.

Bench faults
------------

All ten faults of ``tests/bench_faults`` still apply to the RTL and fail
their listed runs with their listed first errors, and the null fault is
reported missed, so the bench's steps for the review cases keep their
reach with the mask in place.

Not run here: synthesis and layout of this RTL (run r26 and later) and
gate-level simulation.
