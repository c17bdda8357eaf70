r13a: static IR drop of the routed chip, map and worst cells
=============================================================

The first attempt of run r13 (r13a, the RTL and flow of commit 6eec425, ``make route`` at 8
threads) reached detailed routing with 0 violations. The fill step, which
runs the post-route repair first, then stopped on Metal2 wires that are not
orthogonal::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(551.28, 628.395)
    end=(553.92, 617.155), layer Metal2 on net u_core/net11076

Before that we ran sign-off's ``power`` and ``ir`` items on the first routed
database (``5_2_route``, kept as ``r13a_5_2_route.odb``) and read the result
with ``scripts/ir_map.py``. The figures of this record are those of that
database, before repair and fill. The last table adds the final databases of
runs r14, r17 (release 1.0) and r19 (release 1.1), measured with sign-off's
``ir`` item and ``make ir-map`` (``runs/images/ir_r14_virus.png``,
``runs/images/ir_r17_virus.png``, ``runs/images/ir_r19_virus.png``).

The placed database came first, and sign-off cannot measure power on it::

    signoff run signoff/rdm_chip.toml -j 4 -D stage=3_place --only power,ir --out OUT
    ERROR power        0 of 1 items passed, 76 s
            error run: extraction found no routed net; see OUT/parasitics/slow_1p08V_125C.log
    ERROR ir           0 of 1 items passed, 76 s

The power item extracts the routed wires, and the IR item needs its power,
so neither runs before detailed routing. The activity simulation of that run
did finish, and it gave the toggle counts of the specification's virus
comparison.

The routed database then stopped the IR item::

    ERROR ir           0 of 1 items passed, 106 s
            error run: the current of u_core/u_sequencer/hold11178, hold11174,
            u_core/u_sequencer/hold11177 and 649 more cannot be counted, since
            their supply pins are on no supply net

These 652 cells are the hold and repair buffers of the global-route step,
which runs no ``global_connect`` after its repair. The post-route repair
connects them (``flow/post_route_repair.tcl`` runs ``global_connect``), and
r12's final database passed the grid check. For this record we ran ``global_connect`` on a scratch copy of
``5_2_route.odb`` and nothing else, and both items passed::

    PASS  power        5 of 5 items passed, 127 s
    PASS  ir           2 of 2 items passed, 228 s
            note: static, with ideal supplies: VSS over its 5 pin shapes on TopMetal2,
            at pads; VDD over its 5 pin shapes on TopMetal2, at pads
    figures: power_mw=57.094
    drop/VDD  0.59875 % (at most 1.6), 7.18 mV at clkbuf_leaf_238_clk_core_regs (1359.12, 1432.11)
    drop/VSS  0.47283 % (at most 1.6), 5.67 mV at clkbuf_leaf_269_clk_core_regs (1405.68, 1428.45)

The map and tables come from::

    make ir-map IR_SIGNOFF_DIR=OUT IR_MAP_ODB=5_2_route_connected.odb IR_MAP_PNG=runs/images/ir_r13a_virus.png

.. image:: images/ir_r13a_virus.png

Static drop on VDD and rise on VSS at 1.25 times virus power, in 10 um bins
(the worst pin in each). Pads are drawn at their places in the ring. Grey
bins hold no supply pin: the SRAMs, the reserved square and the rows that
fill cells will take in the final database.

Both rails peak in the row of sixteen-fold clock buffers between the lanes
and ``u_state3``, where the specification expected it. At 1.25 times virus
power:

