r30: where release 1.4's clock power goes, by register group and trunk net
=========================================================================

Run r30 is ``make power-breakdown`` on release 1.4's routed database (run
r29's ``final.odb``, its extracted typical-corner parasitics and sign-off's
virus activity), with the two tables that the clock gates and the trunk
sizing need added to ``scripts/power_breakdown.py`` (commit 39d2af9). It is
the "before" of release 1.5::

    make power-breakdown FLOW_THREADS=4 \
      POWER_SIGNOFF_DIR=<r29>/signoff/rdm_chip \
      POWER_ODB=<r29>/signoff/rdm_chip/layout/final.odb

    power_breakdown: sign-off's instance total 42.988 mW, difference +0.00%

Every figure below is from that run. ``make power-breakdown-bad`` on the
same database saw the breakdown fail on an activity file cut short::

    FAIL activity annotates only 0.0% of the pins, ...
    power_breakdown failed on the activity file cut short, as it must

Register groups
---------------

A register group is a register name with its bit indices taken out. For
each group the new table gives its share of the leaf nets that clock it
(counted by sinks), the same share of those leaf buffers' power, and the
held power: clock pins and leaf buffers times one minus the share of cycles
in which the group loads. Where the breakdown finds a feedback mux the
share is the mux select's duty, otherwise the Q toggles per cycle, which
bound it from below. Held power is the most that a gate on the group's own
load condition can save before the gate's own power.

The 102 groups of 16 or more flops that load in under half of the cycles
hold 19.6 mW of this kind, 14.3 mW of it at the clock pins. By unit, the
sequencer holds 4.60 mW, the search 4.43 mW (most of it in the lanes, below
the existing lane gate), tracking 4.21 mW, the NCO 1.27 mW, the front end
1.13 mW, the SPI host port 0.76 mW and the SRAM wrappers' output registers
2.78 mW. The largest groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Loads in
     - Clock pins (mW)
     - Leaf buffers (mW)
     - Held (mW)
   * - ``u_sequencer/restore_group``
     - 197
     - no cycle
     - 0.958
     - 0.363
     - 1.321
   * - ``u_sequencer/u_queue/entry_word``
     - 128
     - 0.01%
     - 0.648
     - 0.266
     - 0.914
   * - ``u_sequencer/host_macro_word``
     - 128
     - 0.01%
     - 0.645
     - 0.218
     - 0.863
   * - ``u_frontend/u_fifo/storage`` (adc_clk)
     - 200
     - 5.1%
     - 0.396
     - 0.159
     - 0.527
   * - ``u_search/samples``
     - 96
     - 9.7%
     - 0.393
     - 0.169
     - 0.508
   * - ``u_search/g_lane[*].u_lane/sum``
     - 184
     - 0.5%
     - 0.343
     - 0.166
     - 0.507
   * - ``u_state0`` to ``u_state3`` ``dout``
     - 4 x 64
     - none seen
     - 1.259
     - 0.524
     - 1.782
   * - ``u_ring/buffer``
     - 64
     - 3.5%
     - 0.319
     - 0.125
     - 0.429
   * - lanes' ``mag``, ``abs_i``, ``abs_q``, ``block_i``, ``block_q``
     - 5 x 160
     - 0.2 to 0.4%
     - 1.365
     - 0.534
     - 1.894

32-bit groups of tracking (``freq_int``, ``nco_freq``, ``code_rate``,
``search_freq``, ``code_start``, ``checkpoint_phase``), the sequencer
(``head_word``, ``host_wdata_q``, ``hp_rdata``) and the SPI host port
(``hp_wdata``, ``ack_data``) hold about 0.2 mW each. The lanes' ``acc_i``
and ``acc_q`` load in 27% of cycles and their ``term`` registers in half,
so a gate would save little there. All groups are in ``gate_candidates.tsv``.

Trunk
-----

The trunk of ``clk`` (nets that reach no register, SRAM or gate clock
pin) has 441 nets driven by sixteen-fold buffers, whose drivers draw
8.22 mW. Their loads are small for that size: a mean of 66.6 fF and a
median of 48.7 fF for a fanout of 3.8 and 214 um of wire, and 226 of them
(3.12 mW) drive under 50 fF. Most of them are the last two trunk levels
(92 nets at level 13 and 226 at level 14), each driving a few four-fold
leaf buffers nearby.

.. list-table::
   :header-rows: 1

   * - Load of a sixteen-fold trunk net
     - under 30 fF
     - 30 to 50
     - 50 to 80
     - 80 to 120
     - 120 or more
   * - Nets
     - 12
     - 214
     - 111
     - 69
     - 35

Every trunk net is in ``trunk_nets.tsv`` with its driver, fanout, load,
length and the driver's power. The plan that follows from both tables is in
the specification (Power reductions).
