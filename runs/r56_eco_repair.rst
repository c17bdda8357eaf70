r56: make signoff of a clean checkout with the ECO's repair passes mended
=========================================================================

Run r56 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` of a clean checkout
of commit 8caf71c into an empty build folder, at the flow's default 8
threads and with every other setting at the flow's default. It differs from
run r50 in the ECO stage (``flow/eco.tcl``), in the target ``eco-check-bad``
and in ``signoff/pending``; every stage before the ECO reads the same files
as r50's.

The fault
---------

In runs r48 and r50 the ECO's first repair pass stopped in its first setup
move with

::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (261, 186) usage=65535 limit=3400

(r48 at (117, 170)), and the stage kept the route database, so sign-off got
it without the ECO's repairs: on r50 hold -0.285 ns at every corner and in
every mode, setup -0.0015 ns, 24 slew and 7 capacitance pins.

Trials on r50's ECO database (r50e)
-----------------------------------

Each trial ran one step of ``flow/eco.tcl``, or ``scripts/eco_passes.sh``,
on r50's ``build/flow/eco/pass0.odb`` and its first extraction, or on the
database that an earlier trial's pass had written from it, with a copy of
the script changed as stated, at 4, 6 or 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Trial
     - Result
   * - the pass as in r50
     - GRT-0228 at (261, 186) in the first setup move, as in r50
   * - without ``repair_design`` ahead of the setup repair
     - the same error at the same edge, in the first setup move
   * - global route reported (``-verbose``)
     - the pass's global route on the routed chip routes no net:
       ``Routed nets: 0``, total wirelength 0 um, demand 0 on every layer;
       the router skips every net that has wires
   * - the stored guides cleared ahead of it
     - ``estimate_parasitics -global_routing`` stops with EST-0005 (no
       global route): with the guides in place it takes the nets' routes
       from the guides that the database stores (61,936 nets, 490,411
       guides), which the edges' usage never counted
   * - no global route ahead of ``global_route -start_incremental``
     - GRT-0228 at the same edge: the fresh route plays no part
   * - the guides written to a file and read back (``read_guides``)
     - ``repair_design`` stopped on RSZ-0074 and fell back to placement
       estimates; not followed further
   * - placement estimates for the changed nets, the incremental route
       routing them at its end (43c9d0f)
     - pass 1: setup +0.082 ns and hold +0.020 ns at the estimates, 121
       cells changed, detailed route and antenna round at 0 violations
       (20.6 minutes at 6 threads); its extraction read setup +0.052 ns
       and hold -0.058 ns at the fast corner. Pass 2, with no slew repair
       ahead of its timing repair, legalized every cell after its hold
       buffers and stopped in its last ``repair_design`` on RSZ-0074
       (``net22659``, route to 1 of 8 pins)
   * - the estimate source set to placement after the extraction (dc36dd6)
     - the same stop: ``repair_timing`` sets the source to
       ``detailed_routing`` itself when ``design_is_routed`` holds, and
       those estimates take the changed nets' routes from the router's
       stored guides
   * - ``repair_timing`` held to placement estimates (9dbcfc7)
     - pass 2 and pass 3 ran to their ends, but each read the endpoint
       ``u_core/u_sequencer/restore_group[1][62]/D`` met after its hold
       repair (5 and 0 buffers elsewhere) while the next extraction read
       -0.0584 ns again; the third pass changed nothing and failed
   * - the path of that endpoint reported before and after the hold repair
     - its cells and nets unchanged, but the net from
       ``u_state1/dout[62]`` read 0.0742 ns of wire delay at the fast
       corner after the repair (a placement estimate, after a trial move
       that the resizer undid) against 0.0112 ns extracted
   * - a delay cell before a hold endpoint whose path kept every cell and
       net (1a6db3c)
     - a ``dlygate4sd2_1`` before ``restore_group[1][62]/D`` (extracted
       -0.058, expected +0.051 ns, setup 2.507 ns), 6 cells changed, and
       the next extraction clean: setup +0.053, hold +0.022 ns fast
   * - the whole stage of 1a6db3c on ``pass0.odb`` at 8 threads
     - clean after one repair pass: 75 hold endpoints below 0, one of
       them with its path unchanged (the delay cell above), 122 cells
       changed in 13.5 minutes; the next extraction read setup +0.052 ns
       slow, hold +0.084 slow, +0.037 typical, +0.006 fast, no slew,
       capacitance or fanout violation but the pads'

Runs r51 to r55, ``make signoff`` of clean checkouts of 43c9d0f, dc36dd6,
9dbcfc7, 1a6db3c and 41928a5 into empty build folders, were stopped before
their ECO stage: r51, r52 and r53 when the trials above found the next
fault of the pass, r54 when ``eco-check-bad`` was found to pass on a
check that had stopped on a missing file, and r55 once the last trial had
shown the stage ending clean, so that the rows for slack, electrical and
the ECO check could leave ``signoff/pending`` ahead of the run that
measures them (385d650). Run r53 got furthest, into the post-route repair,
whose log repeated r50's: -3.463 ns of setup and -0.178 ns of hold before
it, 505 cells changed and 60,932 nets routed again.

The mend
--------

- ``flow/eco.tcl``: each pass opens the incremental global route, estimates
  by placement with the calibrated wire values of ``flow/layer_rc.tcl``,
  reads its extraction over every net, and holds the resizer to placement
  estimates, ``repair_timing`` included, so that only the nets that a pass
  changes carry estimates. The incremental route routes them once, at the
  pass's end.
- ``flow/eco.tcl``: the extraction's hold endpoints below 0 are kept with
  their worst paths before anything changes, and one whose path kept every
  cell and net gets a delay cell before its pin, the smallest of
  ``dlygate4sd1_1``, ``sd2_1`` and ``sd3_1`` that takes the extracted slack
  to the 0.02 ns hold margin, with 0.05 ns of setup slack kept.
- ``flow/Makefile.inc``: ``eco-check-bad`` checks the database before the
  ECO on the first repair pass's extraction when no clock pass runs (it
  named the first clock pass's, which no run makes, and took the check's
  stop on the missing file, FLW-0850, for a failure), and passes only when
  the check fails on violations.

Stages
------

- Global route, detailed route and post-route repair as in r50: no
  overflow at global route, 138 hold buffers in the repair there, 0
  violations after the detailed route, and the post-route repair read -3.463 ns of setup and
  -0.178 ns of hold before it (typical -0.198, fast -0.201), changed 505
  cells, routed 60,932 nets again with 0 routing cells in overflow, and
  ended with 0 violations after two antenna rounds.
- ECO, repair pass 1: its extraction found setup 1, hold 3, slew 25 and
  capacitance 7 violations (setup -0.002 ns slow; hold -0.262 slow, -0.285
  typical, -0.274 fast). ``repair_design`` resized 7 cells and inserted 16
  buffers, the setup repair 1 buffer and 1 pin swap, the hold repair 31
  hold buffers (from 94 endpoints within its 0.02 ns margin). Of the 75
  hold endpoints below 0 on the extraction, one kept its worst path's
  cells and nets:

  ::

      ECO hold: sg13g2_dlygate4sd2_1 eco_hold_025896 before u_core/u_sequencer/restore_group[1][62]$_DFFE_PP_/D, extracted hold -0.057 ns, expected 0.051 ns, setup 2.499 ns

  Three of ``u_state1``'s BIST mask pins got a four-fold buffer beside
  them. 122 cells changed and 257 nets were routed again; the detailed
  route and two antenna rounds (3 antenna violations, then none) ended
  with 0 violations.
- ECO, repair pass 2: its extraction read setup +0.052 ns slow, hold
  +0.084 slow, +0.037 typical and +0.006 fast, with no slew, capacitance or
  fanout violation but the pads', so the pass changed nothing and the
  stage ended clean (``eco: no violation left``). The flow's report and
  GDS steps then wrote ``6_final`` again from pass 1's database.

Sign-off
--------

``SIGNOFF OPEN rdm_chip (not signed off): 28 passed; open: mutants; not
applicable: frozen, rebuilt, levels, faults, record`` (``record`` is not
compared in a ``--record`` run). ``slack`` passed 60 of 60 items and
``electrical`` 28 of 28:

::

    PASS  electrical   28 of 28 items passed, 253 s
    PASS  slack        60 of 60 items passed, 255 s
    PASS  drc          4 of 4 items passed, 1293 s
      note: not counted: 794 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)
    PASS  lvs          24 of 24 items passed, 1199 s

Worst slacks, as sign-off read them (func and bist alike):

::

    setup slow  +0.0526 ns  u_core/u_track/code_rate[1] to code_phase[6]
    hold  slow  +0.0843 ns
    hold  typ   +0.0371 ns
    hold  fast  +0.0062 ns  u_core/u_state1/dout[48] to u_core/u_sequencer/restore_group[1][48]/D
    shift: setup +15.518 ns slow; hold +0.0843, +0.0371 and +0.0062 ns

``make timing-compare`` found the flow's timing of the final database on
sign-off's extraction within 0 ps of sign-off's worst slacks in every mode
and corner. ``make eco-check`` printed ``eco: no violation left``, and
``make eco-check-bad`` saw the check fail on the database before the ECO
with setup 1, hold 3, slew 25 and capacitance 7 violations.

``make signoff`` exited 2 on ``clock-skew-final`` alone, whose row stands
in ``signoff/pending``. Every other project check in it passed, each
beside its failing input.

Figures
-------

- Virus power 18.964 mW (goal 36.5), 7.607 mW of it in the clock network
  (clock buffers 7.413, gates 0.166, muxes 0.029; ``make
  power-breakdown``, within 0.00% of sign-off's instance total).
- IR at 1.25 times virus power (``make ir-clock-pins``): VDD 3.00 mV, VSS
  2.38 mV (limit 24), worst clock cell 5.38 mV at ``clkreach_137`` (limit
  18). Sign-off's ``ir`` at virus power: VDD 2.40 mV, VSS 1.91 mV (limit
  19.2). Search window: 29.30 mW, worst clock cell 7.68 mV at 1.25 times at
  ``clkreach_142`` (goal 16.2 mV), rails 4.06 and 3.76 mV.
- Clock: pin slew 111.6 ps at the typical corner (limit 150). ``make
  clock-skew-final``: skew 1.225 ns with common path pessimism removed
  (limit 0.6), insertion 3.281 ns (limit 3.5), SRAM local skew 0.708 ns at
  ``u_state0`` and 0.536 ns at ``u_state2`` (limit 0.5), at most 0.374 ns
  at the other seven. ``make clock-map-final``: the ECO's plan would place
  846 own buffers for a predicted 0.947 ns.
- Strobe spread (``make strobe-spread``): -0.746 ns slow, -0.318 ns fast
  (the frame and epoch strobes lead; limit +0.3).
- Utilization 55.34% of the frozen core (58.42% with 101,151 um2 of repair
  buffers), die 6,426,225 um2; 50,869 synthesized cells, 62,022 placed.
- Bench: search at most 23,447 cycles (limit 24,000), swap 6 cycles (limit
  7); coverage 98.76% of lines and 95.98% of branches; mutants 23 of 30.
- Wire 3,371,036 um on Metal2 to Metal5, 405,199 vias; no antenna fault.

Picture: ``runs/images/r56_routed.png``, drawn from the run's filled GDS by
``scripts/gds_picture.py``.

With the rows of ``signoff/pending`` as the run had them and the clock
row's text carrying r56's figures, ``signoff run signoff/rdm_chip.toml -j
7`` on r56's database from a checkout of 78e3b77, into an output folder of
its own, ended ``SIGNOFF OPEN rdm_chip (not signed off): 29 passed; open:
mutants``, with ``record`` at 19 of 19.

Not run on r56: ``signoff run --release``, ``make handoff`` and the IR
loads at the fast corner and with ``test_mode``.
