=============================
ilmenau-rdm integration notes
=============================

ilmenau-rdm is handed over as a complete chip, a square die of about
2.5 mm with its own pad ring, seal ring and fill, built flat in IHP SG13G2.
The pins, registers and the outcome of every host request are specified in
the interface specification of ilmenau-rdm. These notes cover what a board
or package designer, a test engineer and the host software need besides
that.


Pinout
======

There are 17 pads on each side, 48 signal pads and 20 supply pads in all.
Each pad has a 70 um bond pad on its outer edge, and the coordinates below
are the bond pad centres in micrometres, with the origin at the die's
southwest corner. The die is 2,535 um square.

``adc_clk`` sits on the west pad nearest the southwest corner, where the
capture registers are. The north side ends in I/O supply pads at the
northeast corner, next to the square that is kept free for the next
revision (see below).

The tables are written from the database, so they follow the flow's
pad-ring script. ``scripts/pinout.tcl`` reads the pads, their bond pads and
ports, and ``scripts/pinout_rst.py`` writes the tables into this file. We
run them with::

    make pinout-doc PINOUT_ODB=build/flow/results/ihp-sg13g2/rdm_chip/base/6_final.odb

The pads are placed at the floorplan and never move afterwards, so any
database of the run gives the same tables. The hand-off carries the same
data as ``rdm_chip_pinout.csv``.

.. pinout tables begin

West side, from south to north
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 17 24 22 15 15

   * - Slot
     - Port
     - Pad instance
     - Pad cell
     - Bond pad x (um)
     - Bond pad y (um)
   * - 1
     - ``adc_clk``
     - ``u_pad_adc_clk``
     - sg13g2_IOPadIn
     - 105.0
     - 389.0
   * - 2
     - ``adc_valid``
     - ``u_pad_adc_valid``
     - sg13g2_IOPadIn
     - 105.0
     - 498.0
   * - 3
     - ``adc_data[0]``
     - ``u_pad_adc_data_0``
     - sg13g2_IOPadIn
     - 105.0
     - 607.0
   * - 4
     - ``adc_data[1]``
     - ``u_pad_adc_data_1``
     - sg13g2_IOPadIn
     - 105.0
     - 716.0
   * - 5
     - ``adc_data[2]``
     - ``u_pad_adc_data_2``
     - sg13g2_IOPadIn
     - 105.0
     - 825.0
   * - 6
     - ``adc_data[3]``
     - ``u_pad_adc_data_3``
     - sg13g2_IOPadIn
     - 105.0
     - 934.0
   * - 7
     - ``adc_data[4]``
     - ``u_pad_adc_data_4``
     - sg13g2_IOPadIn
     - 105.0
     - 1043.0
   * - 8
     - ``adc_data[5]``
     - ``u_pad_adc_data_5``
     - sg13g2_IOPadIn
     - 105.0
     - 1152.0
   * - 9
     - VDD
     - ``u_pad_vdd_w0``
     - sg13g2_IOPadVdd
     - 105.0
     - 1261.0
   * - 10
     - VSS
     - ``u_pad_vss_w0``
     - sg13g2_IOPadVss
     - 105.0
     - 1370.0
   * - 11
     - ``adc_data[6]``
     - ``u_pad_adc_data_6``
     - sg13g2_IOPadIn
     - 105.0
     - 1479.0
   * - 12
     - ``adc_data[7]``
     - ``u_pad_adc_data_7``
     - sg13g2_IOPadIn
     - 105.0
     - 1588.0
   * - 13
     - ``adc_data[8]``
     - ``u_pad_adc_data_8``
     - sg13g2_IOPadIn
     - 105.0
     - 1697.0
   * - 14
     - ``adc_data[9]``
     - ``u_pad_adc_data_9``
     - sg13g2_IOPadIn
     - 105.0
     - 1806.0
   * - 15
     - ``adc_data[10]``
     - ``u_pad_adc_data_10``
     - sg13g2_IOPadIn
     - 105.0
     - 1915.0
   * - 16
     - ``adc_data[11]``
     - ``u_pad_adc_data_11``
     - sg13g2_IOPadIn
     - 105.0
     - 2024.0
   * - 17
     - IOVSS
     - ``u_pad_iovss_w0``
     - sg13g2_IOPadIOVss
     - 105.0
     - 2133.0

