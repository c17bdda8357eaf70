r27: clock buffers sized at the tree step
=========================================

Run r26 rebuilt the chip from synthesis with the RTL of commit 8fd5039 and
the flow of release 1.3 (run r22's settings). Its tree step printed::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.
    [INFO CTS-0097] Characterization used 1 buffer(s) types.

With no buffer list the tree builder takes the strongest buffer for every
level, so each leaf of at most 8 flops, about 50 um across, gets a
sixteen-fold buffer with 17 fF of input. On r26's ``4_cts.odb`` the tree
held 1,837 ``sg13g2_buf_16`` and 158 ``sg13g2_buf_8``, and the buffers
alone drew 31.3 of the clock cells' 32.8 mW (typical corner, placement
parasitics, every clock at its full rate).

Run r27 repeated only the tree step, ``make cts`` with other ``CTS_ARGS`` on
copies of r26's placed database, each at 2 or 3 threads. Every variant gave
four-fold leaf buffers (``-sink_clustering_buffer``) and a sixteen-fold root.
Skew and insertion are from ``scripts/clock_skew.tcl`` at the slow corner with
placement parasitics, after the flow's branch balancing and before any
routed clock pass. Clock power is the sum over the clock buffers and
inverters at the typical corner with placement parasitics, so it is an
estimate.

.. list-table::
   :header-rows: 1

   * - Variant
     - Trunk buffers
     - Repeater distance
     - Clock cells
     - Clock power (mW)
     - Skew (ns)
     - Insertion (ns)
     - Hold buffers
   * - r26 (stock)
     - sixteen-fold only
     - 100 um
     - 2,493
     - 32.81
     - 0.788
     - 3.382
     - 688
   * - A
     - two- to sixteen-fold
     - 100 um
     - 2,492
     - 20.92
     - 0.755
     - 3.353
     - 637
   * - B
     - four- and eight-fold
     - 100 um
     - 2,496
     - 16.51
     - 0.882
     - 3.540
     - 649
   * - C (taken)
     - two- to sixteen-fold
     - 150 um
     - 2,474
     - 19.21
     - 0.731
     - 3.201
     - 550
   * - G
     - eight-fold tree buffer
     - 150 um
     - 2,476
     - 16.45
     - 0.923
     - 3.462
     - 716
   * - H
     - two- to sixteen-fold
     - 200 um
     - 2,401
     - 18.55
     - 0.822
     - 3.008
     - 825

Leaf buffers draw about the same in every variant (7.8 to 8.0 mW for 1,026
to 1,080 four-fold buffers), so the variants differ in the trunk. Left to
choose from the list, the tree builder still keeps a sixteen-fold trunk (A,
C and H). An eight-fold tree buffer (B, G) saves another 2.8 mW but is
slower per segment, and the skew rises by 0.15 to 0.19 ns and the insertion
by 0.26 to 0.34 ns, B's to 3.540 ns, over the 3.5 ns limit. Repeaters every
200 um (H) shorten the insertion but leave longer unbuffered wires whose
arrival varies more, and the hold repair then needs 825 buffers. Variant C
has the smallest skew, the second smallest insertion after H, the fewest
hold buffers and no setup endpoint left for the post-tree repair (r26 had
50). It saves 13.6 mW of clock power at every clock's full rate, and
13.0 mW with the virus activity carried down each tree, which brings the
chip from 55.66 to 42.46 mW at the tree step.

Two faults of variant C were found after it was taken. At the tree step
``u_ring3``'s clock pin is 0.535 ns from its read registers, over the
0.5 ns SRAM local skew limit (``u_ring2`` 0.429 ns, the stock tree's worst
0.452 ns), a figure that this table did not record. And two state SRAM
clock pins lie on four-fold leaves 349 and 418 um from their driver, with
189 and 224 ps of estimated slew at the typical corner, because the reach
buffers of ``flow/clock_reach.tcl`` measure the distance to a macro's
origin, not to its pin. The routed run shows what remains of both (next
record). Variants D and
F (leaf diameter 100 um) were stopped during their hold repair, which found
misses of -0.51 ns from the wider leaves.

The flow takes variant C from commit 7495328. Its routed figures are in the
record of the next routed run.
