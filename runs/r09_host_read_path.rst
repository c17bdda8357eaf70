r09: registered host read path
==============================

After r08's global route the worst setup paths ran from the record queue's
head select into ``u_sequencer/hp_rdata`` (-2.05 ns): launch and capture clocks
agreed, but the four 128-bit entries were spread over about 830 um and the
word select reached them all in one cycle. The host port has cycles to spare
(an SPI read allows about 24 core cycles to the acknowledge, and the longest
access now takes about 11), so commit 4dd4539 gives the read two registered
stages. Each queue entry picks its word beside itself, and the head word is
taken a cycle later with the head select captured with it, so that a record
pushed during a read is whole or absent and RECORD3 pops only a record that
was returned. A first run with the queue change alone moved the worst path to
the STATE read's half select (-0.15 ns), so STATE reads register the selected
half per macro as well. About 285 flops were added.

This run rebuilt everything from synthesis at 4 threads (build of
``make grt``, branch balancing included).

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 and r08
     - r09
   * - placed WNS and TNS, ideal clocks (ns)
     - -0.08 and -0.08
     - -1.03 and -7.98
   * - after the tree: WNS func and bist, hold (ns)
     - +0.03, +0.06
     - +0.02, +0.14
   * - skew and insertion, ``scripts/clock_skew.tcl`` (ns)
     - 0.68 and 3.09
     - 1.08 and 3.24
   * - after global route: WNS and TNS func and bist (ns)
     - -2.05 and -7.77
     - -0.08 and -0.13
   * - after global route: worst path into ``hp_rdata`` (ns)
     - -2.05
     - +1.88
   * - after global route: hold, all modes (ns)
     - -0.67
     - +0.15
   * - global route overflow
     - 0
     - 0
   * - cells
     - 43,570
     - 44,147

The placed figure got worse on a path the change does not touch::

    u_core/u_search/collect_index[4]$_DFFE_PN0P_/D   7.74   8.77   -1.03 (VIOLATED)

It is r05's worst endpoint (the BIST hold copy through the sequencer's freeze
and abort decode), which lands up to about 1 ns apart between placements of
nearly the same netlist; the repair after the tree recovers it (+0.02 ns). The
skew also follows the placement through the branch balancing. Placed timing
with ideal clocks is therefore outside the 5% bar at this commit, although
the design is closer to closure after global route than at any earlier run.
The testbench passed all eleven runs (search_cycles 23,446, swap_cycles 6),
and ``.ci/run`` from a clean checkout of 4dd4539 passed in 15 min 3 s: core
1,809.6 um at 52.83%, four chains of 1,641, 1,640, 1,640 and 1,640 flops
shifting a random pattern unchanged, mutants unchanged at 23 of 30. Not run: detailed routing and sign-off timing.

.. image:: images/r09_placed.png
   :width: 400