South side, from west to east
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 17 24 22 15 15

   * - Slot
     - Port
     - Pad instance
     - Pad cell
     - Bond pad x (um)
     - Bond pad y (um)
   * - 1
     - ``adc_data[12]``
     - ``u_pad_adc_data_12``
     - sg13g2_IOPadIn
     - 389.0
     - 105.0
   * - 2
     - ``adc_data[13]``
     - ``u_pad_adc_data_13``
     - sg13g2_IOPadIn
     - 498.0
     - 105.0
   * - 3
     - ``adc_data[14]``
     - ``u_pad_adc_data_14``
     - sg13g2_IOPadIn
     - 607.0
     - 105.0
   * - 4
     - ``adc_data[15]``
     - ``u_pad_adc_data_15``
     - sg13g2_IOPadIn
     - 716.0
     - 105.0
   * - 5
     - ``adc_data[16]``
     - ``u_pad_adc_data_16``
     - sg13g2_IOPadIn
     - 825.0
     - 105.0
   * - 6
     - ``adc_data[17]``
     - ``u_pad_adc_data_17``
     - sg13g2_IOPadIn
     - 934.0
     - 105.0
   * - 7
     - VDD
     - ``u_pad_vdd_s0``
     - sg13g2_IOPadVdd
     - 1043.0
     - 105.0
   * - 8
     - VSS
     - ``u_pad_vss_s0``
     - sg13g2_IOPadVss
     - 1152.0
     - 105.0
   * - 9
     - IOVSS
     - ``u_pad_iovss_s0``
     - sg13g2_IOPadIOVss
     - 1261.0
     - 105.0
   * - 10
     - VDD
     - ``u_pad_vdd_s1``
     - sg13g2_IOPadVdd
     - 1370.0
     - 105.0
   * - 11
     - VSS
     - ``u_pad_vss_s1``
     - sg13g2_IOPadVss
     - 1479.0
     - 105.0
   * - 12
     - ``adc_data[18]``
     - ``u_pad_adc_data_18``
     - sg13g2_IOPadIn
     - 1588.0
     - 105.0
   * - 13
     - ``adc_data[19]``
     - ``u_pad_adc_data_19``
     - sg13g2_IOPadIn
     - 1697.0
     - 105.0
   * - 14
     - ``adc_data[20]``
     - ``u_pad_adc_data_20``
     - sg13g2_IOPadIn
     - 1806.0
     - 105.0
   * - 15
     - ``adc_data[21]``
     - ``u_pad_adc_data_21``
     - sg13g2_IOPadIn
     - 1915.0
     - 105.0
   * - 16
     - ``adc_data[22]``
     - ``u_pad_adc_data_22``
     - sg13g2_IOPadIn
     - 2024.0
     - 105.0
   * - 17
     - ``adc_data[23]``
     - ``u_pad_adc_data_23``
     - sg13g2_IOPadIn
     - 2133.0
     - 105.0

East side, from south to north
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 17 24 22 15 15

   * - Slot
     - Port
     - Pad instance
     - Pad cell
     - Bond pad x (um)
     - Bond pad y (um)
   * - 1
     - ``scan_in[0]``
     - ``u_pad_scan_in_0``
     - sg13g2_IOPadIn
     - 2430.0
     - 389.0
   * - 2
     - ``scan_in[1]``
     - ``u_pad_scan_in_1``
     - sg13g2_IOPadIn
     - 2430.0
     - 498.0
   * - 3
     - VDD
     - ``u_pad_vdd_e0``
     - sg13g2_IOPadVdd
     - 2430.0
     - 607.0
   * - 4
     - VSS
     - ``u_pad_vss_e0``
     - sg13g2_IOPadVss
     - 2430.0
     - 716.0
   * - 5
     - ``scan_in[2]``
     - ``u_pad_scan_in_2``
     - sg13g2_IOPadIn
     - 2430.0
     - 825.0
   * - 6
     - ``scan_in[3]``
     - ``u_pad_scan_in_3``
     - sg13g2_IOPadIn
     - 2430.0
     - 934.0
   * - 7
     - ``scan_en``
     - ``u_pad_scan_en``
     - sg13g2_IOPadIn
     - 2430.0
     - 1043.0
   * - 8
     - ``test_mode``
     - ``u_pad_test_mode``
     - sg13g2_IOPadIn
     - 2430.0
     - 1152.0
   * - 9
     - ``clk``
     - ``u_pad_clk``
     - sg13g2_IOPadIn
     - 2430.0
     - 1261.0
   * - 10
     - ``rst_n``
     - ``u_pad_rst_n``
     - sg13g2_IOPadIn
     - 2430.0
     - 1370.0
   * - 11
     - IOVDD
     - ``u_pad_iovdd_e0``
     - sg13g2_IOPadIOVdd
     - 2430.0
     - 1479.0
   * - 12
     - ``scan_out[0]``
     - ``u_pad_scan_out_0``
     - sg13g2_IOPadOut4mA
     - 2430.0
     - 1588.0
   * - 13
     - ``scan_out[1]``
     - ``u_pad_scan_out_1``
     - sg13g2_IOPadOut4mA
     - 2430.0
     - 1697.0
   * - 14
     - ``scan_out[2]``
     - ``u_pad_scan_out_2``
     - sg13g2_IOPadOut4mA
     - 2430.0
     - 1806.0
   * - 15
     - ``scan_out[3]``
     - ``u_pad_scan_out_3``
     - sg13g2_IOPadOut4mA
     - 2430.0
     - 1915.0
   * - 16
     - ``bist_done``
     - ``u_pad_bist_done``
     - sg13g2_IOPadOut4mA
     - 2430.0
     - 2024.0
   * - 17
     - ``bist_fail``
     - ``u_pad_bist_fail``
     - sg13g2_IOPadOut4mA
     - 2430.0
     - 2133.0

