r12: RTL freeze, first routed chip and first whole sign-off run
===============================================================

The RTL of the slot marks and the overlapped search (unchanged since
abb4e64) went through the whole flow at commit eb71f58 with
``make final`` at 8 threads, then ``make gds`` (seal ring and tile fill) and
``signoff run signoff/rdm_chip.toml`` in full. From synthesis to the final
database took 53 minutes, the GDS 2 and the sign-off run 26.

The floorplan step sized the core to 1,815.0 um (die 2,535.0 um) at 52.93%
of standard cells after scan replacement plus the nine SRAMs, over the whole
core. That outline is the RTL freeze outline and the ``die_area_um2`` goal.
After the tree and the repairs the final database reads 57.5% (sign-off's
``utilisation_pct``, 55,840 placed cells).

The clock tree met setup (+0.001 ns) and hold after its repair; global
routing had no overflow and +0.027 ns of setup. Detailed routing reached 0
violations, and the repair after it (``flow/post_route_repair.tcl``) reported
on the flow's own extraction::

    Before the repair:  worst slack max -0.362  min -0.035
    After the repair:   worst slack max  0.195  min -0.017

Sign-off's verdict was FAIL, because several pending rows written before
routing no longer had anything failing under them. Everything else that
failed is now in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - r12
   * - slack
     - setup -0.254 ns (func and bist, slow, 1 endpoint, ``writeback_q`` to
       ``u_state0`` A_DIN[36]); hold -0.038 ns fast, -0.006 ns typical (3
       endpoints, ring write buffer to ``u_ring1`` A_DIN[15])
   * - electrical
     - 79 slew and 75 capacitance violations at the slow corner (worst
       4.28 ns against 2.507, 610 fF against 300)
   * - clocks
     - clock pin slew 383.65 ps against 150 on one sink; skew 0.596 ns,
       port skew 0.089 ns
   * - routing
     - 11 Metal2 spacing markers and 9,503 Min_Area markers; 48 ports on
       TopMetal2 (the bond pads)
   * - antenna
     - 1 net at ratio 232.9 against 200
   * - drc
     - 4 markers of M2.b; density passes
   * - mutants
     - 24 of 30 (26 needed)

Passed: lock, design, bench (16 items), coverage (98.3% of lines, 97.0% of
branches), size, equiv, rtl (6,637 of 6,717 registers proved, the NCO
products' 80 bits on 20,000 random cycles without a difference), structure,
crossings, placement, macros, grid, power (56.78 mW on the virus workload at
the typical corner), IR (VDD 0.57%, VSS 0.46% at the virus power, against
1.6%), LVS (397,289 instances, 55,984 nets, 52 ports), corners, parasitics,
gatesim (BIST passes on the final netlist), sdc, constrained, exceptions and
goals.

Two faults of the post-route repair explain most of the layout misses.
repair_design ran without wire parasitics (``EST-0027 no estimated
parasitics. Using wire load models``), so the 108 slew violations that it
found before the repair were still there after it. The last
``extract_parasitics`` of the script runs after the detailed route, and
sign-off notes that it drops the router's patches before the database is
written, which leaves the Min_Area markers and, where a patch filled a notch,
the M2.b markers. The next run estimates parasitics from the global route
before repair_design and writes the database before any extraction.

The project's own checks on this database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make ir-clock-pins``
     - worst clock cell 15.47 mV (1.29%) at 1.25 times virus power against
       18 mV; rails 8.57 and 6.91 mV against 24 mV; passes
   * - ``make clock-skew-final`` (sign-off's slow SPEF)
     - skew 0.776 ns against 0.6 (fails), insertion 3.277 ns against 3.5,
       SRAM local skew at most 0.429 ns against 0.5
   * - ``make check-floorplan-final``
     - passes, die 6,426,225 um2 as frozen; fails on another area
   * - ``make x-check-final``
     - passes; fails without a reset
   * - ``make scan-shift-final``
     - chains of 1,663, 1,662, 1,662 and 1,662 flops pass; fails with
       scan_en low
   * - ``make sim-bist-enable-final``
     - 6 A_BIST_EN changes, each quiet; fails on a wrong expectation
   * - ``make gds-density``, ``make gds-bad``
     - density passes; the fill script refuses a wrong reserved square

Not run on this database: an ECO for the last timing and electrical misses,
and the kit's extra DRC rules.
