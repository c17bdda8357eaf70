r47 and r48: make signoff of a clean checkout with the front-end mend
======================================================================

Runs r47 and r48 are ``make signoff SIGNOFF_RUN_FLAGS=--record`` of a clean
checkout into an empty build folder, at the flow's default 8 threads and
with every other setting at the flow's default. Their RTL holds the front
end's mend of the strobe rise count after a reset (review row MK6), their
testbench the strobe pairs at the front-end release and the stopped-search
trial, and their flow runs no ECO clock pass (``CLOCK_ECO_PASSES = 0``).

Clock tree step (r47)
---------------------

Run r47, of commit 1e4fb7a, stopped in the clock tree step. Its process
grew to 46 GB in 20 minutes with no line in the log after ``source
flow/post_cts.tcl``, and was stopped. The same step with a print at each
level showed the branch rebuild of ``u_core/u_sequencer/u_restore_gate``
(197 registers) going round for ever:

::

    gate u_core/u_sequencer/u_restore_gate/u_gate sinks 197
      level items 197
      level items 38
      level items 15
      level items 12
      level items 10
      level items 10
      ...

The ten buffers of the fourth level each lay over 140 um from every other,
so halving returned ten groups of one, and each pass placed ten new buffers
at the same places. Commit de62950 groups such a level by count alone.
Every level that made progress before is built as before. The tree step
then took 4 minutes and 895 MB, and ``make clock-skew`` on its database
read 0.850 ns of skew and 3.056 ns of insertion.

Run r48
-------

Run r48, of commit de62950, ran to its end. Its clock tree database was
equal byte for byte to that of the trial of the tree step above.

