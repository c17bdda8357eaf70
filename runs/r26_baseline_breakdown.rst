r26: release 1.3's flow on this RTL, and where its power goes
==============================================================

Run r26 built the RTL of commit 8fd5039 with the flow of run r22 (release
1.3's settings), from synthesis to ``6_final.odb`` at 8 flow threads
(``make final`` in a scratch checkout with that RTL and the flow scripts of
commit 20f73f1). It then ran sign-off's power and IR items on the final
database, before the ECO stage, and ``make power-breakdown`` on their
results. This is the "before" of release 1.4.

The ECO stage did not complete on this database, and its two stops are
faults of the scripts that run r22 never reached. Antenna diodes on clock
nets, which r22 did not have, were read as clock sinks, and the first map
read 2.34 ns of skew to ``ANTENNA_172/A`` (1.08 ns without it). The first
clock pass then stopped at its first own buffer::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 412 EST-0104

because ``insert_buffer`` after the head moves could not estimate the new
net while the incremental global route was open. With the own buffers put
in by odb (commit 9f0dbf3) the first pass kept 57 changes. The second
pass's plan then stopped on a net that the first pass had left without
sinks (``max()`` of no arrivals), fixed in commit fe3c2ff. The figures
below are therefore of r26's ``6_final.odb`` before the ECO stage.

Power
-----

Sign-off read 56.022 mW for the virus over the whole run at the typical
corner (r22's final database: 55.77 mW). The breakdown reproduces that
total to the microwatt::

    power_breakdown: 56.022 mW with extracted parasitics (.../typ_1p20V_25C.spef)
    power_breakdown: sign-off's instance total 56.022 mW, difference +0.00%

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - clock buffers and inverters
     - 2,491
     - 21.64
     - 9.92
     - 31.56
     - 56.3%
   * - register clock pins
     - 6,652
     - 18.65
     - 0
     - 18.65
     - 33.3%
   * - combinational cells
     - 47,053
     - 0.93
     - 1.90
     - 2.84
     - 5.1%
   * - register data
     -
     - 1.80
     - 0.48
     - 2.28
     - 4.1%
   * - SRAM macros
     - 9
     - 0.50
     - 0.02
     - 0.51
     - 0.9%
   * - clock gates, clock muxes, pads
     - 369
     - 0.08
     - 0.12
     - 0.19
     - 0.3%

The clock network of clk holds 2,370 cells for 30.67 mW: 1,738
sixteen-fold buffers draw 29.16 mW of it. The leaf level (level 16, 1,012
cells) alone draws 13.9 mW. Leaf nets carry 33.8 fF on average for a fanout
of 6.0, 11.8 fF of it wire, and 1,172 of the 1,205 leaf nets are driven by
sixteen-fold buffers. The clock's switched capacitance is 29.3 pF of wire
(193 mm, 62 mm of it on Metal2 and 86 mm on Metal3), 18.8 pF of sink pins
and 34.9 pF of buffer inputs, for 9.66 mW of switching, beside 21.0 mW of
the buffers' internal power.

Registers on clk with no gate (2,810 and the 18 SRAM clock pins) take
12.95 mW at their clock pins and sit below 23.1 mW of buffers. By unit, the
clock pin power spent while the registers hold their value is 4.37 of
4.37 mW in the sequencer, 4.20 of 4.78 mW in the search (whose lanes are
gated and enabled 39% of the run), and 3.66 of 3.72 mW in tracking. The
largest groups are the sequencer's restore registers (197 flops, 0.97 mW,
never enabled in the run), two 128-bit words of the sequencer (0.65 mW
each), the FIFO storage (0.38 mW) and the search's sample registers
(0.36 mW, enabled in 9.7% of cycles). Where no feedback mux was found the
share comes from the Q toggles per cycle, so those held figures are lower
bounds.

The plan in the specification (Power reductions) takes the clock buffer
sizing first and leaves the clock gates for a later RTL change.

Not run on r26: the ECO stage to its end, the GDS, and every other sign-off
item.
