r16: post-route repair on global-route estimates
================================================

Run r16 repeated r14's post-route repair with one change, then went on to the
filled GDS and one whole ``signoff run signoff/rdm_chip.toml --record``. Its
global and first detailed route are r14's: the flow is unchanged up to the
repair, and the two stages' databases (``5_1_grt.odb`` with the same
checksum, ``5_2_route.odb``) were taken from r14's build folder. The repair,
second route and fill took 34 minutes at 8 threads, the sign-off run 33.

Cause
-----

In r14 the repair saw -0.727 ns on sign-off's extraction of the first route,
cleared it, and the final database still missed setup by 0.59 ns on the
same NCO path. The path's first net, ``u_core/nco_freq[1]``, runs from the
tracking unit south of the u_state2/u_state3 pair to the NCO in the
sequencer band north of it, and its routed length is 1,483 um for 512 um of
half perimeter, because it goes round the pair. The repair resized
``nco_freq[2]``, a flop on that net, and the resizer then dropped the net's
extracted load for a placement estimate, which runs straight through the
SRAMs (about 100 fF against 300 fF extracted).

A global-route estimate follows the detour, but with the flow's single
capacitance factor it was still short on long nets. ``scripts/layer_fit.py``
compares the global route's guides of r14 with the extraction of its first
detailed route on the 6,674 nets of 100 um or more::

    capacitance: Metal2 0.1439  Metal3 0.1597  Metal4 0.1416  Metal5 0.1483 fF/um
      extracted over fitted: median 1.062, 10% 0.830, 90% 1.326

The flow estimated 0.130, 0.141, 0.128 and 0.066 fF/um, so a long net on
Metal5 came out at half its extracted load. Extracted over estimated, by the
estimate's size: 0.60 under 10 fF, 0.97 to 1.19 from 10 to 100 fF, 1.6 above.

Fix
---

``flow/post_route_repair.tcl`` now routes the repaired database globally and
estimates from that route, with the fitted values (times 1.062) per layer,
before it reads sign-off's extraction over every net. A net that the repair
changes then gets an estimate that follows its detour and the right load
per micron. The fitted values stay out of the global-route stage: there the
clock nets take them as well, and the estimate put the tree's branches to
``u_state2``'s output registers and to the sequencer's host read words
0.5 ns apart at the fast corner, where the extraction of r14 reads 0.03 ns.
The hold repair chased that (WNS -1.49 ns, 138 buffers after 110 rounds)
until the run was stopped.

With the new estimates the repair inserted 110 buffers in 153 nets (46 in
r14), and the NCO bus now has a buffer at the pair's west edge::

    Before the repair:
      slow  setup   -0.727  hold    0.137
      typ   setup    2.947  hold    0.016
      fast  setup    4.842  hold   -0.051
    [INFO RSZ-0034] Found 170 slew violations.
    [INFO RSZ-0036] Found 64 capacitance violations.
    [INFO RSZ-0038] Inserted 110 buffers in 153 nets.
    [INFO RSZ-0046] Found 49 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 39 hold buffers.
    [INFO FLW-0831] 465 cells added, resized or moved by the repair.
    [INFO FLW-0832] Routing 54559 nets again after the repair.

The second route ended with 0 violations, and two rounds of antenna repair
left 0 antenna nets.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - r14
     - r16
   * - setup, slow corner, func and bist
     - -0.590 ns, 5 endpoints
     - +0.106 ns (``u_ring3`` read data)
   * - hold, fast corner, every mode
     - -0.028 ns, 2 endpoints
     - +0.027 ns
   * - slew and capacitance, slow corner
     - 33 and 17
     - 25 and 8
   * - capacitance, typical and fast
     - 14 and 6 (and one SRAM pin's slew)
     - 7 and 6
   * - clock skew, own script
     - 0.859 ns
     - 0.781 ns
   * - power, virus workload
     - 55.87 mW
     - 55.82 mW
   * - sign-off verdict
     - FAIL, 25 passed
     - FAIL, 26 passed

Sign-off's ``slack`` passes in every mode and corner; it failed only on the
pending row that no longer had a miss under it, and so did ``record``, which
wrote r16's figures to ``runs/signoff.csv``. Both rows are removed. The flow's
timing on the final database (``scripts/flow_timing.tcl``) read +0.106 ns
setup and +0.027 ns hold in func, the same as sign-off.

What is still open
------------------

Every slew and capacitance miss left is a net between the sequencer band and
logic south of the pair, for example ``st_dout[253]`` from ``u_state0``'s
output register at y = 1,962 um to the sequencer at y = 1,410 um and the
BIST comparator at y = 1,943 um (627 fF). On the first route, where the
repair saw them, the three worst nets carried 148 to 164 fF of wire at the
typical corner; the second route, which routes every net again, gave them
355 to 550 fF, round the other side of the pair. The mutants check
(24 of 30) and the clock skew (0.781 ns against 0.6, own script) are open as
before, each in ``signoff/pending``.

ECO with an incremental route
-----------------------------

``flow/eco.tcl`` (``make eco``) repairs the final database on its own
extraction, made in a session of its own, and routes only the nets that the
repair changed, with the incremental global route following each change.
On r16's database the router read back its own wires this time and the
incremental route went from 2,357 violations to 0 in five iterations, and
two antenna rounds from 19 nets to 0. The repair inserted 52 buffers and 51
hold buffers (203 cells changed, 393 nets routed again). Checked on a new
extraction with the flow's own timing:

.. list-table::
   :header-rows: 1

   * - Check
     - r16
     - r16 after the ECO
   * - setup, slow corner
     - +0.106 ns
     - +0.106 ns
   * - hold, typical and fast corners
     - +0.061 and +0.027 ns
     - -0.015 and -0.045 ns (``u_state0`` ``A_DIN[42]``, ``[38]``, ``[20]``)
   * - slew and capacitance, slow corner
     - 25 and 8
     - 2 and 0, and one fanout of 11 on a wire buffer in the sequencer

The hold repair worked to a margin of 0.1 ns. The three inputs miss after
the route, most likely because the short new nets are faster routed than
estimated: the fitted capacitance per layer is for long nets, and nets under
10 fF extract at 0.6 times their estimate.
A second trial with 0.2 ns of hold margin changed 4,119 cells and 8,169
nets, no longer a small ECO, and was stopped during its route.
``make signoff`` therefore leaves the ECO out; the next step is a hold
repair on a second extraction of the ECO's own route, or estimates for
short nets that follow their extraction.
The routed layout is ``runs/images/r16_routed.png`` and the congestion of the
final global route ``runs/images/r16_congestion.png``.
