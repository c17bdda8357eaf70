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

The ECO stage
-------------

The clock passes kept the third pass's database, and the repair passes
ended clean in their third pass::

    eco: clock pass 4: map: skew 0.552 ns between u_core/u_track/code_start_next[25]$_DFFE_PP_/CLK (late) and u_core/u_sequencer/next_slot_q[8]$_DFFE_PN0N_/CLK (early)
    eco: clock passes keep /work/r35/build/flow/eco/clock3.odb, skew 0.552 ns
    eco: pass 3: ECO violations: setup 0 hold 0 slew 0 capacitance 0 fanout 0 clock_slew 0
    eco: clean, database /work/r35/build/flow/eco/pass2.odb

Sign-off
--------

::

    SIGNOFF OPEN rdm_chip (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record
    figures: synth_cells=45495 power_mw=44.251 setup_slack_ns=0.27958 hold_slack_ns=0.020424

``mutants`` reads 25 of 30 caught (26 needed), with survivors 2, 3, 19, 26
and 30, which sign-off's own proofs leave undecided and ``make
mutant-proofs`` proves equivalent (``signoff/pending``). Every other check
passed, DRC with the main rules and density and LVS among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r35 (release 1.4.1)
     - r29 (release 1.4)
   * - virus power, typical corner
     - 44.25 mW
     - 42.99 mW
   * - setup slack, slow corner
     - +0.280 ns (``u_state1`` A_DOUT[32] to its read register)
     - +0.349 ns
   * - hold slack, worst corner
     - +0.020 ns
     - +0.054 ns
   * - clock pin slew, typical corner
     - 144 ps
     - 100 ps
   * - drop at 1.25 times virus power, VDD and VSS
     - 6.79 mV, 5.29 mV
     - 6.06 mV, 5.31 mV
   * - worst clock cell at 1.25 times
     - 12.08 mV (``clkbuf_7_110_0_clk_core_regs``)
     - 11.27 mV
   * - search window (120 to 240 us) at 1.25 times, ``make ir-window``
     - 60.26 mW, VDD 8.21 mV, VSS 6.56 mV, clock cells 14.68 mV (goal 16.2)
     - 58.97 mW, 13.92 mV
   * - core clock skew, insertion (``make clock-skew-final``)
     - 0.553 ns, 3.028 ns
     - 0.573 ns, 2.986 ns
   * - strobe spread (``make strobe-spread``), slow and fast
     - -0.344 ns, -0.087 ns
     - not checked
   * - synthesized cells
     - 45,495
     - 45,339

The repairs add about 160 cells, and the power rose by 1.26 mW. Hold at
the fast corner is the thinnest margin since release 1.2 (+0.020 ns), and
the clock pin slew sits 6 ps under its limit.

The project's skew check first failed with 1.078 ns: an antenna diode that
the ECO's repair had put on ``clknet_3_7_0_clk_core_regs`` was read as a
clock sink at 1.731 ns. Commit 21646ef leaves diodes out of the sinks, and
the check then passed at 0.553 ns.

The project's checks in ``make signoff`` then passed, each beside its bad
input, which failed as it must: clock skew and SRAM local skew, the strobe
spread, IR at the clock cells and over the search window, the IR map, the
flow's timing against sign-off's (equal to the picosecond in every mode and
corner), the floorplan and routing layers, the four-state reset check,
scan shift through the four chains and the A_BIST_EN check on the final
netlist, the power breakdown, and the ECO check (no violation left).

Release run and hand-off
------------------------

With the checkout at 21646ef and r35's ``runs/signoff.csv``, ``signoff run
signoff/rdm_chip.toml --release --out build/signoff/release`` ended::

    SIGNOFF FAIL rdm_chip (not signed off): 29 passed; failed: mutants;
    not applicable: frozen, rebuilt, levels, faults

``record`` compared the run's figures with r35's and passed. ``make
handoff-bad`` on the same checkout wrote 17 views with their manifest
(``handoff_manifest: 17 files at 21646ef``, the checkout dirty by the
recorded ``runs/signoff.csv``) and read each back: both netlists with the
LEF (56,773 and 404,762 instances, die 2,535.0 um square) and each corner's
Liberty with its SPEF and each mode's SDC (82 timing arcs; 855 unannotated
drivers, of which 783 outputs without a net and 48 pad nets without a
wire). The reading check failed on a truncated Liberty, as it must.

Not run on r35: sign-off's power and IR items at the fast corner and on the
``test_mode`` run.
