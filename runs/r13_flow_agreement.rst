r13: flow timing that agrees with sign-off, routing hygiene
===========================================================

Run r13 took the RTL with one write-back flop per state SRAM (design review
F1) through the flow of commit bd61008 with ``make route`` and ``make final``
at 8 threads, then ``make gds`` and one whole ``signoff run``. Synthesis to
the final database took 63 minutes, most of it the repair after global
routing at three corners (18 minutes) and two detailed routes.

Why the flow disagreed
----------------------

On r12 the post-route repair read +0.195 ns of setup where sign-off read
-0.254 ns. We read sign-off's extraction and found three differences with the
flow's:

- sign-off scales the kit's nominal extraction by 1.12 at the slow corner and
  0.88 at the fast one,
- it gives the cuts the technology LEF's 20 ohms (4.0 and 2.2 on the top
  vias), where the platform's ``set_layer_rc`` sets 2,
- it times a typical corner as well, where the SRAMs' ``A_BIST_ADDR`` slew
  limit was missed in r12.

``flow/signoff_parasitics.tcl`` now extracts the same way for the post-route
repair and for ``scripts/flow_timing.tcl``, and ``CORNERS`` is ``slow typ
fast``. Before routing, the estimates are scaled to the extraction. A first
attempt (r13a, same RTL, old flow) gave the routed database on which
``scripts/rc_calibration.tcl`` wrote the three kinds of parasitics per net,
and ``scripts/rc_calibration.py`` took the median ratios of extracted to
estimated wire (nets of more than 10 fF or 20 ohms, nominal corner)::

    estimate      class     nets  C ext/est  R ext/est
    placement     signal    9982      0.935      2.138
    placement     clock     1385      0.936      1.813
    global_route  signal   12231      0.770      1.427
    global_route  clock     1656      0.702      1.306

``flow/layer_rc.tcl`` applies these factors, times sign-off's spread per
corner. A second calibration with the cuts at 20 ohms in the estimate
undershot the resistance by a third, because the global route counts single
cuts, so the factors keep the platform's 2 ohms and carry the vias in the
resistance factor.

Timing- and routability-driven placement
----------------------------------------

Both were off with no reason written. We placed the same floorplan with both
on (variant ``gpl``, 4 threads) and judged at global route:

.. list-table::
   :header-rows: 1

   * - At global route
     - both off (r13a)
     - both on
   * - setup endpoints for repair
     - 49
     - 0
   * - hold endpoints for repair
     - 166
     - 99
   * - slew and capacitance violations
     - 71 and 60
     - 48 and 25
   * - wire length
     - 4,118,983 um
     - 3,917,678 um
   * - global placement time
     - 24 s
     - 111 s

Both are on from r13, and the four scan chains stitch as before (1,663
flops each).

Routing hygiene
---------------

The post-route repair no longer extracts after detailed routing, which had
dropped the router's patches from the database. The final extraction is read
from ``6_final.odb`` by sign-off and by ``scripts/flow_timing.tcl``.

.. list-table::
   :header-rows: 1

   * - Check
     - r12
     - r13
   * - router's Min_Area markers
     - 9,503
     - 0
   * - router's Metal2 spacing markers
     - 11
     - 0
   * - DRC (main rules, density)
     - 4 M2.b
     - clean
   * - antenna nets over the ratio
     - 1 (232.9)
     - 0
   * - LVS
     - clean
     - clean

The routed wires run on Metal2 to Metal5 only (``make check-floorplan-final``:
Metal2 759,693 um, Metal3 1,044,600, Metal4 681,990, Metal5 494,751, none
above).

The post-route repair was first written as an ECO with an incremental route
of the changed nets. The detailed router stopped on wires of its own that end
in an extension point, mostly at SRAM pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(551.28, 707.075)
    end=(552.48, 707.7), layer Metal2 on net u_core/u_ring2/net9467

1,810 of 55,317 routed nets carry such a point. With those nets cleared as
well, the incremental route started from 390,904 violations and was stopped.
The repair therefore routes every signal net again, as in r12.

Flow against sign-off
---------------------

