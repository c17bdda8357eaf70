r29: release 1.4 from a clean checkout
======================================

Run r29 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` from a clean
checkout of commit cf1814e in an empty build folder, with every stage at 8
threads (``FLOW_THREADS``, the default). It differs from run r28 only in
the ECO stage's scripts (commits 38a4283 to 0cffedf), which r28's checkout
had taken up in part while it ran. The release run, the hand-off views and
the tag ``v1.4`` come from this run's database.

Flow and ECO stage
------------------

The flow up to the final database repeated r28: the database that the ECO
stage starts from (``eco/pass0.odb``) and the first clock pass's database
were byte for byte those of a trial of the same ECO scripts on r28's
database at 8 threads, which had run beside r29 outside ``make`` and
predicted its ECO stage. The flow took 94 minutes to the final database,
the ECO stage 56, the GDS 5, ``signoff run`` 27 and the project's checks
23: ``make signoff`` ran from 00:51 to 04:18.

::

    eco: clock pass 1: map: skew 0.991 ns ... parting at clknet_0_clk_core_regs
    eco: clock pass 1: ECO clock: 71 changes kept, 1 refused
    eco: clock pass 2: map: skew 0.762 ns
    eco: clock pass 2: ECO clock: 69 changes kept, 0 refused
    eco: clock pass 3: map: skew 0.552 ns
    eco: clock pass 3: ECO clock: 95 changes kept, 2 refused
    eco: clock pass 4: map: skew 0.591 ns
    eco: clock passes keep .../eco/clock2.odb, skew 0.552 ns
    eco: pass 1: ECO violations: setup 0 hold 0 slew 8 capacitance 6 fanout 0 clock_slew 2
    eco: pass 1: ECO clock: clkbuf_leaf_181_clk_core_regs to sg13g2_buf_8 for u_core/u_state3/u_macro/A_CLK
    eco: pass 1: ECO repair_design on global-route estimates stopped: EST-0104
    eco: pass 1: ECO drive: sg13g2_buf_4 beside u_core/u_state1/u_macro/A_BIST_BM[26]
    eco: pass 1: ECO drive: sg13g2_buf_4 beside u_core/u_state1/u_macro/A_BIST_BM[27]
    eco: pass 1: ECO drive: sg13g2_buf_4 beside u_core/u_state2/u_macro/A_BIST_ADDR[6]
    eco: pass 1: ECO pass: 31 cells changed
    eco: pass 2: ECO violations: setup 0 hold 0 slew 3 capacitance 0 fanout 0 clock_slew 0
    eco: pass 2: ECO repair_design on global-route estimates stopped: RSZ-0074
    eco: pass 2: ECO drive: sg13g2_buf_4 beside u_core/u_state2/u_macro/A_BM[29]
    ...
    eco: pass 2: ECO pass: 18 cells changed
    eco: pass 3: ECO violations: setup 0 hold 0 slew 0 capacitance 0 fanout 0 clock_slew 0
    eco: clean, database .../eco/pass2.odb

The clock plan counted the tree builder's dummy loads, so no fanout miss
arose (r28: two). ``repair_design`` stopped in both repair passes, as in
r28 (EST-0104 on the ECO's own buffers, RSZ-0074), and the passes' own
drive step then put a four-fold buffer beside each slow pin: the five tie
nets that r28 left over the slew limit met it. The ECO's last extraction
read setup +0.349 ns and hold +0.221 ns at the slow corner, setup
+4.783 ns and hold +0.054 ns at the fast one, and ``make eco-check``
passed.

Sign-off
--------

``signoff run`` passed every check but two: ``mutants``, open under its
``tool:`` row (24 of 30 caught, the same draw and six survivors as runs
r25 and r28, so the row was tried again and still stands), and
``electrical``, which met every slew, capacitance and fanout limit in every
mode and corner and failed only because the row ``rdm_chip:electrical``
still stood in the checkout's ``signoff/pending`` ("nothing fails under the
pending row"). Commit 1b4f249 removed that row and ``eco_check``. Passed:
lock, design, bench, gatesim, coverage, equiv, rtl, structure, crossings,
size, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, slack, clocks, sdc, constrained, exceptions and goals.

.. list-table:: Sign-off figures unless marked
   :header-rows: 1

   * - Figure
     - r22 (releases 1.2 and 1.3)
     - r28
     - r29 (release 1.4)
   * - virus power, typical (``power_mw``)
     - 55.77 mW
     - 42.995 mW
     - 42.988 mW (goal 47.4)
   * - clock power (``clock_power_mw``)
     - 
     - 18.75 mW
     - 18.74 mW
   * - setup, slow corner (func and bist)
     - +0.189 ns
     - +0.312 ns
     - +0.349 ns
   * - setup, shift
     - 
     - +15.57 ns
     - +15.57 ns
   * - hold, fast / typical / slow corner
     - +0.039 ns fast
     - +0.038 / +0.096 / +0.206 ns
     - +0.054 / +0.113 / +0.221 ns
   * - slew, capacitance, fanout
     - met
     - 7 pins missed
     - met
   * - clock pin slew, typical
     - 60 ps
     - 100 ps
     - 100.4 ps
   * - core clock skew, ``make clock-skew-final``
     - 0.517 ns
     - 0.555 ns
     - 0.573 ns
   * - insertion
     - 3.047 ns
     - 2.988 ns
     - 2.986 ns
   * - worst SRAM local skew
     - 0.335 ns
     - 0.365 ns
     - 0.365 ns (``u_ring3``)
   * - IR at the worst clock cell, 1.25 times virus power
     - 14.26 mV
     - 11.20 mV
     - 11.27 mV (``clkbuf_7_126_0_clk_core_regs``)
   * - rails, 1.25 times virus power
     - VDD 7.88, VSS 6.42 mV
     - VDD 6.06, VSS 5.27 mV
     - VDD 6.06, VSS 5.31 mV
   * - DRC, LVS, routing, antennas
     - clean
     - clean
     - clean

The worst setup path runs from ``u_core/u_mbist/bist_data`` to
``u_core/u_state1/u_macro/A_BIST_DIN[0]`` (+0.349 ns, slow corner, func and
bist alike), the worst hold path from
``u_core/u_sequencer/host_macro_word[3][28]`` to
``u_core/u_track/freq_next[14]`` (+0.054 ns, fast corner).

The project's checks in ``make signoff`` all passed and all failed on their
bad inputs: the ECO check (on the database before the ECO), the clock skew
(0.573 ns with common path pessimism removed, insertion 2.986 ns, SRAM
local skews 0.062 to 0.365 ns), the IR at the clock cells (11.27 mV), over
the search window (13.92 mV against the 16.2 mV goal; 1 mV seen to fail),
the IR map, the flow's timing against sign-off's (no gap in any mode or
corner; 100 ps seen to fail), the floorplan (utilization 54.44%, 56.63%
with 71,870 um2 of repair buffers), the four-state reset check, scan shift
through the four chains, the A_BIST_EN check on the final netlist and the
power breakdown (a cut activity file seen to fail). ``make signoff`` ended
with exit 2 for ``signoff-run`` alone.

Power breakdown
---------------

``make power-breakdown`` matched sign-off's 42.988 mW. It reads as r28 to
within 0.02 mW in every class.

.. list-table::
   :header-rows: 1

   * - Class
     - r26 (mW)
     - r29 (mW)
   * - clock buffers and inverters
     - 31.56
     - 18.69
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

The core clock's cells: 694 sixteen-fold buffers draw 9.23 mW, 1,021
four-fold buffers 7.19 mW and 167 eight-fold buffers 1.36 mW. Its
switched capacitance is 28.8 pF of wire, 18.8 pF of sink pins and 20.4 pF
of clock-cell inputs (r26: 29.3, 18.8 and 34.9 pF).

Loads and IR
------------

At 1.25 times each load's power (``scripts/ir_clock_pins.tcl`` on
sign-off's drop files):

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - VDD
     - VSS
     - Clock cells
   * - virus, whole run, typical (sign-off)
     - 42.99 mW
     - 6.06 mV
     - 5.31 mV
     - 11.27 mV
   * - virus, search window (120 to 240 us), ``make ir-window``
     - 58.97 mW
     - 7.47 mV
     - 6.51 mV
     - 13.92 mV (goal 16.2)
   * - virus, whole run, fast corner (1.32 V)
     - 52.73 mW
     - 6.69 mV
     - 5.85 mV
     - 12.45 mV
   * - ``test_mode`` run, its search (40 to 180 us), typical
     - 74.94 mW
     - 9.29 mV
     - 7.98 mV
     - 17.24 mV (``clkbuf_2_1_0_u_core/sclk_i``)

The fast-corner and ``test_mode`` rows come from sign-off's power and IR
items run with configurations outside the repository (``[power]`` corner or
workload and window changed, nothing else), as in r28, with
``IR_SUPPLY_V=1.32`` for the fast corner. The map of the whole run is
``runs/images/ir_r29_virus.png``, the routed layout
``runs/images/r29_routed.png`` (the filled GDS by
``scripts/gds_picture.py``) and the congestion of the final global route
``runs/images/r29_congestion.png`` (the flow's report image, scaled to 500
pixels).

Release run and hand-off
------------------------

Commit 1b4f249 removed the rows ``rdm_chip:electrical`` and ``eco_check``
from ``signoff/pending`` and took r29's ``runs/signoff.csv``; it changes no
file that the flow or the ECO stage reads. With r29's database and that
checkout, ``signoff run signoff/rdm_chip.toml --release --out
build/signoff/release`` ended::

    SIGNOFF FAIL rdm_chip (not signed off): 29 passed; failed: mutants;
    not applicable: frozen, rebuilt, levels, faults

``electrical`` passed there, and ``record`` compared the run's figures with
r29's ``runs/signoff.csv`` and passed. The release bars allow nothing open,
so ``mutants`` fails under its ``tool:`` row. The DRC ran without the kit's
extra rules, as sign-off does for a release of over 10,000 cells.

``make handoff-bad`` on the same checkout wrote 17 views with their
manifest (``handoff_manifest: 17 files at 1b4f249``) and read each back:
both netlists with the LEF in OpenROAD (56,273 and 406,104 instances, die
2,535.0 um square), the Liberty of each corner in OpenSTA with its SPEF and
each mode's SDC (82 timing arcs), and the GDS in KLayout (bounding box
equal to the die, seal ring present). The reading check failed on a
truncated Liberty, as it must. The timing check counts 803 unannotated
drivers: 750 outputs without a net (the tree builder's dummy loads among
them), 48 port nets that reach their pads by abutment, and 5 clock tree
nets with no load. Those five are sixteen-fold buffers
(``clkbuf_5_25_0``, ``_5_28_0``, ``_5_29_0_clk_core_regs`` and
``clkbuf_4_1_0``, ``_4_2_0_u_core/u_track/correlator_clk``) whose every
head the clock passes moved to other nets; each still draws 15 to 17 uW of
internal power under the virus. This is weakness PW8 of the design review,
with no fix in release 1.4.

The tag ``v1.4`` is commit 1b4f249.
