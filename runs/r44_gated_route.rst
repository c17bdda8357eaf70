r43 and r44: the gated chip through global and detailed routing
================================================================

Run r43 is ``make global-route`` of main's commit 72fedbc (the gated RTL
with the repairs of release 1.4.2) at 8 threads into an empty build folder.
It stopped where ``make signoff`` of that commit stops, in the first global
route:

::

    [INFO GRT-0096] Final congestion report:
    Metal4          766407        121122           15.80%             0 /  1 /  2
    Total          2559338        485371           18.96%             0 /  1 /  2
    [ERROR GRT-0116] Global routing finished with congestion.

Run r44 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` at 8 threads on a
checkout of commit 4441831 (r43's commit with the global route's new
reserves), onto which the repairs below (main's commits d411eb6, d62db3b,
2f0ee86 and 2925792) were cherry-picked as the run reached each stage. The
build folder held r43's results, but the flow ran again from synthesis, and
its clock tree database equals r43's byte for byte. The checkout's
testbench is the locked one. Main carries the same flow
files together with a new bench trial (review row TB1), which no stage of
the flow reads.

Global route
------------

Every overflowing routing cell of r43 lies in the channel between
``u_state1``'s pin edge and ``u_state2``/``u_state3``, where the tracking
unit sits (1,407 cells over at iteration 5, most between x = 1,800 and
2,000 um and y = 1,400 and 1,600 um). Cells in the channel were placed at
48% to 49% density, below the core's 55%, so the channel is short of
routing tracks rather than of sites. The last two cells in overflow lie
over ``u_state1`` itself, where the router had pushed a tracking net and a
tie net to reach round the channel. Metal2 and Metal3 carry the channel's
vertical and horizontal tracks, and the flow reserved 65% and 50% of them.
On r43's clock tree database, global routes with other reserves and
otherwise the flow's settings gave:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3 reserved
     - Overflow after 30 iterations
   * - 65%, 50%
     - 6 (r43's own route in the flow: 2)
   * - 60%, 50%
     - 4
   * - 65%, 45%
     - 4
   * - 60%, 45%
     - 0, after 16 iterations

Commit 4441831 takes 60% and 45%. In r44 the first global route ended with
no overflow, the repair at global route met setup (+0.054 ns against a
0.1 ns margin on one endpoint) and hold (345 endpoints, 27 hold buffers),
and detailed routing ended with no violation (23 minutes).

Repair after detailed routing
-----------------------------

The post-route repair (``flow/post_route_repair.tcl``) stopped three times,
each time on its first attempt at a step, and each stop was mended before
the run went on from the route database:

- ``repair_design`` stopped at once with ``RSZ-0074`` on
  ``u_core/u_nco/_03520_``. The driver pin spans two routing cells, and
  the global route reached 1 of 3 pins from the cell that the repair's
  tree started in. Pin access before the global route, as at the global
  route stage, gave the same stop. The repair now starts again with
  placement estimates for the nets that it changes, as the ECO stage
  already did (commit d411eb6).
- The global route of every net after the repair kept 4 routing cells in
  overflow (three over ``u_state1``, one at ``u_state3``'s corner, tie nets
  of ``u_state1``'s BIST mask pins among them) and stopped with
  ``GRT-0116``. It now lets up to 20 through and stops above that (commit
  d62db3b), and the run printed ``4 routing cells in overflow``.
- The detailed route after the first antenna repair (93 nets) stopped with
  ``DRT-0352`` (congested input guides), since ``repair_antennas`` ran its
  own incremental route without the same allowance. It now has it (commit
  2f0ee86), and the ECO stage's routes have it too (commit 2925792).

Before the repair, on sign-off's extraction, the slow corner read -1.421 ns
of setup (``u_state2``'s output register through the BIST comparator,
with a 1.63 ns clock-to-output under a slow slew) and -0.179 ns of hold
(-0.125 ns at the fast corner). The repair resized 81 cells, added 29 buffers and 98 hold
buffers, and the route after it reached 0 violations and 0 antenna
violations.

ECO stage
---------

The first clock pass mapped the routed tree at 1.804 ns of skew, from
``u_core/u_sequencer/host_macro_word[5]`` (late) to
``u_core/u_track/rate_step[20]`` (early), parting at the tree's root. Its
plan moved 3 heads and gave 1,016 early sinks buffers of their own for a
predicted 1.475 ns, with the latest sink at 3.663 ns. The pass applied 993
changes and routed them in 23 minutes. The plan could not reach the 0.6 ns
limit on this tree, and two more passes would have taken about 45 minutes,
so the run was stopped in the second pass's map and the ECO stage started
again with ``CLOCK_ECO_PASSES=0``. The repair passes and everything after
them ran on the route database without the clock passes.

Sign-off
--------

Sign-off inside ``make signoff`` ended ``SIGNOFF FAIL`` on ``crossings``
alone, with ``mutants`` open, because synthesis now merges the ADC FIFO's
read pointer top bit with its Gray pointer's, which the configuration did
not list:

::

    FAIL  crossings    14 of 16 items passed, 165 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_frontend.u_fifo.rd_bin[3] (clk)
            to u_core.u_frontend.u_fifo.u_rd_gray_sync.meta[3] (adc_clk)
    SIGNOFF FAIL rdm_chip (not signed off): 27 passed; failed: crossings; open: mutants

Commit 5da30f3 adds it to the FIFO's entry, and ``make signoff-run
SIGNOFF_RUN_FLAGS=--record`` on that commit, with r44's database and an
output folder of its own, ended:

::

    PASS  drc          3 of 3 items passed, 1763 s
    PASS  lvs          24 of 24 items passed, 1962 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rdm_chip (not signed off): 28 passed; open: mutants

Its figures are the ones in ``runs/signoff.csv``. The project's checks in
``make signoff`` gave:

::

    skew with common path pessimism removed 1.728 ns
    clk sinks 6542, insertion 3.783 ns at u_core/u_sequencer/host_macro_word[5]$_DFF_P_/CLK,
        earliest 1.912 ns at u_core/u_track/rate_step[20]$_DFFE_PP_/CLK, spread 1.871 ns
    FAIL skew over 0.6 ns
    FAIL insertion over 3.5 ns
    slow: frame and epoch strobes trail the slot strobe by at most -0.368 ns at their flops (limit 0.300)
    clock cell drop 5.75 mV (0.48%) at clkbuf_5_28_0_clk_core, limit 18 mV
    rail drop VDD 3.36 mV (0.28%), VSS 2.55 mV (0.21%), limit 24 mV
    window: clock cell drop 7.95 mV (0.66%) at clkreach_151 at 1.25 times 29.49 mW (goal 16.2 mV)

Every other project check in ``make signoff`` passed, each beside its bad
input, which failed as it must: the strobe spread, IR at the clock cells and
over the search window, the IR map, the flow's timing against sign-off's
(largest gap 0 ps), the floorplan and routing layers (utilization 55.35%,
58.49% with 103,125 um2 of repair buffers, on the frozen 6,426,225 um2
die), the four-state reset check, scan shift through the four chains (1,745,
1,745, 1,744 and 1,744 flops), the A_BIST_EN check on the final netlist
and the power breakdown, which matches sign-off's 19.087 mW and puts 7.48
mW in 1,712 clock buffers and inverters and 5.26 mW in 6,978 register clock
pins. The ECO check read ``eco: no violation left``. ``make signoff`` then
exited with 1, for the sign-off run's ``crossings`` and for
``clock-skew-final``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r44 (main, gated)
     - r39 (release 1.4.2)
   * - synthesized cells
     - 50,933
     - 50,339
   * - virus power, typical corner
     - 19.09 mW (goal 36.5), clock network 7.68 mW
     - 46.40 mW
   * - setup slack, slow corner
     - +0.079 ns
     - +0.253 ns
   * - hold slack, worst corner
     - +0.017 ns (fast)
     - +0.045 ns
   * - clock pin slew, typical corner
     - 107 ps
     - 89 ps
   * - core clock skew, insertion
     - 1.728 ns, 3.783 ns (limits 0.6 and 3.5, missed)
     - 0.555 ns, 2.890 ns
   * - SRAM local skew
     - at most 0.492 ns (``u_state2``, limit 0.5)
     - at most 0.268 ns
   * - drop at 1.25 times virus power, VDD and VSS
     - 3.36 mV, 2.55 mV
     - 6.69 mV, 5.51 mV
   * - worst clock cell at 1.25 times
     - 5.75 mV
     - 12.01 mV
   * - search window at 1.25 times
     - 29.49 mW, clock cells 7.95 mV
     - 63.26 mW, 14.74 mV
   * - strobe spread, slow and fast
     - -0.368 ns, -0.093 ns
     - -0.240 ns, -0.032 ns
   * - ECO
     - first clock pass 993 changes, not kept; repair passes 189 and 6 cells,
       then clean
     - clock pass 1 kept, 4 head moves; one repair pass
   * - mutants
     - 23 of 30 caught, 1 more proved equivalent by sign-off
     - 25 of 30

The virus power is 41% of release 1.4.2's, since the gates hold the
clock of every register group that keeps its value. Because the drop
follows the current, every IR figure is about half of r39's. The skew is
the one target that the gated chip misses: the sequencer's host read words
hang on a gate whose output reaches 3.0 ns, behind four-fold leaf buffers
on long wires, where the rest of the tree lies between 2.2 and 2.9 ns.

Not run on r44: ``make signoff`` with its three default ECO clock passes to
the end, ``signoff run --release``, ``make handoff``, and the fast-corner
and ``test_mode`` IR loads. The routed and filled chip is drawn in
``runs/images/r44_routed.png``.
