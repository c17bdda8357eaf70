r32: the gated chip routed, candidate for release 1.5
======================================================

Run r32 was ``make signoff SIGNOFF_RUN_FLAGS=--record`` of commit 1773ee8
from a clean checkout into an empty build folder, at 8 threads. The flow
ran from synthesis to the final database in 87 minutes (06:58 to 08:25)
and repeated run r31's variant h exactly at the tree step (0.751 ns of
skew, 3.013 ns of insertion, 640 hold buffers). The ECO stage then stopped
in its second clock pass, so there is no GDS and no sign-off of the whole
chip, and 1773ee8 is not a release.

The final database before the ECO
---------------------------------

Sign-off's ``power``, ``ir``, ``slack``, ``clocks`` and ``electrical`` items
ran on the final database before the ECO (the ECO's ``pass0.odb``), with a
configuration outside the repository that points at it::

    PASS  slack        60 of 60 items passed
    FAIL  electrical   13 of 28 items passed
    PASS  power        5 of 5 items passed
    ERROR ir           0 of 1 items passed
    PASS  clocks       27 of 27 items passed
    figures: power_mw=17.942 setup_slack_ns=0.22826 hold_slack_ns=0.044606

The virus draws 17.94 mW against release 1.4's 42.99 mW (run r29) and the
36.5 mW goal. ``make power-breakdown`` on that run splits it as follows:

.. list-table::
   :header-rows: 1

   * - Class
     - r32 before the ECO (mW)
     - r29, release 1.4 (mW)
   * - clock buffers and inverters
     - 6.82
     - 18.69
   * - clock gates (75 in r32, 9 in r29)
     - 0.17
     - 0.02
   * - register clock pins
     - 4.83
     - 18.49
   * - register data
     - 2.32
     - 2.28
   * - combinational cells
     - 2.99
     - 2.83
   * - SRAM macros and pads
     - 0.79
     - 0.66
   * - total
     - 17.94
     - 42.99

Setup and hold are met at every corner before the ECO (+0.228 ns and
+0.045 ns). The electrical misses are of the kind that the ECO's repair
passes clear: 13 slew pins in the sequencer band (worst
``u_sequencer/_5803_/D``, 3.05 ns against 2.507 at the slow corner) and
the four host read word outputs with the most load
(``host_macro_word[79]`` Q, 470 fF against 300). The IR item could not
count 109 antenna diodes whose supply pins the database before the ECO
leaves on no supply net, so no IR figure was taken.

The ECO stage
-------------

The first clock pass's map of the routed tree read 1.074 ns of skew,
between ``u_track/checkpoint_phase[20]`` (late, 3.201 ns) and
``u_track/nco_in_valid`` (early, 1.974 ns), against the tree step's
0.751 ns estimate. Its plan found 4 head moves and gave 963 early sinks a
one-fold buffer of their own, and the pass kept all 967 changes. After it
the map read 1.174 ns and 748 clock pins were over the slew limit. The
second pass stopped::

    Error: eco.tcl, 562 invalid command name "NULL"

on a pin of ``clone_1_u_core/u_track/u_sample_gate/u_gate``, a copy of a
clock gate that the tree builder had made, whose name no parasitics reader
resolves (the extraction warns about its nets at every corner). A tree step
that merged such copies back into their gate before the gated branches are
rebuilt was tried once on commit 7a1afa3's flow (run r33, stopped at the tree
step): it ran the tree step out of the machine's 48 GB, so it is not in the
flow, and the copy stays an open fault.

What this leaves open
---------------------

The gates meet the power goal by a wide margin, but the clock tree does
not close. The clock passes of the ECO were built for a tree whose branches
sit on a dense register tree: they move a few late heads and buffer early
single sinks. Here whole gated branches end early or late, so the plan
needs to move branch heads, not buffer sinks, and the tree step's estimate
is 0.32 ns short of the routed skew. Not run on r32: the ECO to its end,
the GDS, DRC, LVS, the rest of sign-off and the project's checks on the
final database.