North side, from west to east
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 17 24 22 15 15

   * - Slot
     - Port
     - Pad instance
     - Pad cell
     - Bond pad x (um)
     - Bond pad y (um)
   * - 1
     - IOVDD
     - ``u_pad_iovdd_n0``
     - sg13g2_IOPadIOVdd
     - 389.0
     - 2430.0
   * - 2
     - VDD
     - ``u_pad_vdd_n0``
     - sg13g2_IOPadVdd
     - 498.0
     - 2430.0
   * - 3
     - VSS
     - ``u_pad_vss_n0``
     - sg13g2_IOPadVss
     - 607.0
     - 2430.0
   * - 4
     - IOVDD
     - ``u_pad_iovdd_n1``
     - sg13g2_IOPadIOVdd
     - 716.0
     - 2430.0
   * - 5
     - ``spi_sclk``
     - ``u_pad_spi_sclk``
     - sg13g2_IOPadIn
     - 825.0
     - 2430.0
   * - 6
     - ``spi_cs_n``
     - ``u_pad_spi_cs_n``
     - sg13g2_IOPadIn
     - 934.0
     - 2430.0
   * - 7
     - ``spi_mosi``
     - ``u_pad_spi_mosi``
     - sg13g2_IOPadIn
     - 1043.0
     - 2430.0
   * - 8
     - ``spi_miso``
     - ``u_pad_spi_miso``
     - sg13g2_IOPadTriOut4mA
     - 1152.0
     - 2430.0
   * - 9
     - IOVDD
     - ``u_pad_iovdd_n2``
     - sg13g2_IOPadIOVdd
     - 1261.0
     - 2430.0
   * - 10
     - ``spi_irq``
     - ``u_pad_spi_irq``
     - sg13g2_IOPadOut4mA
     - 1370.0
     - 2430.0
   * - 11
     - ``slot_strobe``
     - ``u_pad_slot_strobe``
     - sg13g2_IOPadIn
     - 1479.0
     - 2430.0
   * - 12
     - ``frame_strobe``
     - ``u_pad_frame_strobe``
     - sg13g2_IOPadIn
     - 1588.0
     - 2430.0
   * - 13
     - ``epoch_strobe``
     - ``u_pad_epoch_strobe``
     - sg13g2_IOPadIn
     - 1697.0
     - 2430.0
   * - 14
     - IOVDD
     - ``u_pad_iovdd_n3``
     - sg13g2_IOPadIOVdd
     - 1806.0
     - 2430.0
   * - 15
     - IOVSS
     - ``u_pad_iovss_n0``
     - sg13g2_IOPadIOVss
     - 1915.0
     - 2430.0
   * - 16
     - IOVSS
     - ``u_pad_iovss_n1``
     - sg13g2_IOPadIOVss
     - 2024.0
     - 2430.0
   * - 17
     - IOVSS
     - ``u_pad_iovss_n2``
     - sg13g2_IOPadIOVss
     - 2133.0
     - 2430.0

.. pinout tables end


