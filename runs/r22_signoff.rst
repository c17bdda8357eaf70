r22: clock passes on the routed tree, and the search abort ECO
===============================================================

Run r22 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` from a clean checkout
of commit 602e942 (branch release-1.3, merged into main as d76b649 with the
same tree) in an empty build folder at 8 flow threads. It rebuilt the
released design from synthesis to the filled GDS, with the clock passes and
the repair passes of the ECO stage, ran the whole ``signoff run`` and the
project's own checks, and then built the functional ECO on that database
and signed it off with ``signoff/rdm_chip_eco.toml``. It started at 10:48,
the released design's ECO stage ended at 12:14, and the ECO's sign-off ended
before 14:30. Every step of ``make signoff`` passed.

The flow reproduced r19 and r20 up to the routed database (``4_cts.odb``
and ``5_1_grt.odb`` with their checksums), so the clock passes started from
the same tree as r20's.

Latency map
-----------

``scripts/clock_map.tcl`` wrote every core clock sink's arrival at the slow
corner with its path of tree nets, and every tree net's driver, routed
length and cell and wire delay, from the ECO's extraction of the routed
database (``build/flow/eco/clock_map1``). ``scripts/clock_plan.py``
summarised it::

    map: 6277 sinks, 1719 tree nets, latest 3.289 ns, earliest 2.351 ns
    map: skew 0.781 ns between u_core/u_state0/u_macro/A_CLK (late) and
         u_core/u_nco/product_qs[20]$_DFFE_PP_/CLK (early), parting at clknet_0_clk_core_regs
    map: 5834 sinks below the latest minus 0.6 ns (2.689); 1522 tree nets lie
         wholly below it, 53 of them below a net that does not, at levels
         5: 1, 10: 3, 11: 1, 12: 9, 14: 5, 15: 6, 16: 8, 17: 20

.. list-table:: Sinks by arrival, 50 ps bins
   :header-rows: 1

   * - From (ns)
     - Early arrivals
     - Late arrivals
   * - 2.35 to 2.45
     - 45
     - 0
   * - 2.45 to 2.60
     - 4,893
     - 0
   * - 2.60 to 2.75
     - 1,099
     - 44
   * - 2.75 to 2.90
     - 238
     - 4,196
   * - 2.90 to 3.05
     - 2
     - 1,705
   * - 3.05 to 3.15
     - 0
     - 92
   * - 3.15 to 3.30
     - 0
     - 240

Delaying the early side would have to take in 5,834 sinks, since the late
tail is 0.35 ns behind the bulk. The 53 tree nets that hold all of them
include a fifth-level net above 1,943 sinks, so delay cells at those nets
would shift most of the chip with its port timing. The late tail is small
instead: 240 sinks within 0.2 ns of the latest, under six subtree heads.
Their delay builds up on two kinds of net. ``clknet_4_13_1`` (181 sinks,
``u_state0``'s ``A_CLK``, the restore groups, the NCO phase) runs 1.48 mm
round the ``u_state2``/``u_state3`` pair with 0.19 ns of wire delay, and the
buffer at its end takes 0.25 ns from the slow edge where its siblings take
0.12. ``clknet_7_102_0`` and ``clknet_7_127_0`` (2.09 and 2.20 mm, 0.24 and
0.25 ns of wire) do the same for the rest of the band, and a one-fold
buffer (``clkdelay_2``, 0.46 ns) drives ``u_ring3``'s clock pin over 415 um.

Clock changes
-------------

The first clock pass planned in three rounds and predicted 0.511 ns. It
kept all 36 changes: 34 head moves and 2 sizings (``clkdelay_2`` from a one-
to a four-fold buffer, ``clkreach_16`` from eight- to sixteen-fold), on 38
clock nets routed again, with no cell added. The main moves:

.. list-table::
   :header-rows: 1

   * - Head buffer
     - From
     - To
     - Planned shift, sinks
   * - ``clkbuf_4_13_0``
     - ``clknet_3_6_1`` (level 11)
     - ``clknet_2_3_1`` (level 8)
     - -0.360 ns, 181
   * - ``clkbuf_6_51_0``
     - ``clknet_5_25_0`` (level 14)
     - ``clknet_3_6_1`` (level 11)
     - -0.359 ns, 42
   * - ``clkbuf_7_127_0``
     - ``clknet_6_63_0`` (level 15)
     - ``clknet_4_15_0`` (level 12)
     - -0.360 ns, 10
   * - ``clkreach_17`` (``u_sums``)
     - ``clknet_leaf_455``
     - ``clknet_7_64_0``
     - -0.193 ns, 2
   * - 19 heads of the correlator's gated tree
     - within that tree
     - within that tree
     - -0.05 to -0.18 ns

Each change was checked on the slow, typical and fast extractions against
the worst paths into and out of the registers below it. Three moves
(``clkbuf_4_13_0``, ``clkbuf_6_51_0``, ``clkbuf_5_25_0``) were predicted to
leave 3 or 4 paths each up to 0.033 ns short of hold, within the 0.05 ns
that the step allows. None came out short: the first repair pass read hold
+0.061 ns at the fast corner and +0.215 ns of setup at the slow one, before
any repair.

The second map read 0.517 ns, within the 0.55 ns aim, so the passes stopped
there. The repair passes then changed 43 cells in the first pass (the same
slew, capacitance and fanout misses as r19, and the two four-fold buffers on
``u_state0``'s ``A_DIN[37]`` and ``A_DIN[55]``) and found nothing in the
second.

.. list-table:: Before and after, slow corner, ``make clock-skew-final`` on sign-off's extraction
   :header-rows: 1

   * - Figure
     - r19 (release 1.1)
     - r22
   * - skew with common path pessimism removed
     - 0.761 ns
     - 0.517 ns
   * - insertion
     - 3.264 ns
     - 3.047 ns
   * - worst SRAM local skew
     - 0.429 ns
     - 0.335 ns (``u_ring0``)
   * - clock pin slew, typical
     - 61 ps
     - 60 ps
   * - setup, hold
     - +0.194 ns, +0.046 ns
     - +0.189 ns, +0.039 ns
   * - IR at the worst clock cell, 1.25 times the virus power
     - 14.62 mV
     - 14.26 mV (VDD 7.88, VSS 6.42 mV)
   * - the same over the search window
     - 17.78 mV
     - 17.45 mV at 1.25 times 75.27 mW (VDD 9.62, VSS 8.05 mV)

The clock cells of the worst drop are the moved heads' own buffers
(``clkbuf_3_6_0``, ``clkbuf_4_13_1``, ``clkbuf_5_25_0``), in the sequencer
band where the virus's peak sits; no clock cell was added. Over the search
window they read 17.45 mV against 17.78 mV on r19, within the 18 mV limit
(``make ir-window``).

Sign-off of the released design
-------------------------------

::

    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN rdm_chip (not signed off): 27 passed; open: mutants

Every other check passed. ``mutants`` reads 24 of 30 as before (the row in
``signoff/pending`` starts with ``tool:``; its proofs were not run again).
The project's checks all passed, ``make clock-skew-final`` among them, and
the ``clock_skew_insertion`` row is gone from ``signoff/pending``. The
final map (``make clock-map-final``) reads 0.517 ns, with 45 sinks below the
latest minus 0.6 ns and no tree net wholly below it.

.. list-table:: Worst paths at sign-off
   :header-rows: 1

   * - Mode, check, corner
     - Slack (ns)
     - Start and end
   * - func and bist, setup, slow
     - +0.189
     - ``scan_in[3]`` to ``u_spi/bit_count[4]`` (the test input's maximum
       delay)
   * - func, bist and shift, hold, fast
     - +0.039
     - ``u_track/freq_int[10]`` to ``u_state0`` (write data)
   * - shift, setup, slow
     - +15.561
     - ``spi_cs_n`` to ``spi_miso``
   * - every mode, hold, slow
     - +0.217
     - ``u_track/checkpoint_phase[8]`` to ``u_state0``

Functional ECO
--------------

On that database ``make signoff`` then built the search abort ECO
(``flow/eco_function.mk``). The patched RTL was synthesised as flow variant
eco for the equivalence check, and ``eco/search_start_gate.tcl`` put one
``sg13g2_nor2b_1`` (``u_core/eco_search_start_gate``) between the
sequencer's ``search_start`` register and its 8 loads inside ``u_search``,
with every other cell locked. Only its 4 nets were routed again by the ECO,
and the router rewired neighbours up to 29 nets in all. The repair pass that
followed found no violation, so no other cell changed.

::

    SIGNOFF OPEN rdm_chip-eco (not signed off): 28 passed; open: mutants

``equiv`` (against the resynthesised patched RTL), ``rtl``, ``frozen``
(placement, pins, pin order, outline and clock tree of the released
database), the bench with ``bist_search_abort``, gate-level simulation,
DRC, LVS, timing (setup +0.189 ns, hold +0.039 ns) and IR passed, and the
goals read 1 cell added, none removed, resized or moved, and 29 nets routed
again. ``mutants`` is open on the same six survivors as the released
design, under its own row. ``make eco-bench-frozen`` saw the ECO's bench
fail on the frozen RTL, in ``bist_search_abort`` alone::

    BIST from scan_in[0], offsets -2 to +2: errors at +0, STATUS bit 3 set with no search running at +0
    BIST over SPI, offsets -2 to +2: errors at +0, STATUS bit 3 set with no search running at +0
    slot strobe, offsets -2 to +2: errors at +0, STATUS bit 3 set with no search running at +0
    slot strobe at search start +0: slot 1's search ended 33074 cycles after its strobe, over 24000

A metal-only version of this change would have needed a spare two-input
gate with an inverted input (``nor2b``, or an ``and2`` and an inverter) beside
``u_search``'s start logic, where the
placed design has none. The next floorplan should scatter a few spare gates
in the search and sequencer regions.

Not checked: the mutant proofs were not run again on the patched copy, and
the review's further cases (SA3 to SA6, SA12) rest on its own simulation
until their bench steps are written.
