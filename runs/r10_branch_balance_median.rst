r10: branch balancing aimed at the median
=========================================

r09's tree had a skew of 1.08 ns. Listing the arrivals by branch head showed
every gated branch ending 0.3 to 0.5 ns before the free registers: the lane
gate's 2,116 sinks at 2.42 to 2.57 ns, the tracking correlator's at 2.32 to
2.52 ns, while the free registers sat at 2.77 to 3.08 ns (1% to 99%, nominal
arrivals, slow corner). ``flow/cts_balance.tcl`` aimed every branch at the
middle of the earliest and latest free arrival, and one of the tree
builder's dummy loads (``clkload3``, at 1.66 ns) was counted as a register,
so the aim was 2.37 ns instead of about 2.9 ns.

The script now aims at the median of the free registers and leaves the dummy
loads out. A branch that still ends more than 60 ps early, because no tree
node of the right arrival lies within 400 um, gets one clock buffer in front
of its head in each of up to three passes. Both changes were judged on r09's
placed database by rerunning only the clock tree step (``make cts`` from a
copy of the r09 work folder).

The skew script also changed. It used to take the latest arrival with the
late derate minus the earliest with the early derate over all sinks, which
counts the 5% derates twice on the shared part of the tree (the pad and the
trunk, about a third of the insertion delay). It now removes common path
pessimism as a timer does: for each pair of sinks the derates' difference at
the net where their branches part is credited back, and the worst pair is
found by one walk of the tree. The plain spread is printed beside it, and
each SRAM's local skew against the registers that take its read data
(review item R14) is reported and held to 0.5 ns. On r09's tree the script
failed with the old aim (skew 1.08 ns and four state SRAMs at 0.51 to
0.54 ns of local skew), which shows it failing on a bad input.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement parasitics)
     - r09
     - median aim
     - median aim and delay buffers
   * - plain spread, late minus early derated (ns)
     - 1.082
     - 0.765
     - 0.675
   * - skew with common path pessimism removed (ns)
     - not computed
     - 0.595
     - 0.505
   * - insertion (ns)
     - 3.243
     - 3.215
     - 3.215
   * - worst SRAM local skew (ns)
     - 0.538
     - 0.237
     - 0.237
   * - setup after the tree's repair (ns)
     - +0.02
     - 
     - +0.00

Two branch heads got a delay buffer (the lane gate and one queue entry's
gate). Not run on these trial databases: global and detailed routing.
