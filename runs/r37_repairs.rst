r37: the release 1.4.2 repairs laid out, sign-off failed on two goals
=====================================================================

Run r37 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` from a clean checkout
of commit d9bedd8 (release 1.4.1 with the mark count, datapath stop and
code_start repairs) into an empty build folder, at 8 threads. Before the
sign-off stages the checkout moved to 6472d87 (the six-strobe gap trial in
the testbench) and then to 4b24e97 (mutant proofs and the pending row).
Neither changes a file that the flow reads. It ended ``SIGNOFF FAIL`` on
the goals for die area and virus power, with mutants open, and two of the
project's checks failed: core clock skew and the frozen outline. Release
1.4.1 therefore stays the latest release.

Run r36, ``make signoff`` of commit 744b540, was stopped in detailed
routing when the analysis of the new draw's mutant 26 showed that an entry
holding four or more accepted strobes brought the sequencer's saturating
owed count to zero, so the last slot's mark went unused. Commit d9bedd8
keeps one mark owed for the entry's own strobe, and r37 replaced r36.

Results
-------

::

    SIGNOFF FAIL rdm_chip (not signed off): 27 passed; failed: goals; open: mutants
        fail die_area_um2/max: 6.5792e+06 (at most 6.4262e+06)
        fail power_mw: 48.05 (at most 47.4)
    clk sinks 6486, insertion 3.247 ns at u_core/u_track/code_chips[138]$_DFF_P_/CLK, earliest 2.198 ns ...
    skew with common path pessimism removed 0.903 ns
    FAIL skew over 0.6 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - r37 (release 1.4.2 RTL)
     - r35 (release 1.4.1)
   * - synthesized cells
     - 50,008
     - 45,495
   * - die edge
     - 2,565 um (goal 2,535 um, missed)
     - 2,535 um
   * - virus power, typical corner
     - 48.05 mW (goal 47.4, missed), clock network 22.82 mW
     - 44.25 mW
   * - setup slack, slow corner
     - +0.236 ns
     - +0.280 ns
   * - hold slack, worst corner
     - +0.039 ns
     - +0.020 ns
   * - clock pin slew, typical corner
     - 144 ps
     - 144 ps
   * - core clock skew, insertion (``make clock-skew-final``)
     - 0.903 ns (limit 0.6, missed), 3.247 ns
     - 0.553 ns, 3.028 ns
   * - SRAM local skew
     - at most 0.386 ns (limit 0.5)
     - at most 0.312 ns
   * - drop at 1.25 times virus power, VDD and VSS
     - 6.78 mV, 5.40 mV
     - 6.79 mV, 5.29 mV
   * - worst clock cell at 1.25 times
     - 12.14 mV (``clkbuf_7_99_0_clk_core_regs``)
     - 12.08 mV
   * - search window at 1.25 times, ``make ir-window``
     - 65.48 mW, VDD 8.41 mV, VSS 6.85 mV, clock cells 15.03 mV (goal 16.2)
     - 60.26 mW, 14.68 mV
   * - strobe spread, slow and fast
     - -0.407 ns, -0.108 ns
     - -0.344 ns, -0.087 ns
   * - coverage, lines and branches
     - 98.61%, 97.60%
     - 98.46%, 97.39%
   * - mutants
     - 25 of 30 caught, survivors 2, 3, 19, 27, 31 proved by ``make
       mutant-proofs``
     - 25 of 30

DRC (main rules and density), LVS, antennas, routing, every timing, slew,
capacitance and fanout limit, gatesim, BIST and the bench passed.

Causes
------

The outline. ``flow/floorplan_size.tcl`` sized the core from the
synthesized area at 53% utilization. The code_start repair adds a
multiplier to the tracking unit (about 4,500 cells), so the core grew from
1,815 to 1,845 um and the die to 2,565 um, against the outline frozen at
RTL freeze. Commit 7d62782 keeps the core at 1,815 um and reports the edge
that the target would give. A trial of that commit through placement
(run r38, ``make early``) placed the chip at 54.63%, and ``signoff
--early`` on the placed database passed its four checks. The floorplan
check was not run on it.

The skew. At the final database, before the ECO stage, 265 of the 303
sinks later than 3.0 ns are the code register of the tracking unit
(``code_chips``) behind its clock gate ``u_track/u_code_gate``, at 3.10 to
3.25 ns, while the bulk of the tree lies at 2.25 to 2.85 ns. The ECO's
clock passes found no head that moves that branch earlier, so they delayed
the early sinks instead: pass 1 gave 1,084 of them own buffers (0.912 ns
measured after it), and later passes made the skew worse, so the stage kept
pass 1's database. Those buffers also cost power. The fix belongs in the
tree step, where the code gate's branch must hang from a higher level of
the register tree or be built shallower; it was not tried in this session. The cause shows before routing: r38's
tree step (``make clock-skew`` at the frozen outline) reads 0.980 ns, with
``code_chips[53]`` latest at 3.456 ns, where release 1.4's tree step read
0.731 ns, so the next attempt can be judged there.

The power rose 3.8 mW over r35: the multiplier, the larger core, and the
ECO's 1,089 clock buffers.

The routed and filled chip is drawn in ``runs/images/r37_routed.png``
(``scripts/gds_picture.py``).

Not run on r37: ``signoff run --release``, ``make handoff``, and the
fast-corner and ``test_mode`` IR loads.
