r08: balanced clock tree
========================

r06's tree put every clock gate, both test clock muxes' clk inputs and all 18
SRAM clock pins on a short macro tree of their own (29 sinks, 4 to 5 buffers
deep), while the free registers got a tree 14 to 15 buffers deep. Each gated
branch therefore started about 1.9 ns after the pad whatever its own depth:
the lane gate's 1,943 flops arrived at 3.4 to 3.58 ns, the SRAM pins at 1.43 to
1.99 ns and the free registers at 2.9 to 3.17 ns. The tree builder's own
balancer inserted no delay buffers.

``flow/cts_balance.tcl``, sourced from ``flow/post_cts.tcl`` before the repair,
moves each of those 29 branch heads onto the register tree at the node whose
arrival lets its branch end level with the free registers (within 400 um and
the fanout limit of 8), removes the emptied macro tree and makes two
correction passes. The flow's SDC also puts the hold check on ``scan_in[0]``
back for chain 0, and ``scan_out`` is timed like the static status outputs
outside shift. Placement was not rerun: the tree step started from r05's
placed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r08
   * - clk arrivals at registers, slow corner (ns)
     - 1.43 to 3.58
     - 2.41 to 3.09
   * - clk arrivals at SRAM clock pins (ns)
     - 1.43 to 1.99
     - 2.56 to 3.08
   * - skew and insertion, ``scripts/clock_skew.tcl`` (ns)
     - 2.15 and 3.58
     - 0.68 and 3.09
   * - after the tree: WNS func and bist (ns)
     - -1.13
     - +0.03
   * - after the tree: hold func, bist, shift (ns)
     - +0.19, +0.19, -2.01
     - +0.06 in all three (fast corner +0.05)
   * - after global route: WNS and TNS func and bist (ns)
     - -3.61 and -8.70
     - -2.05 and -7.77
   * - after global route: hold (ns)
     - -0.95 func, -2.13 shift
     - -0.67 in all three
   * - global route overflow
     - 0
     - 0

The skew figure is the latest arrival with the 5% late derate minus the
earliest with the early derate over every clk register and SRAM clock pin,
so the derates alone take about 0.3 ns of the 0.6 ns limit. The script leaves
out the clock gates, whose clock pin must lead their branch, and the flops
that see clk only in test mode.

After global route the worst setup path starts at the record queue's head
select and ends at ``u_sequencer/hp_rdata``: launch and capture clocks agree
(3.11 and 3.10 ns), but the data path is 9.7 ns because the queue entries are
spread over about 830 um. The hold miss is at the record queue's scan inputs
(``g_entry[1].word[127]/SCD``, -0.67 ns), where the flow's own repair log read
-0.049 ns; the two estimates are not reconciled yet. Detailed routing was not
started.
