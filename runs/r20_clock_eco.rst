r20: first clock passes in make signoff
=======================================

Run r20 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` from a clean checkout
of commit ba144f1 in an empty build folder at 8 flow threads, the first
with the clock passes ahead of the ECO's repair passes. The flow reproduced
r19 up to global routing (``4_cts.odb`` and ``5_1_grt.odb`` with r19's
checksums, 3,959,683 um of global route), so the clock passes started from
r19's routed database.

The map of that database (``build/flow/eco/clock_map1``) put the latest
sinks in the sequencer band, 240 of them within 0.2 ns of ``u_state0``'s
``A_CLK`` at 3.289 ns, and the earliest at 2.351 ns on registers hung
directly on the tree's upper nets. Skew was 0.781 ns with common path
pessimism removed. The first clock pass moved 35 heads and sized two weak
late drivers (37 changes, none refused), and the second map read 0.590 ns.
The second pass kept 20 of 21 planned changes, and after the repair passes
the final database read 0.648 ns (``make clock-skew-final``). Its latest
sink had become ``u_track/abs_a[3]`` at 3.152 ns, 0.17 ns later than before
the second pass.

The cause was a move of the second pass. It hung the correlator tree's
branch ``clkbuf_1_1_0`` directly on the output of the correlator's clock
gate, an ``sg13g2_slgcp_1``, and then moved its sibling ``clkbuf_1_0_0``
below that branch. The plan priced each move on the arrivals of the map
alone, but the gate's new load slowed its output from 0.208 to 0.305 ns,
and the moved buffer, driven by that slower edge, took 0.221 ns where the
buffer that it replaced on the path had taken 0.161 ns. About 400
correlator registers then arrived up to 0.17 ns later than planned.

.. list-table::
   :header-rows: 1

   * - Database
     - Skew (ns)
     - Latest sink (ns)
   * - before the clock passes
     - 0.781
     - 3.289, ``u_state0`` ``A_CLK``
   * - after the first pass
     - 0.590
     - 3.096, ``u_sums`` ``A_BIST_CLK``
   * - after the second pass and the repair passes
     - 0.648
     - 3.152, ``u_track/abs_a[3]``

Commit 69ee457 moves a head only onto a net driven by an eight- or
sixteen-fold buffer whose own driver did not move in the same plan, asks
each move for 0.05 ns of saving, and keeps the clock database whose
measured skew is smallest, with a last map after the third pass. Run r22
is the clean run with those changes.

Everything else in r20 passed as in r19. Sign-off ended SIGNOFF OPEN
(``mutants`` open), with setup +0.189 ns and hold +0.029 ns, 55.72 mW, and
14.15 mV at the worst clock cell at 1.25 times the virus power. Of the
project's scripts only ``clock-skew-final`` failed. r20's figures were not
recorded in ``runs/signoff.csv``, and its database was not released.
