Runs
====

Each row is one run of the flow or one synthesis that decided something. Timing is
at the slow corner (1.08 V, 125 C) in mode func with 5% OCV and 250 ps of setup
uncertainty, from ``scripts/report_place_timing.tcl`` on the placed database
(placement parasitics, ideal clocks). Hold before the clock tree is only
indicative. Cells are the synthesized netlist's, pads and SRAMs included.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - GR overflow
     - DRC
     - Cells
     - Core, utilization
   * - r01
     - 2316d1d
     - 16
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 63,435
     - 
   * - r02
     - 2316d1d
     - 16
     - detailed placement
     - -10.17
     - -3,765
     - -0.52
     - not run
     - not run
     - 63,435
     - 1,924.8 um, 53.04%
   * - r03
     - 517e719
     - 8
     - detailed placement
     - -10.75
     - -4,448
     - -0.49
     - not run
     - not run
     - 49,795
     - 1,814.9 um, 52.91%

   * - r04
     - 0bd9039
     - 8
     - detailed placement
     - -3.23
     - -371
     - -0.48
     - not run
     - not run
     - 43,704
     - 1,789.9 um, 53.12%

   * - r05
     - bdf7b43
     - 8
     - detailed placement
     - -0.08
     - -0.08
     - -0.48
     - not run
     - not run
     - 43,570
     - 1,794.7 um, 53.04%

   * - r06
     - bdf7b43
     - 8
     - clock tree, global route
     - -3.61
     - -8.70
     - -0.95 (func), -2.13 (shift)
     - 0
     - not run
     - 43,570 and the tree
     - as r05

   * - r08
     - 7141c1a
     - 8
     - clock tree, global route
     - -2.05
     - -7.77
     - -0.67
     - 0
     - not run
     - as r05 and the tree
     - as r05

   * - r09
     - 4dd4539
     - 8
     - clock tree, global route
     - -0.08 (placed -1.03)
     - -0.13 (placed -7.98)
     - +0.15
     - 0
     - not run
     - 44,147 and the tree
     - 1,809.6 um, 52.83%

   * - r11
     - 4dd4539
     - 8
     - detailed route, partial sign-off
     - -2.21 (extracted)
     - 
     - -0.016
     - 0
     - 0 (router)
     - 44,147 and the tree
     - as r09

   * - r12
     - eb71f58
     - 8
     - filled GDS, whole sign-off
     - -0.254 (sign-off)
     - -0.254
     - -0.038 (fast)
     - 0
     - 4 (M2.b)
     - 44,915; 55,840 placed
     - 1,815.0 um, 52.93% (57.5% final)

   * - r13
     - bd61008
     - 8
     - filled GDS, whole sign-off
     - -0.747 (sign-off)
     - -2.914
     - +0.028 (fast)
     - 0
     - 0
     - 45,289
     - 1,815.0 um, 52.98% (57.5% final)

   * - r14
     - 96ac0a7
     - 8
     - filled GDS, whole sign-off
     - -0.590 (sign-off)
     - -1.934
     - -0.028 (fast)
     - 0
     - 0
     - 45,289
     - 1,815.0 um, 52.98% (57.6% final)

   * - r15
     - 96ac0a7
     - 8
     - ``make signoff`` from a clean checkout
     - -0.590 (sign-off)
     - -1.934
     - -0.028 (fast)
     - 0
     - 0
     - 45,289
     - as r14, every figure equal

   * - r16
     - ca96820
     - 8
     - filled GDS, whole sign-off with ``--record``
     - +0.106 (sign-off)
     - 0
     - +0.027 (fast)
     - 0
     - 0
     - 45,289
     - 1,815.0 um, 52.98% (57.6% final)

   * - r17
     - ca96820
     - 8
     - ``make signoff`` from a clean checkout, release 1.0
     - +0.106 (sign-off)
     - 0
     - +0.027 (fast)
     - 0
     - 0
     - 45,289
     - as r16, the same final database
   * - r18
     - 415c2c6
     - 8
     - global route, three floorplan variants with the state SRAMs on the
       edges, not taken
     - -0.651 to -1.735 (global-route estimate)
     - 
     - -0.043 to -0.579 (fast)
     - 0
     - 
     - 45,289
     - as r16
   * - r19
     - 3ea26cf, 38113a4 from the ECO stage on
     - 8
     - ``make signoff`` from a clean checkout with the ECO stage (three
       passes, 50, 1 and 0 cells changed), release 1.1
     - +0.194 (sign-off)
     - 0
     - +0.046 (fast)
     - 0
     - 0
     - 45,289
     - as r16
   * - r20
     - ba144f1
     - 8
     - ``make signoff`` with the first clock passes; skew 0.648 ns after a
       move onto a clock gate's output, not released
     - +0.189 (sign-off)
     - 0
     - +0.029 (fast)
     - 0
     - 0
     - 45,289
     - as r16
   * - r22
     - 602e942
     - 8
     - ``make signoff`` with the clock passes (skew 0.781 to 0.517 ns) and
       the search abort ECO on the released database, releases 1.2 and 1.3
     - +0.189 (sign-off)
     - 0
     - +0.039 (fast)
     - 0
     - 0
     - 45,289
     - as r16
   * - r26
     - 8fd5039 RTL, r22's flow
     - 8
     - final database; ECO stage stopped on script faults, power measured
       before it (56.02 mW)
     - 
     - 
     - 
     - 0
     - 
     - 45,339
     - as r16
   * - r27
     - 7495328
     - 8
     - clock tree step only, six variants on r26's placement, variant C
       taken (clock cells 32.8 to 19.2 mW, estimate)
     - 
     - 
     - 
     - 
     - 
     - 45,339
     - as r16
   * - r28
     - 7495328, ECO stage 157c42c
     - 8
     - ``make signoff`` with the sized clock tree (ECO stage at 14
       threads), SIGNOFF FAIL on electrical (7 pins), 42.99 mW
     - +0.312 (sign-off)
     - 0
     - +0.038 (fast)
     - 0
     - 0
     - 45,339
     - as r16
   * - r29
     - cf1814e
     - 8
     - ``make signoff`` from a clean checkout, release 1.4: every limit
       met, open on mutants only, 42.99 mW
     - +0.349 (sign-off)
     - 0
     - +0.054 (fast)
     - 0
     - 0
     - 45,339
     - as r16
   * - r31
     - 1773ee8
     - 8
     - tree step with 75 clock gates, eight variants (placement
       parasitics): skew 1.942 to 0.751 ns, insertion 3.942 to 3.013 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - as r16
   * - r32
     - 1773ee8
     - 8
     - ``make signoff`` from a clean checkout, stopped in the ECO's
       second clock pass; 17.94 mW before the ECO
     - +0.228 (sign-off, before the ECO)
     - 0
     - +0.045
     - 
     - 
     - 
     - as r16
   * - r35
     - 881b234
     - 8
     - ``make signoff`` from a clean checkout, release 1.4.1 (ECO stage
       and project checks on c90e36b and 21646ef): every limit met, open
       on mutants only, 44.25 mW
     - +0.280 (sign-off)
     - 0
     - +0.020 (fast)
     - 0
     - 0
     - 45,495
     - as r16
   * - r37
     - d9bedd8
     - 8
     - ``make signoff`` from a clean checkout, release 1.4.2 RTL (sign-off
       stages on 6472d87 and 4b24e97): goals for die area and power
       missed (48.05 mW), core skew 0.903 ns, open on mutants
     - +0.236 (sign-off)
     - 0
     - +0.039 (fast)
     - 0
     - 0
     - 50,008
     - 1,845 um, 54.4%
   * - r38
     - 7d62782
     - 8
     - placement and the clock tree at the frozen outline (``make early``,
       ``make clock-skew``): tree-step skew 0.980 ns
     - 
     - 
     - 
     - 
     - 
     - 50,008
     - 1,815 um, 54.6%
   * - r39
     - 7168cb9
     - 8
     - ``make signoff`` into an empty build, from the clock tree on 69f4bcd,
       release 1.4.2: every limit and goal met, sign-off failed on the
       unlisted crossing of the strobe rise count, and the sign-off run on
       92833df (the entry added) open on mutants only, 46.40 mW
     - +0.253 (sign-off)
     - 0
     - +0.045 (fast)
     - 0
     - 0
     - 50,339
     - 1,815 um, 55%
   * - r43
     - 72fedbc
     - 8
     - ``make global-route`` into an empty build, main's gated chip:
       GRT-0116, 2 routing cells in overflow over ``u_state1``
     - 
     - 
     - 
     - 2
     - not run
     - 50,962
     - 1,815 um, 55%
   * - r44
     - 4441831
     - 8
     - ``make signoff`` of the gated chip, from the route with the
       post-route repair and ECO mended on the way, ECO without clock
       passes after the first: crossings entry missing (added in 5da30f3),
       core clock skew 1.728 ns, open on mutants, 19.09 mW
     - +0.079 (sign-off)
     - 0
     - +0.017 (fast)
     - 0
     - 0
     - 50,962
     - 1,815 um, 55%
   * - r47
     - 1e4fb7a
     - 8
     - ``make signoff`` into an empty build, front end mended: hung in the
       clock tree step's gated branch rebuild (46 GB), stopped
     - 
     - 
     - 
     - 
     - 
     - 50,869
     - 1,815 um, 55%
   * - r48
     - de62950
     - 8
     - ``make signoff`` into an empty build, to its end: ECO repair pass
       stopped on GRT-0228, sign-off failed on slack and electrical, open
       on mutants, core clock skew 1.268 ns, 18.93 mW
     - -0.553 (sign-off)
     - -1.277
     - +0.029 (fast)
     - 0
     - 0
     - 50,869
     - 1,815 um, 55%
   * - r48e
     - 307474b
     - 8
     - ECO stage again on r48's route database with the ECO's fallback for
       GRT-0228: route after the first antenna repair at 51,186 violations,
       stopped; fallback reverted (50494a9)
     - 
     - 
     - 
     - 
     - 51,186
     - 50,869
     - 1,815 um, 55%
   * - r50
     - 2fae49b
     - 8
     - ``make signoff`` into an empty build with the core ring's nets 5 um
       apart (rule TM2.bR), to its end: ECO repair pass stopped on
       GRT-0228, sign-off open on mutants, slack and electrical, hold
       -0.285 ns, core clock skew 1.220 ns, 18.96 mW
     - -0.001 (sign-off)
     - -0.001
     - -0.285 (typical)
     - 0
     - 0
     - 50,869
     - 1,815 um, 55%
   * - r51
     - 43c9d0f
     - 8
     - ``make signoff`` into an empty build with the ECO on placement
       estimates: stopped at global route when a trial of the ECO on r50's
       database stopped in its second pass (RSZ-0074)
     - 
     - 
     - 
     - 
     - 
     - 50,869
     - 1,815 um, 55%
   * - r52
     - dc36dd6
     - 8
     - ``make signoff`` into an empty build: stopped 13 minutes in when
       the trial found ``repair_timing`` turning a routed design over to
       detailed-routing estimates
     - 
     - 
     - 
     - 
     - 
     - 50,869
     - 1,815 um, 55%
   * - r53
     - 9dbcfc7
     - 8
     - ``make signoff`` into an empty build: stopped in the post-route
       repair (r50's figures) when the trial found a hold endpoint that
       the passes left unrepaired
     - 
     - 
     - 
     - 
     - 
     - 50,869
     - 1,815 um, 55%
   * - r54
     - 1a6db3c
     - 8
     - ``make signoff`` into an empty build: stopped at the clock tree
       for the fix of ``eco-check-bad``
     - 
     - 
     - 
     - 
     - 
     - 50,869
     - 1,815 um, 55%
   * - r55
     - 41928a5
     - 8
     - ``make signoff`` into an empty build: stopped 18 minutes in so
       that the rows of checks now met could leave ``signoff/pending``
     - 
     - 
     - 
     - 
     - 
     - 50,869
     - 1,815 um, 55%
   * - r56
     - 8caf71c
     - 8
     - ``make signoff`` into an empty build with the ECO's repair passes
       mended, to its end: ECO clean after one repair pass, sign-off open
       on mutants only, core clock skew 1.225 ns, 18.96 mW
     - +0.053 (sign-off)
     - 0
     - +0.006 (fast)
     - 0
     - 0
     - 50,869
     - 1,815 um, 55%

Records: ``r01_first_synthesis.rst``, ``r02_first_placement.rst``,
``r03_eight_lanes.rst``, ``r04_registered_control.rst``,
``r05_one_hot_selects.rst``, ``r06_first_clock_tree.rst``,
``r07_netlist_checks.rst``, ``r08_balanced_tree.rst``,
``r09_host_read_path.rst``, ``r10_branch_balance_median.rst`` (clock tree
only, on r09's placement), ``r11_first_detailed_route.rst``,
``r12_first_signoff.rst``, ``r13_flow_agreement.rst``, ``r14_margins.rst``,
``r16_routed_estimates.rst``, ``r17_release.rst``, ``r18_state_floorplan.rst``, ``r19_signoff.rst``,
``r20_clock_eco.rst``, ``r22_signoff.rst``, ``r23_mutant_patience.rst``,
``r24_function.rst``, ``r25_merged_function.rst``, ``r26_baseline_breakdown.rst``, ``r27_clock_sizing.rst``, ``r28_clock_sizing_signoff.rst``, ``r29_release.rst``, ``r30_gate_breakdown.rst``, ``r31_gated_tree.rst``, ``r32_gated_candidate.rst``, ``r35_release.rst``, ``r37_repairs.rst`` (r36 and r38 included), ``r39_release.rst``, ``r44_gated_route.rst`` (r43 included), ``r48_clean_signoff.rst`` (r47 and r48e included), ``r50_ring_spacing.rst``, ``r56_eco_repair.rst`` (r50e and r51 to r55 included), and the IR record
``ir_record.rst``. From r06 on the
timing columns are with propagated clocks; r06's come from global-route
parasitics.

Runs r23, r24 and r25 built nothing. They ran sign-off's function checks and
the mutant proofs on the RTL (r23 and r24 also on r22's netlists), so they
have no row above. Run r30 built nothing either: it is a
power breakdown of r29's database. Run r33 (``make final`` of commit 7a1afa3) stopped at the
tree step when a merge of the tree builder's gate copies ran out of memory;
the merge was taken out of the flow.

Run r34 (``make signoff`` of commit 158b94e, release 1.4.1 candidate) was
stopped in detailed routing when the review of that commit's front end
found faults SM1 and SM3, and r35 replaced it. Runs r34 and r35 are of
branch ``rel-1.4.1``, without the clock gates.

Run r36 (``make signoff`` of commit 744b540) was stopped in detailed routing
when the owed-mark count's saturation was found, and r37 replaced it. Runs
r36 to r39 are of branch ``rel-1.4.2``, without the clock gates.

Run r39's first attempt, on commit 94f2caf, was stopped in the hold repair
at global route (the SRAM clock pins on a leaf net, see its record), and
the run went on from the clock tree on 69f4bcd.

Runs r43 and r44 are of main, with the clock gates. Run r44 went on from
the route database each time that the post-route repair stopped, once its
cause was mended, and its ECO stage ran without clock passes after the
first one (see its record).

Runs r47, r48 and r48e are of main with the front end's mend of review row
MK6. Runs r47 and r48 started from clean checkouts with empty build
folders and the flow's defaults. Run r48e began at the ECO stage from a
copy of a route database equal to r48's (see r48's record).

Run r50 is of main with the core ring's nets 5 um apart and the own deck
for rule TM2.bR in sign-off, from a clean checkout into an empty build
folder with the flow's defaults.

Runs r51 to r56 are of main with the ECO's repair passes on placement
estimates, each from a clean checkout into an empty build folder with the
flow's defaults. Runs r51 to r55 were stopped before their ECO stage as
the ECO's trials on r50's database (r50e, in r56's record) went on, and
r56 replaced them.
