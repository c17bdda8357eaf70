r14: repair margins, chain ends and far clock pins
==================================================

Run r14 went from global placement to the filled GDS with the flow of
commit 96ac0a7, at 8 threads, in the build folder of r13 (synthesis and
floorplan unchanged), then through one whole ``signoff run`` and the
project's own checks. The placement to final database took 64 minutes, the
sign-off run 27.

Changes against r13, each from a miss of r13:

- the scan stitch ends no chain on a flop of adc_clk or spi_sclk, traced
  through the clock gates to its test clock mux (r13: ``scan_out[2]`` from
  ``u_spi/bit_count[6]``, a crossing in func and bist),
- after branch balancing, a register, clock gate or SRAM clock pin more
  than 150 um from its driver gets a buffer of its own (``flow/clock_reach.tcl``;
  22 nets; r13: three registers on a tree node 600 um away read 480 ps),
- slew and capacitance repair aim 30% inside the limits in the flow and in
  the post-route repair, and the post-route repair may change footprints,
  with 0.15 ns of setup and 0.08 ns of hold margin.

The first attempt stopped at global routing with 61 overflows: the
far-pin rule had also buffered the clock pads' nets to their bond pads,
which sit outside the core. Pad nets and cover cells are now left out.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - r13
     - r14
   * - setup, slow corner, func and bist
     - -0.747 ns, 7 endpoints
     - -0.590 ns, 5 endpoints
   * - hold, fast corner
     - +0.028 ns
     - -0.028 ns, 2 endpoints
   * - slew and capacitance, slow corner
     - 58 and 56
     - 33 and 17
   * - SRAM pins over their slew limit, typical and fast
     - 8 and 7
     - 1 and 1
   * - clock pins over 150 ps, typical
     - 4 (479.6 ps)
     - 0
   * - crossings
     - 1 unlisted in func and bist
     - clean
   * - clock skew, own script
     - 0.938 ns
     - 0.859 ns
   * - DRC, LVS, routing, antenna
     - clean
     - clean

The post-route repair reported, on sign-off's extraction of the first
detailed route::

    Before the repair:
      slow  setup   -0.727  hold    0.137
      typ   setup    2.947  hold    0.016
      fast  setup    4.842  hold   -0.051
    [INFO RSZ-0034] Found 167 slew violations.
    [INFO RSZ-0036] Found 55 capacitance violations.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0046] Found 69 endpoints with hold violations.
    [INFO FLW-0832] Routing 55340 nets again after the repair.

Worst slack per mode, from ``make timing-compare`` on the final database,
equal to sign-off's to the picosecond:

.. list-table::
   :header-rows: 1

   * - Mode
     - setup, slow
     - hold, fast
     - worst setup endpoint
     - worst hold endpoint
   * - func
     - -0.590
     - -0.028
     - ``u_nco/phase[31]`` from ``u_track/nco_freq[1]``
     - ``u_state0`` ``A_DIN[60]`` from ``host_wdata_q[28]``
   * - bist
     - -0.590
     - -0.028
     - as func
     - as func
   * - shift
     - +15.56 (``spi_miso``)
     - -0.028
     - the SPI output against its 10 ns budget
     - as func

What is still open
------------------

The setup miss is one path. ``u_track/nco_freq[1]`` (a drive-1 scan flop)
drives 346 fF across the core at a 2.18 ns slew into one ``buf_2``, and on
to the NCO's phase adder. The slew is inside the Liberty limit of 2.5 ns,
and the repair after routing, 30% inside it, saw a shorter wire than the
second route left: every net is routed again after the repair, because the
router can't route only the changed nets (DRT-1010, ``runs/r13_flow_agreement.rst``).
The hold miss is two bits of the host write data into ``u_state0``, 28 ps at
the fast corner after the second route. Three attempts (r12, r13, r14) are
in ``signoff/pending``.

The slew and capacitance misses left are long nets of the same kind. One was
the SPI data pad, whose 4 mA tristate cell's Liberty limits lie below the
board's 0.5 pF. It is now listed under ``[[timing.macro_pin]]`` with its
reason, and sign-off's ``electrical`` item run alone on the r14 database
(``--only electrical``) counted 32 slew misses instead of 33.

The clock skew of 0.859 ns comes from the NCO products' branches, which
still end earliest (2.242 ns), against the tracking unit's latest (3.245 ns).
``u_ring3``'s local skew, 0.516 ns against 0.5, is new: its clock pin now
hangs behind a far-pin buffer.

The IR figures stand with margin: VDD 8.08 mV and VSS 6.70 mV at 1.25 times
the virus power of 55.87 mW, and 14.70 mV at the worst clock cell, against
24 and 18 (``runs/images/ir_r14_virus.png``). The map of global-route
congestion at the final stage is ``runs/images/r14_congestion.png``.
