r06: first clock tree and global route
======================================

The placed database of r05 (commit bdf7b43) went on through the stock clock
tree step (``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100, repair in
``flow/post_cts.tcl`` after the SDC is read again with propagated clocks) and
global routing at 8 threads. The run was to judge the design before detailed
routing, and it says detailed routing should wait.

The first attempt at the tree step never converged: repair chased a -15.2 ns
path into ``spi_miso``::

    Iter | Removed | Resized | Inserted | ... |   WNS   |  StTNS  | ... | Worst
    1160*|       0 |      57 |       11 | ... | -15.208 |   -86.8 | ... | spi_miso

With ``test_mode`` free in the flow's SDC, clk also reaches the SPI shift
register through the test clock mux, and clk launches into ``spi_miso`` were
timed against spi_sclk over the two periods' common multiple. The flow's SDC
now drops paths between clk and the other two clocks (the mode constraints
keep the real crossings' bounds), and the second attempt took 80 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree (placement parasitics)
     - after global route
   * - WNS func and bist (ns)
     - -1.13
     - -3.61
   * - TNS func and bist (ns)
     - -2.27
     - -8.70
   * - hold func (ns)
     - +0.19
     - -0.95
   * - hold shift (ns)
     - -2.01
     - -2.13
   * - overflow
     - 
     - 0 (16.4% of Metal2 to Metal5 used)

``scripts/clock_skew.tcl`` on the tree::

    registers: 6282 pins, 1.432 to 3.579 ns
    sram: 18 pins, 1.432 to 1.985 ns
    clk sinks 6300, insertion 3.579 ns at u_core/u_search/phase[1]$_DFF_P_/CLK,
      earliest 1.432 ns at u_core/u_ring2/u_macro/A_CLK, skew 2.147 ns

Skew (2.15 ns against 0.6) and insertion (3.58 ns against 3.5) both miss. The
tree puts the SRAM clock pins and the free registers early and the branches
behind the clock gates late. The worst setup paths after global route follow
from that spread (``u_sequencer/hp_rdata[22]`` at -3.61 ns, ``u_state0`` A_DIN
at -1.57 ns), and so does the hold miss at the record-queue entries behind
their gates. ``scan_out[0..3]`` miss their 2 ns budget in func by up to
1.13 ns, although nothing samples them outside shift. The shift hold miss
is at ``scan_in[0]``, which the common constraints treat as the asynchronous
BIST start pin with no hold check, so the flow never repaired it.

Next: balance the tree (gated branches and SRAM pins), a hold check on
``scan_in[0]`` in the flow, a func constraint for ``scan_out`` that matches
its use, then global route again. Detailed routing was not started.
