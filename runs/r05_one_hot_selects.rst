r05: one-hot load selects
=========================

Commit bdf7b43, run from a clean checkout by ``.ci/run`` (10 min 21 s in all,
the flow at 4 threads). r04 left the tracking unit's restore, freeze, search
start and loop step as a priority chain of three high-fanout enables. The
batch for this run:

- every 32-bit loop register of the tracking unit gets its own one-hot select
  flops (restore, search start, loop-step commit, hold), decided one cycle
  ahead from the sequencer's next-cycle restore and start, which the swap
  schedule knows at edge 4,
- the negator and shifter operands of the loop update are registered a step
  ahead (the update now takes ten steps),
- the chip indices are registered before the 256-way code reads,
- each NCO multiplier has its own copy of its operand registers,
- the sequencer's host read and the record queue's head use one-hot selects.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - WNS func and bist (ns)
     - -3.23
     - -0.08
   * - TNS func and bist (ns)
     - -371
     - -0.08
   * - WNS shift (ns)
     - 15.24
     - 15.49
   * - cells
     - 43,704
     - 43,570
   * - core edge, utilization
     - 1,789.9 um, 53.04%
     - 1,794.7 um, 53.04%

The one failing endpoint::

    u_core/u_search/collect_index[4]$_DFFE_PN0P_/D   7.73   7.81   -0.08 (VIOLATED)

It is reached from ``u_mbist/hold_copy[2]`` through the sequencer's freeze and
abort decode. Three further builds that moved the hold into the freeze decode
and registered the NCO frequency word fixed their target paths but measured
-0.15 to -1.10 ns, because the same RTL lands up to about 1 ns apart between
placements (timing-driven global placement is off). Those were not kept.

Placed timing is within 5% of the period (-0.42 ns), which was the bar for
this stage. The testbench passed all eleven runs (search_cycles 23,446,
swap_cycles 6) and coverage passed. Mutants fell to 23 of 30, with two new
survivors in the tracking unit's new select logic.

Not run: clock tree, routing and sign-off. Hold (-0.48 ns with ideal clocks) is
for the repair after the clock tree.

.. image:: images/r05_placed.png
   :width: 400