.. list-table:: Worst instances on VDD (drop)
   :header-rows: 1

   * - Instance
     - Cell
     - x, y (um)
     - mV
   * - ``clkbuf_leaf_238_clk_core_regs``
     - sg13g2_buf_16
     - 1,359.1, 1,432.1
     - 8.98
   * - ``u_core/u_state3/fanout9506``
     - sg13g2_buf_1
     - 1,360.3, 1,432.8
     - 8.98
   * - ``u_core/u_state3/wire7514``
     - sg13g2_buf_2
     - 1,365.2, 1,432.9
     - 8.98
   * - ``u_core/u_state3/wire7512``
     - sg13g2_buf_2
     - 1,354.2, 1,432.9
     - 8.98
   * - ``u_core/u_state3/dout[10]$_DFF_P__4189``
     - sg13g2_tiehi
     - 1,358.1, 1,432.7
     - 8.98
   * - ``u_core/u_state3/u_macro_605``
     - sg13g2_tiehi
     - 1,356.1, 1,432.7
     - 8.98
   * - ``u_core/u_state3/u_macro_606``
     - sg13g2_tiehi
     - 1,362.9, 1,432.7
     - 8.98
   * - ``clkbuf_7_106_0_clk_core_regs``
     - sg13g2_buf_16
     - 1,347.1, 1,432.1
     - 8.97
   * - ``clkbuf_6_53_0_clk_core_regs``
     - sg13g2_buf_16
     - 1,347.1, 1,433.1
     - 8.97
   * - ``u_core/u_state3/load_slew7474``
     - sg13g2_buf_2
     - 1,369.0, 1,432.9
     - 8.97

.. list-table:: Worst instances on VSS (rise)
   :header-rows: 1

   * - Instance
     - Cell
     - x, y (um)
     - mV
   * - ``clkbuf_leaf_269_clk_core_regs``
     - sg13g2_buf_16
     - 1,405.7, 1,428.5
     - 7.09
   * - ``fanout8743``
     - sg13g2_buf_1
     - 1,410.7, 1,429.1
     - 7.09
   * - ``u_core/u_state3/dout[30]$_DFF_P__4211``
     - sg13g2_tiehi
     - 1,403.0, 1,429.0
     - 7.09
   * - ``u_core/u_sequencer/_3507_``
     - sg13g2_nor2_1
     - 1,408.4, 1,429.2
     - 7.09
   * - ``clkload347``
     - sg13g2_inv_2
     - 1,398.7, 1,428.5
     - 7.09
   * - ``u_core/u_state3/load_slew8921``
     - sg13g2_buf_1
     - 1,413.6, 1,428.6
     - 7.09
   * - ``u_core/u_sequencer/_3503_``
     - sg13g2_nor2b_1
     - 1,413.1, 1,429.1
     - 7.09
   * - ``u_core/u_state3/dout[29]$_DFF_P__4209``
     - sg13g2_tiehi
     - 1,394.8, 1,428.7
     - 7.08
   * - ``u_core/u_state3/load_slew7479``
     - sg13g2_buf_1
     - 1,415.5, 1,428.6
     - 7.08
   * - ``u_core/u_sequencer/_3502_``
     - sg13g2_nor2b_1
     - 1,415.5, 1,429.1
     - 7.08

The clock cells are walked from the three clock pads through buffers,
inverters, muxes and clock gates: 1,832 buffers, 9 gates, 2 muxes and 753 of
the tree builder's dummy loads, 2,596 in all. Their figure is the VDD drop
plus the VSS rise at the cell.

.. list-table:: Worst clock cells (VDD drop plus VSS rise)
   :header-rows: 1

   * - Instance
     - Kind
     - x, y (um)
     - VDD, VSS (mV)
     - Sum (mV)
   * - ``clkbuf_7_58_0_clk_core_regs``
     - buffer
     - 1,376.4, 1,432.1
     - 8.97, 7.06
     - 16.03
   * - ``clkbuf_leaf_238_clk_core_regs``
     - buffer
     - 1,359.1, 1,432.1
     - 8.98, 7.03
     - 16.01
   * - ``clkbuf_7_106_0_clk_core_regs``
     - buffer
     - 1,347.1, 1,432.1
     - 8.97, 7.03
     - 16.00
   * - ``clkload46``
     - dummy load
     - 1,335.1, 1,432.1
     - 8.95, 7.03
     - 15.98
   * - ``clkbuf_7_104_0_clk_core_regs``
     - buffer
     - 1,422.5, 1,432.1
     - 8.74, 7.07
     - 15.82
   * - ``clkload27``
     - dummy load
     - 1,451.8, 1,432.1
     - 8.71, 6.99
     - 15.70
   * - ``clkbuf_6_53_0_clk_core_regs``
     - buffer
     - 1,347.1, 1,433.1
     - 8.97, 6.68
     - 15.66
   * - ``clkbuf_7_107_0_clk_core_regs``
     - buffer
     - 1,335.1, 1,433.1
     - 8.95, 6.69
     - 15.64
   * - ``clkbuf_7_57_0_clk_core_regs``
     - buffer
     - 1,300.6, 1,432.1
     - 8.85, 6.79
     - 15.64
   * - ``clkbuf_4_12_1_clk_core_regs``
     - buffer
     - 1,524.7, 1,432.1
     - 8.59, 6.95
     - 15.55

