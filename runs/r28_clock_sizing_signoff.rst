r28: the sized clock tree through sign-off
==========================================

Run r28 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` from a clean
checkout of commit 7495328 in an empty build folder, with the flow at 8
threads up to the final database. The clock tree step reproduced variant C
of run r27 exactly (550 hold buffers). Global routing ended without
overflow, and the repair at global route found no setup miss (r26: 57
endpoints, some left). After detailed routing the post-route repair started
from -0.843 ns of setup at the slow corner and -0.019 ns of hold at the fast
one (r26: -1.187 and -0.091 ns).

The run met three faults of the ECO stage's scripts that run r22 never
reached, and the checkout was moved forward to their fixes, each a commit
that touches only files which the ECO stage reads, before the stage read
them. The clock map took antenna diodes on tree nets for sinks (commit
38a4283, with the power breakdown), the first clock pass would have stopped
at its first own buffer with EST-0104 (9f0dbf3), and a later pass's plan
would have stopped on a net left without sinks (fe3c2ff). The ECO's repair
passes also gained the 140 ps clock pin slew check (4720da7). The first ECO
stage was then stopped in its third repair pass: it had grown a chain of
four-fold buffers after two tree drivers, one a pass, for a fanout of 9.
With commit 157c42c it was run again from the routed database at 14
threads, and ``make signoff`` went on from there. The flow stages before the
ECO were not run again, since no commit touched their inputs.

ECO stage
---------

::

    eco: clock pass 1: map: skew 0.991 ns ... parting at clknet_0_clk_core_regs
    eco: clock pass 2: map: skew 0.758 ns
    eco: clock pass 3: map: skew 0.554 ns
    eco: clock pass 4: map: skew 0.591 ns
    eco: clock passes keep /work/rel/build/flow/eco/clock2.odb, skew 0.554 ns

The clock passes kept 72, 69 and 80 changes. The first repair pass found
``u_state3``'s clock pins at 160 ps at the typical corner and sized their
leaf buffer to eight-fold. After three passes five slew misses and two
fanout misses were left, and ``make eco-check`` failed on them:

.. list-table::
   :header-rows: 1

   * - Pin
     - Miss (slow corner)
     - Cause
   * - ``u_state1/u_macro/A_BIST_BM[26]``, ``[27]``
     - 0.99 and 0.85 ns against 0.60
     - tie cells 520 um from the pins; the first pass's buffers went in at
       the tie cells and drove the same long wires
   * - ``u_state2/u_macro/A_BM[29]`` to ``[31]``
     - 0.65 ns against 0.60
     - long tie nets, estimated within the limit
   * - ``clkbuf_7_95_0_clk_core_regs/X``, ``clkbuf_4_12_0_u_core/u_track/correlator_clk/X``
     - fanout 9 against 8
     - the clock plan did not count the tree builder's dummy loads
       (``clkload75``, ``clkload424``) and moved an eighth head onto each

Sign-off
--------

``signoff run`` ended SIGNOFF FAIL, failing ``electrical`` on exactly those
seven pins in every mode and corner, and open on ``mutants`` (the same draw
and survivors as run r25). All else passed: lock, design, bench, gatesim,
coverage, equiv, rtl, structure, crossings, size, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
sdc, constrained, exceptions and goals.

.. list-table:: Before and after, sign-off figures unless marked
   :header-rows: 1

   * - Figure
     - r22 (releases 1.2 and 1.3)
     - r28
   * - virus power, typical (``power_mw``)
     - 55.77 mW
     - 42.995 mW (goal 47.4)
   * - clock power (``clock_power_mw``)
     - 
     - 18.75 mW
   * - setup, slow corner
     - +0.189 ns
     - +0.312 ns
   * - hold, fast corner
     - +0.039 ns
     - +0.038 ns
   * - clock pin slew, typical
     - 60 ps
     - 100 ps
   * - core clock skew, ``make clock-skew-final``
     - 0.517 ns
     - 0.555 ns
   * - insertion
     - 3.047 ns
     - 2.988 ns
   * - worst SRAM local skew
     - 0.335 ns
     - 0.365 ns (``u_ring3``)
   * - IR at the worst clock cell, 1.25 times virus power
     - 14.26 mV
     - 11.20 mV (``clkbuf_7_126_0_clk_core_regs``)
   * - rails, 1.25 times virus power
     - VDD 7.88, VSS 6.42 mV
     - VDD 6.06, VSS 5.27 mV
   * - DRC, LVS, routing
     - clean
     - clean

The project's checks in ``make signoff`` all passed and failed on their bad
inputs, ``make eco-check`` aside: the clock skew, IR at the clock cells and
over the search window, the IR map, the flow's timing against sign-off's
(no gap in any mode or corner), the floorplan at 56.63% utilization with the
repair buffers, the four-state reset check, scan shift through the four
chains and the A_BIST_EN check on the final netlist, and the power
breakdown. ``make signoff`` ended with exit 2 because of ``signoff-run``
and ``eco-check``.

Power breakdown
---------------

``make power-breakdown`` matched sign-off's 42.995 mW. The clock buffers and
inverters fell from 31.56 to 18.70 mW: 1,022 four-fold leaf buffers draw
7.20 mW and 694 sixteen-fold trunk buffers 9.24 mW. The clock's switched
capacitance in buffer inputs fell from 34.9 to 20.4 pF, and the buffers'
internal power from 21.0 to 10.5 mW. Register clock pins now draw as much
as the tree (18.49 mW), almost all of it while the registers hold.

.. list-table::
   :header-rows: 1

   * - Class
     - r26 (mW)
     - r28 (mW)
   * - clock buffers and inverters
     - 31.56
     - 18.70
   * - register clock pins
     - 18.65
     - 18.49
   * - register data
     - 2.28
     - 2.28
   * - combinational cells
     - 2.84
     - 2.83
   * - SRAM macros, clock gates and muxes, pads
     - 0.70
     - 0.71
   * - total
     - 56.02
     - 42.99

``make ir-window`` read the search window (120 to 240 us) at 58.97 mW, with
13.84 mV at ``clkbuf_7_126_0_clk_core_regs`` at 1.25 times that, within the
16.2 mV goal (r22: 75.27 mW and 17.45 mV), and ``make ir-window-bad`` saw
the goal fail at 1 mV.

Other loads, at 1.25 times their own power: the fast corner's whole run
draws 52.74 mW, with 12.37 mV at the worst clock cell (r13a: 70.69 mW and
17.85 mV), and ``test_mode``'s search (40 to 180 us) draws 74.95 mW, with
17.24 mV at ``clkbuf_2_1_0_u_core/sclk_i`` (r13a: 93.46 mW and 22.47 mV).
Both came from sign-off's power and IR items in configurations outside the
repository, as before. The first reading of the fast corner printed 0.00 mV,
because ``scripts/ir_clock_pins.tcl`` took the drop from 1.2 V; it now takes
``IR_SUPPLY_V`` and fails when no cell lies below the supply, which the same
files at 1.2 V were seen to do.

The ECO fix
-----------

Commit 0cffedf changes the repair passes: a slow load pin gets a buffer
beside it, a fanout over 8 splits off its farthest loads, a clock tree net
over 8 loses the dummy load, and the clock map counts dummy loads. One
repair pass of that commit on r28's last ECO database, followed by an
extraction and the check step, read::

    ECO drive: sg13g2_buf_4 beside u_core/u_state1/u_macro/A_BIST_BM[26]
    ...
    ECO drive: dummy load clkload424 removed from clknet_4_12_0_u_core\/u_track\/correlator_clk
    ECO drive: dummy load clkload75 removed from clknet_7_95_0_clk_core_regs
    ECO violations: setup 0 hold 0 slew 0 capacitance 0 fanout 0 clock_slew 0
      slow  setup    0.244  hold    0.206
      fast  setup    4.783  hold    0.038

That pass is a trial outside ``make``. Its database was not signed off. A
clean ``make signoff`` of commit 0cffedf (run r29) was started after it.
