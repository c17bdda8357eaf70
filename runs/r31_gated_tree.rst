r31: the clock tree with the clock gates
========================================

Run r31 took the gated RTL (66 new gates beside the 9 of release 1.4;
synthesis kept 74, and the tree builder copied one, so the tree step saw
75) from synthesis to the tree step, and then repeated only the tree step on copies
of its placed database while the tree scripts changed. Each variant ran
``make cts`` (or the flow's ``do-4_1_cts`` step) at 6 or 8 threads. Skew
and insertion are from ``scripts/clock_skew.tcl`` at the slow corner with
placement parasitics, so they are estimates. Release 1.4's own tree step
(run r27, variant C) read 0.731 ns of skew, 3.201 ns of insertion and 550
hold buffers, and its routed clock passes brought the skew to 0.573 ns.

The first tree was far off. Its worst setup path went from ``u_state1``'s
macro to its output registers at -1.127 ns, the skew with common path
pessimism removed was 1.942 ns, and the insertion 3.942 ns at tracking's
loop registers, which sat below two gates. Four causes showed up in the
paths, one after another:

- a gate below another gate adds the upper gate's delay and subtree. The
  lanes' block gates and tracking's accumulator and loop gates now hang on
  the free clock with the upper enable ANDed in (RTL, commit db66ba3), and
  the placed gates sit at the centre of their registers
  (``flow/gate_placement.tcl``) instead of beside their enable logic, up to
  300 um away from the branch,
- the tree builder clusters sinks only on its largest nets. Below each gate
  it built an H-tree of sixteen-fold buffers down to two or three registers
  per buffer, 2,038 buffers in all and five levels for the 64 output
  registers of a state SRAM. ``flow/gate_trees.tcl`` rebuilds each gated
  branch from four-fold leaves over at most 8 registers within 140 um, with
  eight-fold buffers above them and a root beside the gate (1,210 buffers),
- with most registers behind gates, the free registers' own tree was too
  sparse for the branch heads, and 43 heads found no node within reach.
  With ``-no_insertion_delay`` the tree builder takes the gates and SRAM
  clock pins as sinks of the register tree, which then reaches every gate
  at every level,
- the branch balancing judged a node by its own arrival, but a head more
  than 150 um away later gets a reach buffer of 0.17 to 0.30 ns, and the
  heads that the first moves hang on the trunk slow it by 0.1 to 0.3 ns.
  Heads landed late, and each correction moved 50 to 80 of the 87 heads
  back and forth. The balancing now adds the reach buffer's delay to a
  node's arrival, carries each head's measured miss into its next move,
  puts the reach buffers in at every correction, and ignores misses under
  0.08 ns.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Skew (ns)
     - Insertion (ns)
     - Hold buffers
   * - a
     - the gated RTL with release 1.4's tree scripts
     - 1.942
     - 3.942
     - 1,409
   * - b
     - gates below gates moved onto the free clock
     - 2.022
     - 4.035
     - 1,174
   * - c
     - gates at the centre of their registers, heads up to 700 um from
       their node
     - 1.631
     - 3.684
     - 1,231
   * - d
     - gated branches rebuilt
     - 1.298
     - 3.322
     - 915
   * - e
     - d, with heads up to 1,500 um away (not taken)
     - 1.435
     - 3.528
     - 1,618
   * - f
     - d, with gates and SRAM pins as sinks of the register tree
     - 1.352
     - 3.373
     - 493
   * - g
     - f, with the reach buffer in a node's cost and in every correction,
       and leaves within 140 um
     - 1.010
     - 3.182
     - 870
   * - h
     - g, with each head's miss carried over, four corrections
     - 0.751
     - 3.013
     - 640

Variant h is the flow of commit 1773ee8. Its SRAM local skews are at most
0.255 ns (``u_state2``), the free registers lie within 0.12 ns of each
other from the 10th to the 90th percentile (test clock muxes on clk), and its latest and earliest
sinks are an NCO product register and tracking's ``nco_in_valid``. In
variant h's first correction the free registers' median still moved from
2.87 to 2.98 ns, so the corrections chase a target that the heads
themselves move.

Power
-----

Variant d's database was routed without the flow's repair after global
routing (``SKIP_INCREMENTAL_REPAIR=1``) and without the post-route repair,
up to ``5_2_route``. Sign-off's ``power`` item on it, with its own
extraction and the virus workload simulated on that netlist, read::

    PASS  power        5 of 5 items passed, 114 s
    figures: power_mw=16.823

against release 1.4's 42.99 mW. ``make power-breakdown`` on that run puts
5.74 mW in the clock buffers and inverters (release 1.4: 18.69 mW), 4.83 mW
in the register clock pins (18.49 mW) and 0.17 mW in the 75 gates of that tree. This
figure comes from a tree that
variant h replaced and from a database without the repairs, so it shows
the size of the gates' saving and is not a result. The candidate run
(r32) measures the chip.

Trunk sizing on release 1.4's placement
---------------------------------------

Before the gates, the trunk sizing was judged on copies of run r29's placed
database, at the tree step with placement parasitics and the virus
activity carried down each tree (estimates). Clock power is that of the
clock buffers and inverters at the typical corner, slew the worst register
or SRAM clock pin at the typical corner.

.. list-table::
   :header-rows: 1

   * - Variant
     - Clock cells (mW)
     - Sixteen-fold
     - Skew (ns)
     - Insertion (ns)
     - Slew (ps)
     - SRAM local (ns)
     - Hold buffers
   * - r29's tree step
     - 18.14
     - 690
     - 0.731
     - 3.201
     - 282
     - 0.535
     - 550
   * - reach and delay buffers at the pin, SRAM reach buffers move with
       their pins (commit 1ee16b6)
     - 17.86
     - 687
     - 0.724
     - 3.141
     - 101
     - 0.339
     - 388
   * - and the level above the leaves eight-fold where every buffer of a
       net drives at most 50 fF within 150 um (commit 69101e1, taken)
     - 17.16
     - 365
     - 0.704
     - 3.108
     - 101
     - 0.351
     - 393
   * - two levels, at most 80 fF within 250 um (not in release 1.5)
     - 16.29
     - 209
     - 0.710
     - 3.127
     - 101
     - 0.331
     - 386
   * - each buffer on its own, at most 50 fF within 150 um
     - 16.43
     - 231
     - 0.737
     - 3.156
     - 488
     - 0.511
     - 668
   * - sibling groups at every level
     - 16.80
     - 295
     - 0.744
     - 3.136
     - 101
     - 0.255
     - 464

Buffers on one net are sized together, because siblings sized one by one
drift apart on either side of the load limit and the hold repair pays for
it. An eight-fold buffer is 3 to 24 ps slower than a sixteen-fold one up to
80 fF at the slow corner, with half its input and internal power, while a
four-fold one is at least 35 ps slower, so it stays at the leaves. Sizing
every level cost skew. The two-level rule saves 0.87 mW more than the
one-level rule on r29's tree, but it came after the release candidate had
started, so release 1.5 keeps the one-level rule. On the gated tree the
rule finds little to do, 32 of 158 sixteen-fold buffers, since the gated
branches are built from sized buffers.

The same work fixed three review rows at the tree step: reach buffers now
measure to the clock pin (PW2), delay buffers go beside the head's pin
(PW3), and a reach buffer that drives only SRAM clock pins moves with them
in the balancing (PW1's 0.535 ns falls to 0.339 ns).