- Global route: no overflow after 15 extra iterations. The repair at
  global route left -0.426 ns of setup on 4 endpoints (the tracking
  unit's ``code_phase``) and added 176 hold buffers.
- Detailed route: 0 violations after 17 minutes.
- Post-route repair: on sign-off's extraction the slow corner read
  -0.776 ns of setup and -0.155 ns of hold. The repair added, resized or
  moved 615 cells, the global route of every net after it ended with 0
  routing cells in overflow, and the detailed route and two antenna rounds
  ended with 0 violations.
- ECO: the first extraction found 1 setup, 28 slew and 10 capacitance
  violations, and the repair pass stopped in its first ``repair_timing``
  move:

  ::

      [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
          (117, 170) usage=65535 limit=3400
      eco: violations, database /work/r48/build/flow/eco/pass0.odb

  An earlier change of the pass (the slew and capacitance repair, 41
  buffers) had taken that edge's usage below zero in the incremental global
  route. The stage kept the route database, and ``make signoff`` went on to
  the GDS and sign-off with its violations.

Sign-off in r48 failed on what the ECO would have repaired:

::

    FAIL  electrical   10 of 28 items passed, 224 s
        fail slew/func/slow_1p08V_125C: 26 pins over; worst u_core/u_sequencer/_3015_/A2 3.953 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_core/u_sequencer/_3013_/Y 614.1 fF (at most 300)
    FAIL  slack        58 of 60 items passed, 230 s
        fail setup/func/slow_1p08V_125C: -0.55302 ns (at least 0), u_core/u_track/code_rate[1]$_DFF_PN0_/Q
            to u_core/u_track/code_phase[6]$_DFFE_PN0P_/D; 7 of 15306 endpoints miss, by 1.277 ns in all
    SIGNOFF FAIL rdm_chip (not signed off): 26 passed; failed: slack, electrical; open: mutants;
        not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, DRC and LVS among them. ``runs/signoff.csv``
holds this run's figures. The slew and capacitance misses lie on the
sequencer's host read word nets and on SRAM data and BIST mask pins, and
the setup miss on the tracking unit's ``code_phase`` update, all of them
what the ECO's first pass had found.

The project's checks in ``make signoff`` gave:

::

    skew with common path pessimism removed 1.268 ns
    clk sinks 6542, insertion 3.327 ns at u_core/u_state2/dout[63]$_DFF_P_/CLK,
        earliest 1.920 ns at u_core/u_sequencer/search_start$_DFF_PN0_/CLK
    FAIL local skew at u_core/u_state0/u_macro over 0.5 ns      (0.685 ns)
    FAIL local skew at u_core/u_state2/u_macro over 0.5 ns      (0.766 ns)
    FAIL skew over 0.6 ns
    slow: frame and epoch strobes trail the slot strobe by at most -0.799 ns at their flops (limit 0.300)
    fast: frame and epoch strobes trail the slot strobe by at most -0.357 ns at their flops (limit 0.300)
    clock cell drop 5.28 mV (0.44%) at clkreach_137, limit 18 mV
    rail drop VDD 2.94 mV (0.25%), VSS 2.34 mV (0.20%), limit 24 mV
    window: clock cell drop 7.64 mV (0.64%) at clkreach_142 at 1.25 times 29.27 mW (goal 16.2 mV)
    eco: violations remain after 3 passes
    ECO violations: setup 1 hold 0 slew 28 capacitance 10 fanout 0 clock_slew 0

The ECO check's first line counts the passes that the stage allows, and
here the first one stopped. Every other project check passed, each beside
its bad input, which failed as it must: the IR map, the flow's timing
against sign-off's (largest gap 0 ps), the floorplan and routing layers
(utilization 55.35%, 58.47% with 102,387 um2 of repair buffers, on the
frozen 6,426,225 um2 die), the four-state reset check, scan shift through
the four chains (1,745, 1,745, 1,744 and 1,744 flops), the A_BIST_EN
check on the final netlist and the power breakdown, which matches
sign-off's 18.926 mW and puts 7.37 mW in 1,766 clock buffers and inverters
and 5.27 mW in 6,978 register clock pins. ``make signoff`` exited with 1.

The core clock's insertion (3.327 ns) is within its 3.5 ns limit, and the
skew (1.268 ns) is lower than r44's 1.728 ns, but two state SRAMs' local
skew is now over its 0.5 ns limit (r44: at most 0.492 ns). The tree
step's own reading was 0.850 ns, so the routed tree adds about 0.4 ns, as
on r44.

ECO stage again (r48e)
----------------------

Commit 307474b lets the ECO's ``repair_timing`` repeat on placement
estimates when it stops, as ``repair_design`` already did for RSZ-0074, and
routes the whole design globally again (with the overflow allowance) when
the end of the incremental route stops on the same edge. A trial of the
repair pass on r48's route database confirmed both stops and the mend: the
pass repaired setup to -0.035 ns at its estimates, changed 105 cells, and
its detailed route ended with 0 violations.

Run r48e is ``make signoff SIGNOFF_RUN_FLAGS=--record`` on a clean checkout
of 307474b, whose build folder held a copy of the results up to the route
database of a run of de62950's flow (equal byte for byte to r48's, sha1
812543d3 for ``5_route.odb`` and ``6_1_fill.odb``), so make began at the
ECO stage. Commit 307474b changes only ``flow/eco.tcl`` after de62950.

The repair pass went past both stops, changed 105 cells, and its detailed
route ended with 0 violations after four iterations (1,693 at the first).
The first antenna repair then put in 13 diodes, and the detailed route
after it read 51,186 violations after its first iteration, where every
other route of the run read between 1,600 and 17,000. The global route
of the whole design had given every net new guides while the nets kept
their wires, and the antenna round's route took that apart. A copy of the
same pass at 6 threads, left running, reached 0 violations four iterations
later, but the antenna check after it found 163 violations where the round
had started from 7. Run r48e was stopped there, and commit 50494a9 withdraws the fallback, so main's flow
is again de62950's, the flow of r48.

A second trial of the repair pass on the same database destroyed every
signal net's wires after the stop and routed the whole design again, as
the post-route repair does (61,956 nets). Its detailed route went from
16,468 violations to 0 in eight iterations, and its first antenna round
(51 violations) then routed with 10,315 violations at 30% of its first
iteration, the same course as r48e's, when it was stopped. In both trials
the antenna round ran in the session whose incremental global route had
stopped, so the next attempt is to write the repaired database and route
it in a session of its own. It was not tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - r48 (main, clean run)
     - r44 (main, gated)
   * - synthesized cells
     - 50,869
     - 50,933
   * - virus power, typical corner
     - 18.93 mW (goal 36.5), clock buffers and inverters 7.37 mW
     - 19.09 mW
   * - setup slack, slow corner
     - -0.553 ns, 7 endpoints (ECO stopped)
     - +0.079 ns
   * - hold slack, worst corner
     - +0.029 ns (fast)
     - +0.017 ns (fast)
   * - slew, capacitance and fanout
     - 26 slew and 10 capacitance pins over at the slow corner (ECO stopped)
     - met
   * - clock pin slew, typical corner
     - 107 ps
     - 107 ps
   * - core clock skew, insertion
     - 1.268 ns, 3.327 ns (skew limit 0.6 missed)
     - 1.728 ns, 3.783 ns (both missed)
   * - SRAM local skew
     - 0.685 and 0.766 ns at ``u_state0`` and ``u_state2`` (limit 0.5)
     - at most 0.492 ns
   * - drop at 1.25 times virus power, VDD and VSS
     - 2.94 mV, 2.34 mV
     - 3.36 mV, 2.55 mV
   * - worst clock cell at 1.25 times
     - 5.28 mV
     - 5.75 mV
   * - search window at 1.25 times
     - 29.27 mW, clock cells 7.64 mV
     - 29.49 mW, 7.95 mV
   * - strobe spread, slow and fast
     - -0.799 ns, -0.357 ns
     - -0.368 ns, -0.093 ns
   * - ECO
     - repair pass 1 stopped on GRT-0228, database unchanged
     - first clock pass 993 changes, not kept; repair passes 189 and 6
       cells, then clean
   * - coverage, mutants
     - 98.76% lines, 95.98% branches; 23 of 30
     - 98.76%, 95.96%; 23 of 30

Not run on r48: ``signoff run --release``, ``make handoff``, and the
fast-corner and ``test_mode`` IR loads. No run has yet taken main's gated
chip through a working ECO stage from a clean checkout. The routed and
filled chip of r48 is drawn in ``runs/images/r48_routed.png``.
