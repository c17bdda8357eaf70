=============================
ilmenau-rdm integration notes
=============================

ilmenau-rdm is handed over as a complete chip, a square die of about
2.5 mm with its own pad ring, seal ring and fill, built flat in IHP SG13G2.
The pins, registers and the outcome of every host request are specified in
the interface specification of ilmenau-rdm. These notes cover what a board
or package designer and the host software need besides that.


Pinout
======

There are 17 pads on each side. West and east are listed from south to
north, south and north from west to east.

.. list-table::
   :header-rows: 1
   :widths: 6 23 23 24 24

   * - Slot
     - West
     - South
     - East
     - North
   * - 1
     - ``adc_clk``
     - ``adc_data[12]``
     - ``scan_in[0]``
     - IOVDD
   * - 2
     - ``adc_valid``
     - ``adc_data[13]``
     - ``scan_in[1]``
     - VDD
   * - 3
     - ``adc_data[0]``
     - ``adc_data[14]``
     - VDD
     - VSS
   * - 4
     - ``adc_data[1]``
     - ``adc_data[15]``
     - VSS
     - IOVDD
   * - 5
     - ``adc_data[2]``
     - ``adc_data[16]``
     - ``scan_in[2]``
     - ``spi_sclk``
   * - 6
     - ``adc_data[3]``
     - ``adc_data[17]``
     - ``scan_in[3]``
     - ``spi_cs_n``
   * - 7
     - ``adc_data[4]``
     - VDD
     - ``scan_en``
     - ``spi_mosi``
   * - 8
     - ``adc_data[5]``
     - VSS
     - ``test_mode``
     - ``spi_miso``
   * - 9
     - VDD
     - IOVSS
     - ``clk``
     - IOVDD
   * - 10
     - VSS
     - VDD
     - ``rst_n``
     - ``spi_irq``
   * - 11
     - ``adc_data[6]``
     - VSS
     - IOVDD
     - ``slot_strobe``
   * - 12
     - ``adc_data[7]``
     - ``adc_data[18]``
     - ``scan_out[0]``
     - ``frame_strobe``
   * - 13
     - ``adc_data[8]``
     - ``adc_data[19]``
     - ``scan_out[1]``
     - ``epoch_strobe``
   * - 14
     - ``adc_data[9]``
     - ``adc_data[20]``
     - ``scan_out[2]``
     - IOVDD
   * - 15
     - ``adc_data[10]``
     - ``adc_data[21]``
     - ``scan_out[3]``
     - IOVSS
   * - 16
     - ``adc_data[11]``
     - ``adc_data[22]``
     - ``bist_done``
     - IOVSS
   * - 17
     - IOVSS
     - ``adc_data[23]``
     - ``bist_fail``
     - IOVSS

``adc_clk`` sits on the west pad nearest the southwest corner, where the
capture registers are. The north side ends in supply pads at the northeast
corner, which is kept free for a process monitor in the next revision.
The pad order is set by the flow's pad-ring script, and the hand-off pinout
lists it.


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

All signal pads are the kit's standard cells: sg13g2_IOPadIn for inputs,
sg13g2_IOPadOut4mA for outputs and sg13g2_IOPadTriOut4mA for ``spi_miso``.
Signal levels are therefore those of the IOVDD rail. The driver and load
assumed at the pins are set in the common constraints. ``rst_n`` must be held
low until both supplies are stable and ``clk`` runs.


Clocks and resets
=================

``clk`` (120 MHz), ``adc_clk`` (60 MHz, forwarded by the ADC with its data)
and ``spi_sclk`` (25 MHz at most) need no phase or frequency relation to one
another. ``clk`` must run whenever the chip is out of reset. ``adc_clk`` may
stop, in which case samples simply stop arriving. ``spi_sclk`` runs only
inside frames and is low when idle.

``rst_n`` is asserted asynchronously and takes effect at once. Its release is
synchronized in each clock domain, so the adc_clk side leaves reset only
after two adc_clk edges. The host must keep ``spi_cs_n`` high while
``rst_n`` is low. The front end and the datapath can also be reset alone
through CTRL, which the interface specification describes with the first
access accepted after each reset.

The strobes are asynchronous and their rising edges count. Strobes meant to
coincide (a frame or epoch strobe with a slot strobe) should leave the
source together, and the interface specification gives the 8 ns by which a
frame strobe may trail. Slots shorter than 200 us leave too little time for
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
   the chip's lane count. The chip has 8 lanes, which allow D = 6 only.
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


Memory BIST
===========

A March C- run tests all nine SRAMs at 120 MHz through their BIST ports,
10 operations per address on 512 addresses. It can be started in two ways:

- over SPI, by writing CTRL with bit 3 set (and the other bits as they
  should stay),
- from a tester, by holding ``test_mode`` low and driving ``scan_in[0]`` low
  and then high. The pin must have been low since reset or since test mode
  was left, so a pin tied high never starts a run.

While the run is busy, strobes are ignored, samples are dropped, and STATE
and SUMS accesses are refused. The end shows on ``bist_done``, STATUS bit 6
and IRQ bit 4, and ``bist_fail`` with BIST_RESULT tells which SRAM failed.
Afterwards every slot must be written again as in the bring-up, and the first
slot strobe starts a slot without a record.


Scan
====

Four scan chains, balanced to within one flop, run from ``scan_in[i]`` to
``scan_out[i]``. For shifting, hold ``test_mode`` and ``scan_en`` high and
``rst_n`` high, and clock ``clk`` at 25 MHz (40 ns). ``test_mode`` puts
``clk`` on every flop, bypasses the reset synchronizers and opens the clock
gates. Shift is the only timed test mode. The chain lengths come with the
hand-off. In functional use ``test_mode`` and ``scan_en`` are tied low, and
``scan_out`` follows the last flop of each chain and carries no meaning.


Hand-off
========

``make handoff`` writes the views into ``build/handoff`` from the final
database and sign-off's extraction. The Liberty models are written one corner
a session, because a model written with several corners loaded takes the
slow corner's delays into the fast one.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``rdm_chip.gds``
     - full chip with pad ring, bond pads, seal ring and fill
   * - ``rdm_chip.lef``
     - abstract of the chip
   * - ``rdm_chip_slow_1p08V_125C.lib``, ``rdm_chip_typ_1p20V_25C.lib``, ``rdm_chip_fast_1p32V_m40C.lib``
     - timing model of the chip at each sign-off corner, mode func
   * - ``rdm_chip.v``
     - final Verilog netlist with scan chains, pads and SRAM macros
   * - ``slow_1p08V_125C.spef``, ``typ_1p20V_25C.spef``, ``fast_1p32V_m40C.spef``
     - extracted parasitics of the final layout at each corner
   * - ``rdm_chip_func.sdc``, ``rdm_chip_bist.sdc``, ``rdm_chip_shift.sdc``
     - one constraint set per mode
   * - ``rdm_chip_pinout.csv``
     - each port with its direction, pad instance, pad cell and bond pad
       centre in micrometres
   * - ``ir_figures.txt``
     - static IR drop per rail and at the worst clock buffer or gate, under
       the virus workload scaled to 1.25 times its power

The Makefile builds every view from a clean checkout with the installed
tools. Measured figures (timing in each mode and corner, IR drop, clock skew
and insertion, area and utilization) are in the README and the run records,
together with what was not run and which figures are estimates.
