r35: release 1.4.1, the slot mark, swap stop and block rule repairs
====================================================================

Release 1.4.1 is release 1.4 with four RTL repairs (slot marks paired with
strobe verdicts, the mark at edge 0, a swap stopped after edge 1, and the
code loop's block quarter rule) and the strobe spread check. Run r35 is
``make signoff SIGNOFF_RUN_FLAGS=--record`` from a clean checkout of
commit 881b234 into an empty build folder, at 8 threads.

Run r34, ``make signoff`` of commit 158b94e, was stopped in detailed
routing when an independent review of that commit's front end found the
faults SM1 and SM3 (``doc/design_review.rst``), and its RTL was replaced
by 881b234's.

The ECO stage stopped once
--------------------------

The flow reached its final database at 23:00. The ECO stage's first clock
pass read 0.992 ns of skew and kept its changes, and the second pass
stopped while it applied its plan::

    eco: clock pass 2: map: skew 0.652 ns between u_core/u_sequencer/u_queue/g_entry[1].word[86]$_DFF_P_/CLK (late) and u_core/u_nco/sample_q_cos[2]$_DFFE_PP_/...
    eco: clock pass 2: plan: 1 own buffers for 1 early sinks, predicted skew 0.546 ns, latest 2.949 ns
    Error: eco.tcl, 517 invalid command name "NULL"

The plan gave one early sink an own buffer, and the step named it
``eco_clock_own_0``, which the first pass had already created, so odb
returned no instance. Release 1.4's run r29 had planned no own buffer in a
second pass and never met this. Commit c90e36b gives an own buffer the next
free name. We moved the checkout to c90e36b, which changes no file that the
flow reads before the ECO stage (the RTL, constraints, flow configuration
and scripts of 881b234 stay as they were), and ran ``make signoff
SIGNOFF_RUN_FLAGS=--record`` again in the same build folder. It kept the
final database and started again at the ECO stage. Run r32 (the gated chip)
stopped with the same message in its second clock pass after a first pass
that had made 963 own buffers, so this collision may also have stopped it,
rather than the tree builder's gate copy that its record names; that run
was not repeated.