Every clock cell in the table is a sg13g2_buf_16 of the core clock tree. The
worst clock gate, ``u_core/u_track/u_correlator_gate/u_gate``, reads 13.58 mV.

Beside the sign-off figure we ran the same two items on the same database
with one ``[power]`` setting changed in a scratch copy of the configuration.
The search window of the virus run is 120 to 240 us, where our toggle count
in 20 us windows is flat at 388 to 389 toggles a ns:

.. list-table:: At 1.25 times each run's power
   :header-rows: 1

   * - Load
     - Power (mW)
     - VDD (mV)
     - VSS (mV)
     - Clock cells (mV)
   * - virus, whole run, typical (sign-off)
     - 57.09
     - 8.98
     - 7.09
     - 16.03
   * - virus, whole run, fast corner
     - 70.69
     - 9.99
     - 7.92
     - 17.85
   * - virus, search only, typical
     - 76.59
     - 10.77
     - 8.58
     - 19.31 (fails)
   * - ``test_mode``, its search (40 to 180 us), typical
     - 93.46
     - 12.49
     - 10.03
     - 22.47 (fails)

.. image:: images/ir_r13a_plateau.png

The same map over the virus's search alone. The power is 1.34 times the
whole run's, but the drop rises by only a fifth: the extra current is drawn
by the lanes and the search in the south half, near the south pads (those
tiles draw 1.6 to 2.8 times as much), while the clock row below ``u_state3``
draws about the same.

Against r12, which was measured on its final database, the worst clock cell
moved from 15.47 to 16.03 mV and the rails from 8.57 and 6.91 mV to 8.98 and
7.09 mV (VDD, VSS), with the virus power from 56.78 to 57.09 mW. The two runs
differ in stage, so part of the difference is the post-route repair's.

.. list-table:: Sign-off figures at 1.25 times virus power
   :header-rows: 1

   * - Figure
     - r12 final
     - r13a routed (``5_2_route``)
     - r14 final
     - r17 final
     - r19 final
   * - virus power
     - 56.78 mW
     - 57.09 mW
     - 55.87 mW
     - 55.82 mW
     - 55.84 mW
   * - VDD
     - 8.57 mV
     - 8.98 mV
     - 8.08 mV
     - 8.09 mV
     - 8.10 mV
   * - VSS
     - 6.91 mV
     - 7.09 mV
     - 6.70 mV
     - 6.64 mV
     - 6.65 mV
   * - clock cells
     - 15.47 mV
     - 16.03 mV
     - 14.70 mV
     - 14.60 mV
     - 14.62 mV

The search window was measured again on r19's final database, with the
same ``[power]`` setting (``from_ns = 120000``, ``to_ns = 240000``) in a
scratch copy of the configuration, ``--only power,ir``, and read by ``make
ir-clock-pins`` on that run's output. At 1.25 times the window's 75.34 mW:
VDD 9.84 mV, VSS 8.08 mV and 17.78 mV at ``clkbuf_7_99_0_clk_core_regs``,
within the 18 mV limit, against 19.31 mV on r13a's routed database before
repair.

