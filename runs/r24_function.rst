r24: the bench's new steps, the function checks and the mutant proofs
=====================================================================

Run r24 ran ``signoff run --only function --record -j 7`` on both
configurations from a checkout of commit eb05a90, with the synthesised and
final netlists of run r22 (releases 1.2 and 1.3), which the commit does not
change. ``make eco-src`` built the patched copies of the RTL and the bench
first. The same checkout then ran ``make mutant-proofs``,
``make mutant-proofs-bad``, ``make mutant-proofs-eco`` and
``make mutant-proofs-eco-bad``, and commit 2a087d0 added ``make
bench-faults``.

Bench steps
-----------

The steps for the review's cases SA3 to SA6 and SA12 (``doc/design_review.rst``)
are folded into existing runs, because sign-off allows twelve runs and the
ECO's bench already has twelve. They observe the ports only. Each event is
placed by cycle on a fixed grid: adc_clk at exactly half of clk, the chip
reset and the datapath's release at fixed cycles, and 700 samples a slot at
D = 1, so that every search on the grid ends on the same edge after its
strobe. ``spi_irq`` shows that edge two edges after done.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Case
     - Run, task
     - What is checked
   * - SA4, SA5
     - ``search_fastest``, ``run_done_edges``
     - a slot strobe seen at each edge from done -2 to done +8, and the BIST
       hold rising at done -1, 0 and +1, one search each, against the row
       of the interface specification's table: IRQ bit 3, PEAK,
       SEARCH_CYCLES, SUMS words 0 and 255, STATUS, SLOT, record words 0 to
       3 and state groups 0 to 2; a further trial cuts the March with
       ``rst_n`` after the hold at done -1 and reads SUMS word 255 unwritten
   * - SA3
     - ``search_fastest``, ``strobe_with_hold``
     - the hold from the pin and a slot strobe seen at the same edge, a
       search's start edge, with the strobe held through the March; SLOT
       and the queue count after it
   * - SA6
     - ``resets``, ``run_dp_reset_sweep``
     - CTRL.dp_reset taking effect from 3 edges before to 3 edges after a
       search's start edge; STATUS bits 3 and 9, then the next slot's
       search on the grid's edge, its window at ring index 0, SEARCH_CYCLES,
       PEAK and SUMS against the model
   * - SA12
     - ``strobes``, ``close_strobes``
     - two slot strobes 40 ns apart at four phases of clk; SLOT advances by
       one, one record, queue count one
   * - SA13
     - ``resets``
     - the whole of SLOT after ``rst_n`` (0x1FF)

SA3 passes on the frozen RTL too, so it is in the released bench and not in
``eco/bench.patch``.

Faults
------

Each step was seen to fail on a copy of the RTL with one fault.
``make bench-faults`` repeats all ten (``tests/bench_faults``) and requires
each listed run to fail with the listed first error. On commit 2a087d0 it
caught all ten in 107 s at three faults in parallel, and
``make bench-faults-bad`` reported a fault that changes nothing as missed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 46

   * - Fault
     - Case
     - Change
     - First error, run
   * - F1
     - SA4
     - ``rdm_sequencer.sv:648``, a strobe at done no longer accepted
     - slot strobe at done: SEARCH_CYCLES got 0x453f453f, expected
       0x452f452f (``search_fastest``)
   * - F2
     - SA5
     - ``rdm_sequencer.sv:327``, the restore one reload step early
     - slot strobe 4 edges after done: record loop fields wrong
       (``search_fastest``)
   * - F3
     - SA4
     - ``rdm_sequencer.sv:506``, done left out of the late flag
     - record of slot 0: search-late flag 1, expected 0 (``search_fastest``)
   * - F4
     - SA4
     - ``rdm_search.sv:600``, the last sum's write masked by the abort
     - slot strobe 1 edge before done: SUMS[255] got 0x00000d55, expected
       0x00001005 (``search_fastest``)
   * - F5
     - SA4
     - ``rdm_core.sv:636`` and ``rdm_search.sv:662-663``, the hold no
       longer stops SUMS writes
     - BIST hold 1 edge before done, March cut by ``rst_n``: SUMS[255]
       written (``search_fastest``)
   * - F6
     - SA6
     - ``rdm_core.sv:252``, the search on the core reset in place of the
       datapath reset
     - CTRL.dp_reset at a search's start: STATUS bit 3 set in reset
       (``resets``)
   * - F7
     - SA12
     - ``rdm_sequencer.sv:224``, a strobe edge during a swap kept pending
     - slot strobes 40 ns apart: SLOT got 0x00030002, expected 0x00030001
       (``strobes``)
   * - F8
     - SA3
     - ``rdm_sequencer.sv:224``, a strobe edge kept pending under the hold
     - slot strobe and BIST hold at a search's start: SLOT after the March
       got 1, expected 0 (``search_fastest``)
   * - F9
     - SA6
     - ``rdm_core.sv:220``, the ring on the core reset
     - CTRL.dp_reset 3 edges before a search's start: the next window's
       ring index got 0x578, expected 0 (``resets``)
   * - F10
     - SA13
     - ``rdm_sequencer.sv:258``, the slot reset to 0
     - SLOT after ``rst_n`` got 0, expected 0x1FF (``resets``)

