r04: registered control at the unit boundaries
==============================================

Commit 0bd9039, run from a clean checkout by ``.ci/run`` (12 min 12 s for the
whole CI at 15 threads, of which the flow through placement, ``signoff --early``
and both floorplan checks took about 6 min).

r03's worst paths were control cones decoded across units and fanned out
through ``sg13g2_buf_1`` chains. The fixes, in one batch:

- the BIST hold reaches the ring, search and sequencer through three kept
  register copies, and the SRAM wrappers keep the raw hold,
- the tracking restore starts at a flop in the sequencer, and the tracking
  unit registers its freeze, its ring request, the sample hand-off to the NCO
  and the accumulator clear,
- the loop update runs in nine steps through two negators, one shifter and
  one adder with registered operands, which also took 3,250 cells out of the
  tracking unit,
- the 256-chip code register, the tracking group buffers and the record queue
  entries sit behind clock gates instead of enable multiplexers,
- synthesis maps the rotator's multipliers with Booth encoding and keeps the
  Kogge-Stone adders (area mapping turned the default adders into ripple
  chains of -4.7 ns),
- the spi_cs_n to spi_miso path, which only switches the pad's driver, gets a
  second SCLK period (it was -0.76 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - WNS func and bist (ns)
     - -10.75
     - -3.23
   * - TNS func and bist (ns)
     - -4,448
     - -371
   * - ``rdm_track`` cells
     - 12,775
     - 9,526
   * - ``rdm_nco`` cells
     - 6,084
     - 5,037
   * - ``rdm_record_queue`` cells
     - 2,835
     - 1,559
   * - all cells
     - 49,795
     - 43,704
   * - core edge, utilization
     - 1,814.9 um, 52.91%
     - 1,789.9 um, 53.12%

What is left::

    u_core/u_track/freq_int[16]$_DFFE_PN0P_/D   7.71   10.94   -3.23 (VIOLATED)
    u_core/u_track/code_start[1]$_DFFE_PN0P_/D  7.72   10.94   -3.21 (VIOLATED)

The restore into the tracking registers still meets the freeze, search start
and loop step in a priority chain of three high-fanout enables. The picture
also shows the tracking unit in two clusters: its datapath beside the NCO and
ring banks, and its code register and loop state beside the sequencer and
``u_state1``, so the loop arithmetic crosses the core.

The testbench passed all eleven runs after these changes (search_cycles
23,446, swap_cycles 6), coverage passed, and mutants stayed at 25 of 30.

.. image:: images/r04_placed.png
   :width: 400
