r18: state SRAMs on the core edges
==================================

Run r18 compared the floorplan of runs r12 to r17 with one that takes the
state SRAMs out of the interior, at global route. In the kept floorplan the
sequencer band between ``u_state0`` on the north edge and the back-to-back
``u_state2``/``u_state3`` pair is 150 um high and closed by macros to the
north and south. Its nets to the logic south of the pair route round the
pair (``st_dout[253]`` three times its half perimeter in run r16), and its
clock leaves end latest.

Two 512x64 macros (784 um) don't fit on one core edge beside the ring banks
or the reserved square, so one state SRAM has to stand in the core. The
revised floorplan (``flow/macros_edge_states.tcl``) puts ``u_state2`` on the
west edge in the northwest corner, rotated with pins east, moves ``u_ring3``
to the south edge beside ``u_ring1`` and ``u_sums`` to the east edge, rotated
with pins west, and leaves ``u_state3`` alone in the core, in three variants
(``STATE_ARRANGEMENT``):

- ``south``: pins south at the pair's old place, 340 um below ``u_state0``
- ``staggered``: the same, shifted 290 um west, so that the band is open at
  its east end
- ``north``: flipped to MX, pins north, 540 um below ``u_state0``, so that
  both pin edges face the sequencer (review item FP1)

Placement blockages close the channels between macros side by side on an
edge (review item FP4). Each variant ran from synthesis to the end of the
global-route stage at 4 threads, side by side, with the flow of commit
795bfe0 otherwise unchanged. The kept floorplan's figures are r16's (the
same databases up to global route as r14 and r17).

Figures
-------

Skew and insertion are those of ``scripts/clock_skew.tcl`` on ``4_cts.odb``
with placement parasitics, and placed setup that of
``scripts/report_place_timing.tcl`` on ``3_place.odb``, both at the slow
corner in mode func. The rest come from ``scripts/floorplan_figures.tcl`` on
``5_1_grt.odb``, which routes the database again globally and times it on
that estimate: the slew and capacitance pins still over their limits after
the stage's own repair, and the routed length of the 256-bit state bus
(``st_din``, ``st_dout``, nets over 20 um) against its half perimeter.

.. list-table::
   :header-rows: 1

   * - Figure
     - kept (r16)
     - south
     - staggered
     - north
   * - global-route overflow (flow stage)
     - 0
     - 0
     - 0
     - 0
   * - global-route wire length
     - 3.96 m
     - 4.82 m
     - 4.46 m
     - 4.38 m
   * - placed setup WNS
     - +0.49 ns
     - +0.47 ns
     - -0.38 ns
     - -0.36 ns
   * - skew (common path pessimism removed), after the tree
     - 0.700 ns
     - 2.608 ns
     - 2.176 ns
     - 1.707 ns
   * - insertion after the tree
     - 3.289 ns
     - 4.769 ns
     - 4.946 ns
     - 4.609 ns
   * - clock nets given a buffer for far pins
     - 22
     - 655
     - 703
     - 685
   * - setup WNS on the global-route estimate
     - +0.168 ns
     - -1.735 ns
     - -1.095 ns
     - -0.651 ns
   * - hold WNS on the global-route estimate, fast
     - -0.100 ns
     - -0.434 ns
     - -0.579 ns
     - -0.043 ns
   * - slew / capacitance pins over limit after repair
     - 21 / 11
     - 62 / 13
     - 18 / 7
     - 30 / 7
   * - state bus routed over half perimeter (all nets)
     - 1.32
     - 1.31
     - 1.60
     - 1.50
   * - same, median / 90% / worst net
     - 1.37 / 1.88 / 3.22
     - 1.33 / 1.71 / 2.87
     - 1.39 / 1.99 / 5.76
     - 1.27 / 1.64 / 6.18

Placement pictures are ``runs/images/r18_<variant>_placed.png`` and the
global routes' congestion ``runs/images/r18_<variant>_congestion.png``, with
``runs/images/r18_kept_congestion.png`` for r16's global route.

Diagnosis
---------

None of the variants beats the kept floorplan. Spread over three edges, the
state SRAMs pull the sequencer's buses and the tracking unit apart: the
tracking unit came out in three pieces round ``u_state3`` in ``south``, and
the global routes grew by 11 to 22%. The clock tree suffered most. After the
tree's own legalization, 655 to 703 leaf nets had a register more than
150 um from its buffer (22 in r16), because the leaf buffers had been pushed
up to 365 um out of the packed lane area (total legalization displacement
211,000 um against 35,000 in r16). The far-pin buffers and the branch
balancing, tuned on the kept floorplan, then left 1.7 to 2.6 ns of skew.

The state bus itself did not get shorter: ``south`` matches the kept ratio
(1.31 against 1.32), and ``staggered`` and ``north`` send some bits 2.5 to
3 mm round the lone SRAM (``st_dout[160]`` 2,887 um for 467 um of half
perimeter in ``north``). The ``staggered`` database also needed
``-allow_congestion`` to route again from scratch, where the others routed
clean.

Outcome
-------

The kept floorplan stays. The band's misses are left to the ECO stage
(``flow/eco.tcl``), which repairs on each pass's extraction and routes only
the changed nets, and to the clock ECO inside it. The IR record of the kept
floorplan stands (run r17), and the sign-off run of the next full flow
renews it. Not run: detailed routing of any variant, since none came near
the kept floorplan at global route.