Supplies and pads
=================

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Supply
     - Pads
     - Use
   * - VDD, VSS
     - 5 + 5
     - core, 1.2 V nominal (1.08 V to 1.32 V over the kit's corners), placed
       west 1 + 1, south 2 + 2, east 1 + 1, north 1 + 1, nearest the lanes
   * - IOVDD, IOVSS
     - 5 + 5
     - pad ring, 3.3 V nominal (the kit's pad library is characterized from
       3.0 V to 3.6 V)

The core supply pads are sg13g2_IOPadVdd and sg13g2_IOPadVss, and the pad
ring's are sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss. Every pad of one supply
must be bonded, because the IR-drop figures below assume all five core pads
of each rail. The north side carries four of the IOVDD pads and three of the
IOVSS pads.

All signal pads are the kit's standard cells: sg13g2_IOPadIn for inputs,
sg13g2_IOPadOut4mA for outputs and sg13g2_IOPadTriOut4mA for ``spi_miso``.
Signal levels are therefore those of the IOVDD rail.


Clocks and constraints
======================

``clk`` (120 MHz), ``adc_clk`` (60 MHz, forwarded by the ADC with its data)
and ``spi_sclk`` (25 MHz at most) need no phase or frequency relation to one
another. ``clk`` must run whenever the chip is out of reset. ``adc_clk`` may
stop, in which case samples simply stop arriving. ``spi_sclk`` runs only
inside frames and is low when idle.

The chip is timed in three modes, each with its own constraint file. The
mode files read ``rdm_chip_common.sdc`` (func and bist) and
``rdm_chip_board.sdc`` (all three), which the hand-off carries beside them.
Test pins are held by case analysis, and the BIST enable register is found
from an SRAM's A_BIST_EN pin.

.. list-table::
   :header-rows: 1
   :widths: 10 34 26 30

   * - Mode
     - Clocks (period)
     - Held
     - Use
   * - func
     - ``clk`` 8.333 ns, ``adc_clk`` 16.667 ns, ``spi_sclk`` 40 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 0
     - normal operation
   * - bist
     - as func
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 1
     - a March run, with the SRAMs' BIST ports timed
   * - shift
     - ``clk`` 40 ns, which reaches every flop
     - ``test_mode`` 1, ``scan_en`` 1
     - scan shift

Every mode uses a setup uncertainty of 0.25 ns and a hold uncertainty of
0.05 ns on every clock, 5% early and late derates on cells and nets, an
sg13g2_buf_4 driving each input and 0.5 pF on each output. The clocks are
propagated once the tree is built.

In func and bist the three clocks are asynchronous. Each crossing between
them passes a synchronizer or a held word, and its data path is bounded to
one ``clk`` period (8.333 ns, clock latency ignored) with no hold check. The
pins are constrained as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - Pins
     - Clock
     - Constraint
   * - ``adc_data[23:0]``, ``adc_valid``
     - ``adc_clk``
     - input delay 2.0 ns min, 7.5 ns max
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk``
     - input delay 0 ns min, 16 ns max
   * - ``spi_miso``
     - ``spi_sclk``
     - output delay 0 ns min, 20 ns max; two SCLK periods from ``spi_cs_n``
       to the pad's driver enable
   * - ``slot_strobe``, ``frame_strobe``, ``epoch_strobe``, ``rst_n``,
       ``scan_in[0]``
     - none
     - asynchronous, at most 8.333 ns from the pin to the first
       synchronizer stage or asynchronous clear, no hold check
   * - ``scan_in[3:1]``
     - ``clk``
     - input delay 0 ns min, 2.0 ns max, kept so that the chains' first
       flops keep their hold repair
   * - ``spi_irq``, ``bist_done``, ``bist_fail``, ``scan_out[3:0]``
     - none
     - static, at most 8.333 ns from the register to the pin, no hold check

In shift, ``scan_in[3:0]`` has an input delay of 0 ns min and 10 ns max
and ``scan_out[3:0]`` an output delay of 0 ns min and 10 ns max, both
against ``clk``. ``rst_n`` is bounded to one shift period. The functional
inputs are taken as held by the tester, changing no earlier than 10 ns after
a shift edge, and the functional outputs are timed like the scan outputs.

The flow's own constraint file (``rdm_chip_flow.sdc``) leaves the test pins
free so that repair sees the shift paths. It is not part of the hand-off.


Timing at the pins
==================

These are the values that sign-off times against, measured at the pads and
against the named clock at its own pad. They restate the interface
specification for the board designer.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Value
   * - ``adc_data`` and ``adc_valid`` after each ``adc_clk`` rising edge
     - hold their value for at least 2.0 ns, and are settled by 7.5 ns
   * - ``spi_cs_n`` and ``spi_mosi`` after each ``spi_sclk`` rising edge
     - hold their value for at least 0 ns, and are settled by 16 ns
   * - ``spi_miso`` after the ``spi_sclk`` rising edge that launches it
     - changes no earlier than 0 ns, and is valid by 20 ns
   * - ``spi_cs_n`` low before the first ``spi_sclk`` rising edge
     - 24 ns at least
   * - strobes high and low
     - 20 ns at least
   * - ``rst_n`` low
     - 50 ns at least

The ADC's output delay plus the skew between its clock and data traces must
therefore lie between 2.0 ns and 7.5 ns, which leaves the data stable for
11.2 ns around each sampling edge at 60 MHz. Board traces of ``adc_clk`` and
the data bits should be matched, because the window is measured at the
pads. For SPI, the host
samples each MISO bit at the rising edge after the one that launched it, so
at 25 MHz it has 20 ns for the return trace and its own setup.


Resets
======

``rst_n`` is asserted asynchronously and takes effect at once. Its release is
synchronized in each clock domain through two flops, so the ``clk`` domains
leave reset after two ``clk`` edges and the ``adc_clk`` side after two
``adc_clk`` edges. The host must keep ``spi_cs_n`` high while ``rst_n`` is
low. The front end and the datapath can also be reset alone through CTRL,
which the interface specification describes with the first access accepted
after each reset.

Power-up goes as follows:

1. Ramp both supplies with ``rst_n`` low, ``test_mode`` and ``scan_en``
   low and ``spi_cs_n`` high.
2. Start ``clk`` and keep ``rst_n`` low for at least 50 ns after both
   supplies are stable.
3. Release ``rst_n``. An SPI frame may start at once.

The strobes are asynchronous and their rising edges count. Strobes meant to
coincide (a frame or epoch strobe with a slot strobe) should leave the
source together. A frame or epoch strobe that trails the slot strobe by at
most 8 ns at the pins counts for that slot. The chip's own paths from the
three pins to their synchronizer flops, with the clock's arrival there,
differ by at most 0.3 ns, which leaves the 8 ns, and the board's source and
traces must keep the frame and epoch strobes within it. Slots shorter than 200 us leave too little time for
the search at the slowest decimation, and such a slot's record shows a late
search.


Host software
=============

The SPI rules are given in the interface specification. Every write is a
56-bit frame and every read a 64-bit frame, so at 25 MHz a write takes about
2.3 us and a read about 2.6 us, with the minimum gap between frames.

Bring-up
--------

1. Hold ``rst_n`` low with ``clk`` running and ``spi_cs_n`` high, then
   release it.
2. Read ID and check 0x5244_4D01.
3. If a memory test is wanted, run it now, because it destroys the SRAM
   contents (see below).
4. Write DECIM and NSLOTS. D must lie within the specification's range for
   the chip's lane count. The chip has 8 lanes, which allow D = 6 only, and
   DECIM resets to 4, so it must always be written.
5. Write all eight STATE words of every slot from 0 to NSLOTS - 1. The state
   SRAMs are not cleared at power-up, so a slot left unwritten runs with
   random state and configuration. A slot that is not in use gets
   slot_enable = 0. For NSLOTS = 512 this is 4,096 writes, about 10 ms.
6. Write IRQ_ENABLE. Bit 0 (record pushed) is the usual trigger, and bits 1,
   2, 5 and 6 flag lost records, ring overruns, refused accesses and ADC
   overflows.
7. Set CTRL.enable, and start the strobes. The first slot after reset is
   slot 0, and the frame strobe keeps slot numbers aligned from then on.

Operation
---------

On ``spi_irq`` the host reads IRQ_STATUS and clears the bits it has seen by
writing them back. It then reads STATUS and, for each record counted there,
reads RECORD0 to RECORD3 in order. With four entries and one record per
slot, the host must empty the queue within about three slot times to avoid
lost records.

A slot's configuration can be changed at any time by writing its group 3.
The change takes effect when the slot is next restored. Writes to the loop
state of the active slot are overwritten when it ends, so the host changes
loop state only for slots that are not active (SLOT shows the active one).
A slot whose slot_enable was 0 when it was restored is not written back, so
writes to its loop state survive even while it is active.


Memory BIST
===========

A March C- run tests all nine SRAMs at 120 MHz through their BIST ports,
10 operations per address on 512 addresses. The March takes 5,120 ``clk``
cycles and the hold around it a few more, about 43 us in all. While the run
is busy, strobes are ignored, samples are dropped, and STATE and SUMS
accesses are refused. Afterwards every slot must be written again as in the
bring-up, and the first slot strobe starts a slot without a record.

Over SPI
--------

1. Bring the chip out of reset and read ID as in the bring-up.
2. Write IRQ_ENABLE with bit 4 set if ``spi_irq`` should signal the end.
3. Write CTRL with bit 3 set and the other bits as they should stay, for
   example 0x0000_0008 before the chip is enabled.
4. Wait for ``spi_irq``, for ``bist_done``, or until STATUS bit 6 is set.
   STATUS bit 5 is set while the run is busy.
5. Read STATUS bit 7 and BIST_RESULT. A set bit in BIST_RESULT names the
   failing SRAM (bits 0 to 3 the state SRAMs, 4 to 7 the ring banks, 8 the
   sums SRAM).
6. Clear IRQ_STATUS bit 4 by writing it back.

From the pin
------------

A tester can run the March without SPI:

1. Hold ``test_mode`` low and ``scan_in[0]`` low, with ``clk`` at 120 MHz,
   and cycle ``rst_n``.
2. Keep ``scan_in[0]`` low for at least 10 ``clk`` cycles after ``rst_n``
   rises. The pin passes a two-flop synchronizer and arms only once it has
   been seen low after the reset, so a pin tied high never starts a run.
3. Drive ``scan_in[0]`` high and hold it for at least two ``clk`` cycles.
   The rising edge starts the run.
4. Wait for ``bist_done`` to rise. ``bist_fail`` is valid from the same
   edge, and both stay until the next start or reset.

A second run from the pin needs the pin low again before its next rising
edge. A start during a run is ignored.


Scan
====

Four scan chains, balanced to within one flop, run from ``scan_in[i]`` to
``scan_out[i]``. ``test_mode`` puts ``clk`` on every flop through the test
clock muxes, bypasses the reset synchronizers so that ``rst_n`` reaches
every flop's asynchronous clear. ``scan_en`` selects the scan inputs and
opens every clock gate, so capture (``scan_en`` low) runs on the gates'
functional enables. Shift is the only timed test mode. In functional
use ``test_mode`` and ``scan_en`` are tied low, and ``scan_out`` follows the
last flop of each chain and carries no meaning.

The chain lengths are those that ``make check-floorplan-final`` prints for
the handed-over database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chain
     - Flops
   * - 0
     - 1,663 (run r19)
   * - 1
     - 1,663 (run r19)
   * - 2
     - 1,663 (run r19)
   * - 3
     - 1,663 (run r19)

To shift them:

1. Hold ``rst_n`` low, stop ``clk``, and raise ``test_mode`` and
   ``scan_en``. The test clock muxes are plain multiplexers, so
   ``test_mode`` changes only while the clocks are stopped.
2. Release ``rst_n`` and keep it high for the whole shift, because in test
   mode it clears every flop directly.
3. Hold the functional inputs steady, and clock ``clk`` at 25 MHz at most
   (40 ns period).
4. Drive each ``scan_in[i]`` within 10 ns after a rising ``clk`` edge and
   hold it until the next edge. Sample each ``scan_out[i]`` at the next
   rising edge, because it is valid within 30 ns of the edge that shifted
   it out.
5. Shift as many cycles as the longest chain has flops to load or unload
   all four chains at once.
6. To leave, stop ``clk``, pull ``rst_n`` low, lower ``scan_en`` and
   ``test_mode``, and go through the power-up sequence from step 2.

A flush test shifts zeros and then a random pattern through every chain
and compares each bit one chain length later. ``make scan-shift-final``
simulates that on the final netlist.


Power and IR drop
=================

Power and static IR drop are taken under the virus workload of the
specification: full-scale random samples, a search overlapped with catch-up
tracking, two state swaps and SPI reads in flight. Sign-off analyses the
routed chip at the typical corner with all five core pads of each rail as
the only sources. Static drop is linear in the current, so the figures at
1.25 times the virus power are the measured drop times 1.25.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Measured
     - Limit
   * - virus power, typical corner
     - 42.99 mW (run r29)
     -
   * - VDD drop at 1.25 times virus power
     - 6.06 mV (0.51%) (run r29)
     - 24 mV (2%)
   * - VSS rise at 1.25 times virus power
     - 5.31 mV (0.44%) (run r29)
     - 24 mV (2%)
   * - worst clock buffer or clock gate at 1.25 times virus power, drop and
       rise together
     - 11.27 mV (0.94%) at ``clkbuf_7_126_0_clk_core_regs`` (run r29)
     - 18 mV (1.5%)
   * - the same over the virus's search window (120 to 240 us)
     - 58.97 mW, 13.92 mV at ``clkbuf_7_126_0_clk_core_regs`` (run r29)
     - 18 mV (1.5%), goal 16.2 mV
   * - fast corner (1.32 V), whole run: power, worst clock cell
     - 52.73 mW, 12.45 mV (run r29)
     - 18 mV (1.5%)
   * - ``test_mode`` run's search (40 to 180 us): power, worst clock cell
     - 74.94 mW, 17.24 mV (run r29)
     - 18 mV (1.5%)

These are the figures of run r29's database, from which release 1.4's
hand-off views come. Release 1.3's hand-off views came from run r22 at
55.77 mW, with 14.26 mV at the worst clock cell.

The hand-off's ``ir_figures.txt`` holds the last three rows with the ten
worst clock cells. The board should hold each core rail within the kit's
1.08 V to 1.32 V at the pads, because the drop above comes on top of it.


Reserved square
===============

The core's northeast corner holds a square of 300 um x 300 um, from
(1,874.88, 1,873.50) to (2,174.88, 2,173.50) um in die coordinates. The
database has a placement blockage and routing obstructions on Metal1 to
Metal5 over it, so it has no rows, cells, macros, fill cells or signal
wires, and the density fill of the GDS leaves it empty. Only the TopMetal1
and TopMetal2 core grid crosses it.

The specification keeps the square for the next revision's process monitor.
A monitor up to that size can be built on Metal1 to Metal5 and fed from the
grid above through via stacks, without moving anything else. The pads
nearest the square are I/O supply pads, so a monitor with a pin of its own
needs a change to the pad ring, and its signals must reach the core from the
square's west or south edge. ``u_state1`` lies on the east edge just below
the square and ``u_state0`` on the north edge to its west.


Known limits
============

Releases 1.2, 1.3 and 1.4 are not signed off, each being open on
``mutants`` alone. What stands open is listed in
``signoff/pending``, and the README gives the figures against the targets.

At 8 lanes the specification allows one decimation, D = 6, which gives
10 MS/s from a 60 MS/s ADC (5 Mchip/s). A smaller D overruns the capture
ring during the search, and a larger D makes the search end after the
200 us shortest slot. The ADC must therefore run at 60 MS/s with
``adc_valid`` high for the search time to hold.

The kit ships the SRAMs' fast view only at 1.32 V and -55 C, so the fast
corner (1.32 V, -40 C) times the SRAMs with that view beside the cells' and
pads' -40 C views. Fast-corner figures of paths into and out of the SRAMs
are therefore estimates, as is the fast Liberty model of the chip.

Each row of ``signoff/pending`` means the following for integration.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Key
     - Meaning
   * - ``rdm_chip:mutants``
     - the testbench misses seven mutants of the gated RTL's draw. The
       project's own proofs show five of them equivalent to the RTL. One
       (14) changes a RECORD3 read soon after a push into an empty queue,
       which the testbench does not check (review row CG5), and one (21)
       is unresolved. The mutants change copies of the RTL, not the chip,
       so none affects the views.
   * - ``clock_skew_insertion``
     - on the gated chip of run r56 the core clock's skew is 1.225 ns
       against 0.6 ns, with 3.281 ns of insertion, and two state SRAMs'
       read registers lie up to 0.71 ns from their SRAM's clock pin
       against 0.5 ns. A block boundary timed from the views sees the
       latest registers up to 1.4 ns after the earliest ones.

The GDS of every release up to 1.4.2 breaks the kit's recommended rule
TM2.bR (``rdm_chip:drc:rule/TM2.bR``) twice, along the core ring's south
and north sides, where the VDD and VSS lines of TopMetal2, each 10 um wide,
run 3 um apart over the whole side against the rule's 5 um. Every release
drew the ring with the same power grid script. On release 1.4.2's outline
(1,815 um core, 2,535 um die) the inner lines run 1,847 um and the markers
lie at (1,267.44, 345.38) and (1,267.44, 2,191.00) um in die coordinates.
The releases' sign-off did not show them, since the kit's deck misses a
pair of two wide lines. Main's power grid draws the ring's nets 5 um
apart, and no release carries that yet.

Release 1.4.2 can lose one slot's window after a front-end reset. A slot
strobe that rises within about 60 ns after the write that clears
CTRL.fe_reset, and falls before the adc_clk side leaves the reset, is
counted on the core clock side alone. The next accepted strobe, 120 to 250
ns later, then gets no window, and its slot is never searched or tracked.
With release 1.4.2 the host should clear CTRL.fe_reset at least 100 ns
away from any slot strobe. Main's RTL mends the count (review row MK6),
but no release carries the mend yet.

Up to release 1.2, a search start and a search abort that reached the
search in the same cycle started a search that no slot owned. After a slot
strobe at the start edge the next slot's search then ended late and its
ring overran, and after a BIST start STATUS bit 3 stayed set with the lane
clock running. Release 1.3 masked the start with the abort at the search's
input, as one ``sg13g2_nor2b_1`` added to release 1.2's routed database.
The RTL now contains the mask, so it is synthesized with the rest of the
chip. The abort wins and the search does not run. STATUS bit 3
stays 0, no search writes SUMS, PEAK and SEARCH_CYCLES keep their values,
and the next slot's search starts as soon as its own window is complete.
The interface specification gives every outcome around a search's start
and done (section Search against slot strobes and the BIST hold), and the
testbench's run ``bist_search_abort`` sweeps a slot strobe and a BIST
start, over SPI and from the pin, across the start edge. The host
precautions given for release 1.2 are not needed from release 1.3 on.

The slot field of SLOT reads 511 after ``rst_n`` and until the first
accepted slot strobe, which selects slot 0. Earlier editions of the
interface specification gave its reset value as 0, which contradicted the
rule that the first slot after ``rst_n`` is slot 0. The register map now
gives 0x1FF, and the testbench checks it after ``rst_n``. Host software
must not take a SLOT value read before the first slot as a slot number.


Hand-off
========

``make handoff`` writes the views into ``build/handoff`` (or
``HANDOFF_DIR``) from the final database, its filled GDS and sign-off's
extraction, and then reads every view back in a fresh tool session. The
Liberty models are written one corner a session, with only that corner's
libraries loaded and its SPEF read, because a model written with several
corners loaded takes the slow corner's delays into the fast one. They are
written without the board's driving cell, whose delay would otherwise sit
in every input arc.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``rdm_chip.gds``
     - full chip with pad ring, bond pads, seal ring and fill
   * - ``rdm_chip.lef``
     - abstract of the chip, with the bond pads as pins on TopMetal2
   * - ``rdm_chip_slow_1p08V_125C.lib``, ``rdm_chip_typ_1p20V_25C.lib``,
       ``rdm_chip_fast_1p32V_m40C.lib``
     - timing model of the chip at each sign-off corner, mode func
   * - ``rdm_chip.v``
     - final Verilog netlist with scan chains, pads and SRAM macros,
       without supply pins, fill, pad fillers, corners or bond pads
   * - ``rdm_chip_power.v``
     - the same netlist with supply pins and every physical cell
   * - ``rdm_chip_slow_1p08V_125C.spef``, ``rdm_chip_typ_1p20V_25C.spef``,
       ``rdm_chip_fast_1p32V_m40C.spef``
     - sign-off's extracted parasitics of the final layout at each corner
   * - ``rdm_chip_func.sdc``, ``rdm_chip_bist.sdc``, ``rdm_chip_shift.sdc``
     - one constraint set per mode
   * - ``rdm_chip_common.sdc``, ``rdm_chip_board.sdc``
     - clocks, interfaces and board conditions that the mode files read
   * - ``rdm_chip_pinout.csv``
     - each pad with its port, direction, side, bond pad centre in
       micrometres and pad cell
   * - ``ir_figures.txt``
     - static IR drop per rail and at the worst clock buffers and gates,
       under the virus workload scaled to 1.25 times its power
   * - ``MANIFEST.txt``
     - the git commit, and each file's size, SHA-256 and the command that
       wrote it

Sign-off's own IR summary files are copied beside them if its IR folder
holds any. The reading checks are:

- the abstract and each netlist in OpenROAD, on the kit's LEFs, with every
  port a pin of the abstract,
- each corner's Liberty with the netlist, the corner's SPEF and each mode's
  constraints in OpenSTA, where the model's pins must be the netlist's
  ports, the worst paths are reported, and the unannotated drivers are
  counted (dummy clock loads drive no net, and the ports reach their pads
  through the bond pads without a wire, so neither kind has parasitics),
- the GDS in KLayout, whose only top cell is ``rdm_chip``, with a bounding
  box equal to the die and a seal ring.

``make handoff-bad`` shows the Liberty check failing on a truncated model.
The Makefile builds every view from a clean checkout with the installed
tools. Measured figures (timing in each mode and corner, IR drop, clock skew
and insertion, area and utilization) are in the README and the run records,
together with what was not run and which figures are estimates.
