r50: make signoff of a clean checkout with the core ring's nets 5 um apart
==========================================================================

Run r50 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` of a clean checkout
of commit 2fae49b into an empty build folder, at the flow's default 8
threads and with every other setting at the flow's default. It differs from
run r48 in the power grid alone: ``flow/pdn.tcl`` draws the core ring's VDD
and VSS lines 5 um apart on TopMetal1 and TopMetal2 instead of 3 um, and
sign-off runs the design's own deck for the kit's recommended rule TM2.bR
(``signoff/rules/tm2_wide_space.drc``, ``decks.own``).

Rule TM2.bR
-----------

The rule asks 5.0 um of space beside a TopMetal2 line wider than 5.0 um
over a common run of more than 50.0 um. The ring's north and south sides
are TopMetal2, each net a 10 um line. With 3 um between the nets they broke
the rule twice, along the whole inner line (1,846.88 um), with the markers
at (1,267.44, 345.38) and (1,267.44, 2,191.00) um.

The ring as r50's floorplan database draws it:

::

    VDD TopMetal2  329.000  331.880  2205.880  341.880   south, outer
    VSS TopMetal2  344.000  346.880  2190.880  356.880   south, inner
    VSS TopMetal2  344.000 2179.500  2190.880 2189.500   north, inner
    VDD TopMetal2  329.000 2194.500  2205.880 2204.500   north, outer

On the TopMetal2 shapes of that database (172 boxes, written to a GDS by a
short script), the own deck gave 0 markers, and 2 markers, at the places
above, with the two VDD lines moved back 2 um to their old place. The
kit's deck, ``run_drc.py --table=topmetal2 --no_density``, passed both
layouts, and passed the drawn case ``ring_3um`` of
``tests/cases/tm2_wide_space_cases.py`` too, where it flags the case
``wide_narrow_3um``: it finds a wide line beside a narrow one but not two
facing wide lines, since a wide line's own edges shield it in its
separation check. The own deck runs that check in transparent mode and
merges the two markers that each gap then gets. ``make drc-own-cases``
passes its 15 drawn cases, and ``make drc-own-cases-bad`` sees 6 of them
fail on a copy of the deck without the transparent mode.

Stages
------

- Global route: no overflow after 15 extra iterations. The repair at
  global route took setup from -1.650 to -0.030 ns on the tracking unit's
  ``code_phase`` and added 138 hold buffers.
- Detailed route: 0 violations.
- Post-route repair: on sign-off's extraction the slow corner read
  -3.463 ns of setup and -0.178 ns of hold (typical -0.198, fast -0.201).
  The repair added, resized or moved 505 cells, and its hold step ended at
  +0.080 ns with 6 buffers. The global route of every net after it ended
  with 0 routing cells in overflow, and the detailed route and two antenna
  rounds (87 and 3 antenna violations found) ended with 0 violations.
- ECO: the first extraction found setup 1, hold 3, slew 25 and
  capacitance 7 violations. The repair pass resized 7 cells and inserted
  20 buffers for slew and capacitance, and then stopped in its first setup
  move:

  ::

      [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (261, 186) usage=65535 limit=3400
      Error: eco.tcl, 569 GRT-0228

  The stage kept the route database, as in r48, so sign-off got it
  without the ECO's repairs.

Sign-off
--------

``SIGNOFF OPEN rdm_chip (not signed off): 26 passed; open: mutants, slack,
electrical; not applicable: frozen, rebuilt, levels, faults, record``,
with the open rows of r48 (``record`` is not compared in a ``--record``
run). The drc check:

::

    PASS  drc          4 of 4 items passed, 1969 s
      own/tm2_wide_space   1 rules ran           (own0.log: tm2_wide_space: 0 markers)
      gds/wires            0 shapes of the database are missing from the GDS
      gds/cells            0 cells differ between the GDS and the database
      deck                 ran 591 KLayout rules, density
      note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
      note: not counted: 794 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)
    PASS  lvs          24 of 24 items passed, 2043 s

Slack and electrical, as sign-off read them:

::

    hold/func/typ_1p20V_25C   -0.28525 ns, u_core/u_state1/dout[14] to u_core/u_sequencer/restore_group[1][17]/SCD; 49 of 15111 endpoints
    hold/func/fast_1p32V_m40C -0.27367 ns, the same path; 73 of 15111 endpoints
    hold/func/slow_1p08V_125C -0.26193 ns, the same path; 34 of 15111 endpoints
    (bist the same; shift -0.28526, -0.27368 and -0.262 ns on 49, 75 and 34 of 15269 endpoints)
    setup/func/slow_1p08V_125C -0.001465 ns, u_core/u_track/code_rate[1] to code_phase[6]; 1 of 15299 endpoints (bist the same)
    slew: 24 pins at the slow corner (worst u_core/u_sequencer/_5838_/A 3.828 ns, limit 2.507), 2 typical, 3 fast
    capacitance: 7 pins at each corner (worst u_core/u_sequencer/host_macro_word[12] 596.5 fF slow, limit 300)

The worst hold endpoints are the scan and data inputs of the sequencer's
restore registers fed from ``u_state1``'s output registers. The post-route
repair's hold step saw them met before the route of every net that
followed it, and the ECO, whose extraction counted 3 hold endpoints, never
reached its hold step. ``make timing-compare`` found the flow's timing of
the final database on sign-off's extraction within 0 ps of sign-off's
worst slacks.

``make signoff`` exited 1 on ``clock-skew-final`` and ``eco-check``, whose
rows stand in ``signoff/pending``, as in r48. Every other project check in
it passed, each beside its failing input.

Figures
-------

- Virus power 18.959 mW (goal 36.5), 7.60 mW of it in the clock network
  (clock buffers 7.409, gates 0.166, muxes 0.029; ``make
  power-breakdown``).
- IR at 1.25 times virus power (``make ir-clock-pins``): VDD 2.99 mV, VSS
  2.38 mV (limit 24), worst clock cell 5.37 mV at ``clkreach_137`` (limit
  18). Sign-off's ``ir`` at virus power: VDD 2.39 mV, VSS 1.90 mV (limit
  19.2). Search window: 29.30 mW, worst clock cell 7.68 mV at 1.25 times
  (goal 16.2 mV), rails 4.06 and 3.76 mV.
- Clock: pin slew 111 ps at the typical corner (limit 150). ``make
  clock-skew-final``: skew 1.220 ns with common path pessimism removed
  (limit 0.6), insertion 3.275 ns (limit 3.5), SRAM local skew 0.701 ns at
  ``u_state0`` and 0.535 ns at ``u_state2`` (limit 0.5), at most 0.371 ns at
  the other seven. ``make clock-map-final``: the ECO's plan would place 845
  own buffers for a predicted 0.940 ns.
- Strobe spread (``make strobe-spread``): -0.744 ns slow, -0.318 ns fast
  (the frame and epoch strobes lead; limit +0.3).
- Utilization 55.34% of the frozen core (58.36% with 99,337 um2 of repair
  buffers), die 6,426,225 um2; 50,869 synthesized cells.
- Bench: search at most 23,447 cycles (limit 24,000), swap 6 cycles (limit
  7); coverage 98.76% of lines and 95.98% of branches; mutants 23 of 30.
- Wire 3,370,066 um on Metal2 to Metal5, 404,494 vias; no antenna fault.

With the rows of ``signoff/pending`` carrying r50's figures, ``signoff
run signoff/rdm_chip.toml -j 8`` on r50's database from a checkout of
fb92941, into an output folder of its own, ended ``SIGNOFF OPEN rdm_chip
(not signed off): 27 passed; open: mutants, slack, electrical``, with
``record`` at 19 of 19 and the own TM2.bR deck again at 0 markers.

Not run on r50: ``signoff run --release``, ``make handoff`` and the IR
loads at the fast corner and with ``test_mode``.