F1 and F9 first passed. Every search on the grid had the same length, so an
updated SEARCH_CYCLES read the same as an unchanged one, and the dp_reset
steps did not look at the ring. Each trial's feed now starts four cycles
later than the one before, and the SA6 step checks the window's ring index.

The steps have known limits. The start edge of SA3 and SA6 is placed by
the search's length on the grid (16,532 edges from start to done), which
comes from the RTL and was confirmed by a scratch probe outside the
repository, so a change of that length would move those steps off the start
edge without failing them. The March overwrites the SRAMs, so the hold
trials read SUMS only in the trial that ``rst_n`` cuts short, and the sums
are checked at words 0 and 255 and at the peak, not all 256 words. No fault
was aimed at the part of SA6 that requires the next search to end on the
grid's edge.

Function checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``rdm_chip`` (1.2)
     - ``rdm_chip-eco`` (1.3)
   * - bench
     - pass, 11 runs, 6.2 s of simulation
     - pass, 12 runs, 7.6 s of simulation
   * - gatesim
     - pass, 22 items, 130 s
     - pass, 24 items, 162 s
   * - coverage
     - pass, lines 98.66%, branches 97.42%
     - pass, lines 98.66%, branches 97.42%
   * - mutants
     - open, 24 of 30, control 20 of 20, 257 s
     - open, 24 of 30, control 20 of 20, 298 s

The longest runs are ``search_fastest`` (4.0 ms simulated, 2.8 s),
``bist_search_abort`` (5.5 ms, 2.9 s, ECO only) and ``resets`` (1.9 ms,
1.7 s), well inside sign-off's 40 s for all runs. The draw kept the same
six survivors (2, 3, 19, 26, 29 and 31) in both configurations, and the new
steps caught none of them. ``--record`` wrote the bench figures
(``bench_cycles`` 42,389, search 23,446, swap 6), which equal r22's.

Mutant proofs
-------------

.. list-table:: Proofs on commit eb05a90 (one at a time, beside other runs)
   :header-rows: 1

   * - Mutant
     - rtl/ (``make mutant-proofs``)
     - Patched copy (``make mutant-proofs-eco``)
   * - 31
     - equivalent, length 2, 73 s
     - equivalent, length 2, 106 s
   * - 3
     - equivalent, length 3, 296 s
     - equivalent, length 3, 272 s
   * - 2
     - equivalent, length 3, 263 s
     - equivalent, length 3, 252 s
   * - 19 (z3)
     - equivalent, length 2, 15 s
     - equivalent, length 2, 14 s
   * - 29
     - equivalent, length 2, 120 s
     - equivalent, length 2, 122 s
   * - 26
     - not run (its proof holds only on the patched copy)
     - equivalent, length 6, 121 s

``make mutant-proofs-bad`` saw both of its cases fail as they must: the
proof of caught mutant 4 with a counterexample at step 2 (1 s), and proof 26
on rtl/, whose base case holds to depth 6 and whose induction fails at two
lemmas (130 s). ``make mutant-proofs-eco-bad`` saw mutant 4's proof fail on
the patched copy. Every patch in ``formal/patches`` applies to the patched
copy unchanged.

Mutant 26 raises pass 0's end index from window + 512 to window + 528 when
bit 4 of window + 1 is clear. The two indices agree in effect while the
window's fill (commit index minus window) lies between 529 and 2,560 at
pass 0's last group. The lemma file
``formal/lemmas/26_search_start_end_bit4.sv`` keeps the fill inside that
range from the search's start. The proof cuts the front end, SPI target,
tracking, NCO and lanes out of ``rdm_core`` and keeps the BIST. It needs
the functional ECO's start mask. On rtl/ a search start met by an accepted
slot strobe or by the rise of the BIST hold leaves the search running
without the ring's protection, and the same proof's induction fails there
(the ``[[bad]]`` case ``search_start_end_bit4_rtl``). Without the lemmas,
or with the fill bound one lower, the induction fails on the patched copy
too, and with the BIST cut out the base case fails.

On rtl/, 234 port-level sequences ran the RTL and mutant 26 side by side in
a scratch bench outside the repository: decimation 1 to 15, ``adc_valid``
gaps, the ADC stopped during pass 0, front-end and datapath reset writes
around the start, the BIST pin and a slot strobe around the start edge, and
a next slot waiting behind a search left running. No output port differed.
Pass 0's last group was fetched with the window 578 to 1,596 samples full.
That sweep is not exhaustive, and it used an exact 2:1 ADC clock.
