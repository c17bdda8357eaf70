r39: release 1.4.2 laid out, with the slot marks paired by rise number
======================================================================

Run r39 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` at 8 threads into an
empty build folder. Synthesis, floorplan and placement ran on a clean
checkout of commit 7168cb9 (release 1.4.1 with the repairs of the mark
pairing, the datapath stop and code_start, and their bench trials). The
checkout then moved to 69f4bcd, which changes the tree step
(``flow/cts_balance.tcl``, ``flow/clock_reach.tcl``), the documents, the
mutant proofs and ``signoff/pending``, and the flow ran on from the clock
tree. No file that synthesis, floorplan or placement reads differs between
the two commits.

Sign-off in that run ended ``SIGNOFF FAIL`` on ``crossings`` alone, with
``mutants`` open: the configuration did not list the front end's new
synchronizer of the strobe rise count. Commit 92833df adds its
``[[crossing]]`` entry and changes nothing else, and ``make signoff-run
SIGNOFF_RUN_FLAGS=--record`` on that commit, with r39's database and its
own output folder, ended ``SIGNOFF OPEN`` with ``mutants`` the only open
check. Its figures are the ones in
``runs/signoff.csv``.

What changed since r37
----------------------

The RTL pairs slot marks with strobes by number (review rows MK1, MK4 and
MK5). Every FIFO entry carries the adc_clk side's count of strobe rises, the
clk side numbers the rises that the sequencer sees, and only the first
marked entry at or past the number of the strobe accepted last restarts
decimation. The count crosses into clk Gray coded, through ``sync_2ff``.
The outline is the frozen one (1,815 um core), where run r38 had placed the
chip.

The tree step moves each branch head, the code register's gate among them,
onto a node up to 800 um away, with an eight-fold head buffer beside a far
head's pin, and it first evens out late register subtrees and early
registers. On r38's placement this took the tree step's skew from 0.980 to
0.547 ns. A trial of the new RTL through placement with the old tree step
(commit fab3dc9, 4 threads) read 0.799 ns.

The first attempt at r39 (commit 94f2caf, the same placement) read 0.450 ns
at the tree step, but its hold repair at global route met 259 misses at
SRAM data pins (worst -0.469 ns) and added 39 buffers in 40 minutes, one
legalization and incremental route per batch, so it was stopped. State SRAM
0's clock pins hung on a leaf buffer's net 140 um away, just inside the
150 um that called for a head buffer, and global routing put them 0.3 ns
later than the placement estimate (A_CLK at 1.422 against 1.717 ns, fast
corner). Commit 69f4bcd gives every SRAM a head buffer beside its clock
pins. The rerun from the clock tree read 0.449 ns at the tree step. On a
global route of that database every SRAM data pin kept positive hold slack
(state SRAM 0 at +0.012 ns), and the flow's repair at global route added 92
hold buffers in a few minutes.

Results
-------

::

    SIGNOFF FAIL rdm_chip (not signed off): 27 passed; failed: crossings; open: mutants
        fail unlisted/func: 8 crossings with no [[crossing]] entry: u_core.u_frontend.rise_count[7] (adc_clk) ...
    SIGNOFF OPEN rdm_chip (not signed off): 28 passed; open: mutants   (92833df)
    clk sinks 6517, insertion 2.890 ns at u_core/u_state2/dout[41]$_DFF_P_/CLK, earliest 2.183 ns ...
    skew with common path pessimism removed 0.555 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - r39 (release 1.4.2)
     - r37 (first layout of the repairs)
     - r35 (release 1.4.1)
   * - synthesized cells
     - 50,339
     - 50,008
     - 45,495
   * - die edge
     - 2,535 um (6,426,225 um2)
     - 2,565 um (goal missed)
     - 2,535 um
   * - virus power, typical corner
     - 46.40 mW (goal 47.4)
     - 48.05 mW (goal missed)
     - 44.25 mW
   * - setup slack, slow corner
     - +0.253 ns
     - +0.236 ns
     - +0.280 ns
   * - hold slack, worst corner
     - +0.045 ns
     - +0.039 ns
     - +0.020 ns
   * - clock pin slew, typical corner
     - 89 ps
     - 144 ps
     - 144 ps
   * - core clock skew, insertion (``make clock-skew-final``)
     - 0.555 ns, 2.890 ns
     - 0.903 ns (limit 0.6, missed), 3.247 ns
     - 0.553 ns, 3.028 ns
   * - SRAM local skew
     - at most 0.268 ns (limit 0.5)
     - at most 0.386 ns
     - at most 0.312 ns
   * - drop at 1.25 times virus power, VDD and VSS
     - 6.69 mV, 5.51 mV
     - 6.78 mV, 5.40 mV
     - 6.79 mV, 5.29 mV
   * - worst clock cell at 1.25 times
     - 12.01 mV (``clkbuf_7_104_0_clk_core_regs``)
     - 12.14 mV
     - 12.08 mV
   * - search window at 1.25 times, ``make ir-window``
     - 63.26 mW, VDD 8.17 mV, VSS 6.72 mV, clock cells 14.74 mV (goal 16.2)
     - 65.48 mW, clock cells 15.03 mV
     - 60.26 mW, 14.68 mV
   * - strobe spread, slow and fast
     - -0.240 ns, -0.032 ns
     - -0.407 ns, -0.108 ns
     - -0.344 ns, -0.087 ns
   * - ECO clock passes
     - pass 1 kept (0.554 ns on its map), 4 head moves, no own buffers
     - pass 1 kept, 1,084 own buffers
     - 
   * - mutants
     - 25 of 30 caught, 2 more proved equivalent by sign-off; survivors 2, 3, 19, 26, 29 proved by ``make mutant-proofs`` (with 23, which ``make function`` left)
     - 25 of 30
     - 25 of 30

DRC (main rules and density), LVS, antennas, routing, every timing, slew,
capacitance and fanout limit, gatesim, BIST, the goals and the bench
passed in both sign-off runs. Global routing ended with no overflow and
detailed routing with no violation.

The project's checks in ``make signoff`` then passed, each beside its bad
input, which failed as it must: clock skew and SRAM local skew, the strobe
spread, IR at the clock cells and over the search window, the IR map, the
flow's timing against sign-off's (largest gap 0 ps), the floorplan and
routing layers (utilization 56.4%, 58.7% with repair buffers, on the
frozen 6,426,225 um2 die), the four-state reset check, scan shift through
the four chains and the A_BIST_EN check on the final netlist, the power
breakdown, and the ECO check. The ECO stage kept its first clock pass
(0.554 ns on its map, 0.682 ns before) and needed one repair pass for 31
slew and 13 capacitance misses at SRAM input pins, with no setup or hold
miss.

Power
-----

The virus power fell from r37's 48.05 to 46.40 mW. ``make
power-breakdown`` puts 20.55 mW in 2,749 clock buffers and inverters
(r37: 22.76 mW in 3,748), because the ECO added no clock buffers this
time, and 19.59 mW in the registers' clock pins (r37: 19.16 mW, with about
90 more flops from the rise count, its synchronizer and the wider FIFO).

The routed and filled chip is drawn in ``runs/images/r39_routed.png``
(``scripts/gds_picture.py``), and the virus workload's drop in
``runs/images/ir_r39_virus.png`` (``scripts/ir_map.py``, from ``make
signoff``).

Hand-off
--------

``make handoff-bad`` on commit 92833df with r39's database wrote 17 views
with their manifest (``handoff_manifest: 17 files at 92833df``) and read each
back: both netlists with the LEF (61,627 and 393,491 instances, die 2,535.0
um square), each corner's Liberty with its SPEF and each mode's SDC (82
timing arcs; 887 unannotated drivers, of which 839 outputs without a net
and 48 pad nets without a wire), and the GDS (seal ring present, bounding
box equal to the die). The reading check failed on a truncated Liberty, as
it must.

Not run on r39: ``signoff run --release``, and the fast-corner and
``test_mode`` IR loads.