``make timing-compare`` runs ``scripts/flow_timing.tcl`` on the final
database in each mode and ``scripts/compare_timing.py`` against sign-off's
sessions of the same database. Every worst slack agrees to the picosecond,
and so do the ten worst endpoints::

    mode   corner check      flow  sign-off  gap ps
    func   slow  setup    -0.747    -0.747      -0
    func   slow  hold      0.183     0.183      -0
    func   typ   setup     2.757     2.757       0
    func   typ   hold      0.077     0.077      -0
    func   fast  setup     4.010     4.010      -0
    func   fast  hold      0.028     0.028       0
    bist   (the same figures as func)
    shift  slow  setup    15.582    15.582      -0
    shift  typ   setup    17.337    17.337      -0
    shift  fast  setup    18.144    18.144      -0
    shift  hold           (the same figures as func)

    func slow setup: ten worst sign-off endpoints
        -0.747   -0.747  u_core/u_nco/phase[31]$_DFFE_PN0P_/D
        -0.722   -0.722  u_core/u_nco/phase[30]$_DFFE_PN0P_/D
        -0.504   -0.504  u_core/u_nco/phase[29]$_DFFE_PN0P_/D
        -0.501   -0.501  u_core/u_nco/phase[28]$_DFFE_PN0P_/D
        -0.300   -0.300  u_core/u_nco/phase[24]$_DFFE_PN0P_/D
        -0.108   -0.108  u_core/u_nco/phase[27]$_DFFE_PN0P_/D
        -0.032   -0.032  u_core/u_nco/phase[22]$_DFFE_PN0P_/D
         0.022    0.022  u_core/u_nco/phase[26]$_DFFE_PN0P_/D
         0.227    0.227  u_core/u_nco/phase[25]$_DFFE_PN0P_/D
         0.309    0.309  u_core/u_state1/dout[28]$_DFF_P_/D

    func fast hold: ten worst sign-off endpoints
         0.028    0.028  u_core/u_state1/u_macro/A_DIN[17]
         0.030    0.030  u_core/u_state1/u_macro/A_DIN[15]
         0.030    0.030  u_core/u_state1/u_macro/A_DIN[10]
         0.038    0.038  u_core/u_nco/phase[18]$_DFFE_PN0P_/SCD
         ...

``make timing-compare-bad`` moves one worst slack by 100 ps and sees the
comparison fail. The gap that remains is not between the two timers but
between the repair and the final wires: the repair sees the routed wires,
and then every net is routed again. The state write data, the miss of r12,
now has 0.3 ns to spare; the NCO phase accumulator went from -0.56 ns
before the repair to -0.75 ns after the second route. Its launching flop,
``u_track/nco_freq[1]``, drives 351 fF across the core with a 2.2 ns slew,
inside the Liberty limit of 2.5 ns, so neither repair touched it, and the
repair's cells had to keep their footprint.

Sign-off
--------

SIGNOFF FAIL with 21 checks passed. Closed since r12: routing, antenna and
DRC (their pending rows now fail for want of a miss), hold at every corner
(+0.028 ns fast), and the state write data. Open:

.. list-table::
   :header-rows: 1

   * - Check
     - r13
   * - slack
     - setup -0.747 ns in func and bist at the slow corner, 7 endpoints, all
       NCO phase bits from ``u_track/nco_freq[1]``
   * - electrical
     - 58 slew and 56 capacitance misses at the slow corner (worst 3.45 ns
       against 2.507, 536 fF against 300 on ``restore_group[0][48]``); 8 and 7
       SRAM BIST pins over their slew limit at the typical and fast corners
   * - clocks
     - 4 of 6,652 clock pins over 150 ps at the typical corner (479.6 ps at
       ``restore_group[0][45]``): three registers hung on a tree node 600 um
       away
   * - crossings
     - scan chain 2 ends on ``u_spi/bit_count[6]``, a spi_sclk flop, so
       ``scan_out[2]`` reads as a crossing into clk in func and bist
   * - mutants
     - 24 of 30; the reset synchronizer's test-mode select is caught by the
       new release-edge test, and the tracking unit's ``buffer_count`` hold,
       whose equivalence proof ran out of time under load, survives
   * - clock skew (own script)
     - 0.938 ns with common path pessimism removed (arrivals 2.290 to
       3.380 ns)

Passed: lock, design, size, bench, structure, equiv, placement, grid,
coverage, parasitics, corners, gatesim, power (55.89 mW), constrained, sdc,
exceptions, macros, IR, rtl, LVS and goals.

The next run (r14) stitches no chain end onto another clock's flop, gives
clock pins more than 150 um from their driver a buffer of their own, aims
slew and capacitance repair 30% inside the limits, and lets the post-route
repair change footprints with 0.15 ns of setup and 0.08 ns of hold margin.