``make ir-map-bad`` cuts the VDD voltage file in half, inside a line, and
the script must fail on it, which it does::

    FAIL .../ir_map_bad/ir/VDD.voltage.csv line 29133 does not parse: {'Instance':
    'u_core/u_search/g_lane\\[7\\].u_lane/_2014_', 'Terminal': 'VDD', 'Layer': '',
    'X location': None, 'Y location': None, 'Voltage': None}
    ir_map failed on the cut voltage file, as it must

Cut at a line's end, the file fails on the instances that it lacks (``lacks
15818 of 55808 instances on VDD``), and a missing file fails by name.

Not run yet: sign-off on r13's final database (after the post-route repair,
with fill cells), ``make ir-map`` on it, and the whole sign-off run. The SRAM
figures are estimates, because the macros' current comes from their Liberty
power and the drop stops at the pins of their abstract views. The clock-cell
limit at the virus's search is missed by 1.3 mV, and the fast corner leaves
0.15 mV of it.

Run r22's released database, after the clock passes moved the sequencer
band's clock branches onto earlier nets, read VDD 7.88 mV, VSS 6.42 mV and
14.26 mV at ``clkbuf_3_6_0_clk_core_regs`` at 1.25 times 55.77 mW. Over the
search window (``make ir-window``, ``signoff/rdm_chip_window.toml``) it read
VDD 9.62 mV, VSS 8.05 mV and 17.45 mV at ``clkbuf_4_13_1_clk_core_regs`` at
1.25 times 75.27 mW, within the 18 mV limit and 0.33 mV below r19. Release
1.3's database, with its one added gate, read the same rail drop in its own
sign-off run.

Run r28, with the clock buffers sized to their loads, read at 1.25 times
its 42.99 mW VDD 6.06 mV, VSS 5.27 mV and 11.20 mV at
``clkbuf_7_126_0_clk_core_regs`` (map in ``runs/images/ir_r28_virus.png``).
Over the search window it read VDD 7.47 mV, VSS 6.46 mV and 13.84 mV at the
same cell at 1.25 times 58.97 mW, within the window's 16.2 mV goal and
3.61 mV below r22. The worst cells still sit in the band below ``u_state3``.

.. list-table:: 1.25 times each load's power, run r28
   :header-rows: 1

   * - Load
     - Power
     - VDD
     - VSS
     - Clock cells
   * - virus, whole run, typical (sign-off figure)
     - 42.99 mW
     - 6.06 mV
     - 5.27 mV
     - 11.20 mV
   * - virus, search window (120 to 240 us), typical
     - 58.97 mW
     - 7.47 mV
     - 6.46 mV
     - 13.84 mV
   * - virus, whole run, fast corner (1.32 V)
     - 52.74 mW
     - 6.69 mV
     - 5.81 mV
     - 12.37 mV
   * - ``test_mode`` run, its search (40 to 180 us), typical
     - 74.95 mW
     - 9.29 mV
     - 7.98 mV
     - 17.24 mV

Run r29, the release 1.4 database (the same flow as r28 with the ECO
stage's fixes of commit 0cffedf), read at 1.25 times its 42.99 mW VDD
6.06 mV, VSS 5.31 mV and 11.27 mV at ``clkbuf_7_126_0_clk_core_regs`` (map
in ``runs/images/ir_r29_virus.png``). The ECO's buffers beside the state
SRAMs' tie pins moved the figures by under 0.1 mV.

.. list-table:: 1.25 times each load's power, run r29
   :header-rows: 1

   * - Load
     - Power
     - VDD
     - VSS
     - Clock cells
   * - virus, whole run, typical (sign-off figure)
     - 42.99 mW
     - 6.06 mV
     - 5.31 mV
     - 11.27 mV
   * - virus, search window (120 to 240 us), typical
     - 58.97 mW
     - 7.47 mV
     - 6.51 mV
     - 13.92 mV
   * - virus, whole run, fast corner (1.32 V)
     - 52.73 mW
     - 6.69 mV
     - 5.85 mV
     - 12.45 mV
   * - ``test_mode`` run, its search (40 to 180 us), typical
     - 74.94 mW
     - 9.29 mV
     - 7.98 mV
     - 17.24 mV
