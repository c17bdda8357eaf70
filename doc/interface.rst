===================================
ilmenau-rdm interface specification
===================================

The host sees ilmenau-rdm through four groups of pins: the ADC port, the SPI
target with its interrupt, three strobes that mark slots, frames and epochs,
and the clock, reset and test pins. Everything the host configures or reads
sits behind the SPI target in one 16-bit word address space of 32-bit
registers. The internal operation is described in the ilmenau-rdm
specification.


Ports
=====

Every signal passes a kit pad cell. Timing is given at the pad, against the
named clock at its own pad.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 24 41

   * - Port
     - Dir
     - Side
     - Pad cell
     - Timing
   * - ``adc_clk``
     - in
     - west
     - sg13g2_IOPadIn
     - 60 MHz forwarded clock
   * - ``adc_valid``
     - in
     - west
     - sg13g2_IOPadIn
     - 2.0 ns min, 7.5 ns max after adc_clk rising
   * - ``adc_data[11:0]`` (I)
     - in
     - west
     - sg13g2_IOPadIn
     - as ``adc_valid``
   * - ``adc_data[23:12]`` (Q)
     - in
     - south
     - sg13g2_IOPadIn
     - as ``adc_valid``
   * - ``spi_sclk``
     - in
     - north
     - sg13g2_IOPadIn
     - 25 MHz at most, low when idle
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - sg13g2_IOPadIn
     - 0 ns min, 16 ns max after spi_sclk rising
   * - ``spi_miso``
     - out
     - north
     - sg13g2_IOPadTriOut4mA
     - launched on spi_sclk rising, 0 ns min, 20 ns max, driven only while
       ``spi_cs_n`` is low
   * - ``spi_irq``
     - out
     - north
     - sg13g2_IOPadOut4mA
     - static, registered, active high
   * - ``slot_strobe``, ``frame_strobe``, ``epoch_strobe``
     - in
     - north
     - sg13g2_IOPadIn
     - asynchronous, rising edge counts, high and low 20 ns at least, and
       ``slot_strobe`` high for at least one adc_clk period
   * - ``clk``
     - in
     - east
     - sg13g2_IOPadIn
     - 120 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - east
     - sg13g2_IOPadIn
     - asynchronous, active low, 50 ns at least
   * - ``test_mode``, ``scan_en``
     - in
     - east
     - sg13g2_IOPadIn
     - static, low in functional use
   * - ``scan_in[3:0]``
     - in
     - east
     - sg13g2_IOPadIn
     - shift data against clk in test mode, ``scan_in[0]`` is the
       asynchronous BIST start pin while ``test_mode`` is low
   * - ``scan_out[3:0]``
     - out
     - east
     - sg13g2_IOPadOut4mA
     - shift data against clk in test mode
   * - ``bist_done``, ``bist_fail``
     - out
     - east
     - sg13g2_IOPadOut4mA
     - static, registered, active high

ADC samples are two's complement. A sample is taken at each adc_clk rising
edge at which ``adc_valid`` is high.


SPI target
==========

Frame
-----

The target works in SPI mode 0 with the most significant bit first. The host
drives MOSI, which is sampled on SCLK rising edges, and the target launches
MISO on SCLK rising edges, so the host samples each MISO bit on the rising
edge after the one that launched it. Rising edges are counted from the first
one after ``spi_cs_n`` falls.

.. list-table::
   :header-rows: 1

   * - Rising edges
     - Read (command 0x0B)
     - Write (command 0x02)
   * - 1 to 8
     - command
     - command
   * - 9 to 24
     - address
     - address
   * - 25 to 32
     - dummy bits, ignored
     - data bits 31 to 24
   * - 33 to 56
     - host samples data bits 31 to 8
     - data bits 23 to 0, write performed after edge 56
   * - 57 to 64
     - host samples data bits 7 to 0
     - ignored

Edge 32 of a read launches data bit 31. MISO is 0 during the command,
address and dummy bits, after the last data bit, and throughout a frame with
any other command, which does nothing. Bits after the end of a frame are
ignored.

A read is performed once its address is complete (edge 24) and a write once
its data is complete (edge 56). A frame that ends earlier does nothing. A
read whose ``spi_cs_n`` stays low for 40 ns after edge 24 is performed even
if the frame then ends early, so such a read of RECORD3 still pops the
queue.

Host timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Value
   * - SCLK frequency
     - 25 MHz at most
   * - ``spi_cs_n`` and ``spi_mosi`` change after a rising edge
     - 0 ns at the earliest, settled by 16 ns
   * - ``spi_cs_n`` low before the first rising edge
     - 24 ns at least
   * - ``spi_miso`` valid after its launching edge
     - 20 ns at most
   * - ``spi_cs_n`` low after the last rising edge of a write
     - 20 ns at least
   * - ``spi_cs_n`` high between frames
     - 50 ns at least
   * - ``spi_cs_n`` while ``rst_n`` is low
     - high

A frame may start as soon as ``rst_n`` is high. The core answers a read
within the 8 dummy bits at any SCLK frequency up to 25 MHz. If the host
breaks these rules, a read can return 0xFFFF_FFFF.


Register map
============

Addresses are 16-bit word addresses and data is 32 bits. Unknown addresses
read 0 and ignore writes, and writes to read-only registers are ignored.
Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x5244_4D01
     - chip identifier
   * - 0x0001
     - CTRL
     - RW
     - 0
     - [0] enable, [1] fe_reset, [2] dp_reset, [3] bist_start (write 1
       starts a run, reads 0)
   * - 0x0002
     - DECIM
     - RW
     - 4
     - [3:0] decimation D (0 acts as 1)
   * - 0x0003
     - NSLOTS
     - RW
     - 512
     - [9:0] slots per frame, 0 or above 512 act as 512
   * - 0x0004
     - STATUS
     - RO
     -
     - [2:0] record queue count, [3] search busy, [4] tracking, [5] BIST
       busy, [6] BIST done, [7] BIST fail, [8] an enabled slot is active,
       [9] datapath in reset, [10] front end in reset
   * - 0x0005
     - IRQ_STATUS
     - W1C
     - 0
     - [0] record pushed, [1] record dropped, [2] ring overrun, [3] search
       done, [4] BIST done, [5] access refused, [6] ADC FIFO overflow
   * - 0x0006
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x0007
     - SLOT
     - RO
     - 0x1FF
     - [8:0] current slot, [31:16] epoch counter, which counts every
       accepted epoch strobe at the edge that sees it. The slot field reads
       511 until the first accepted slot strobe, which selects slot 0.
   * - 0x0008
     - SWAP_CYCLES
     - RO
     - 0
     - [3:0] last swap, [7:4] largest since ``rst_n``
   * - 0x0009
     - SEARCH_CYCLES
     - RO
     - 0
     - [15:0] last search, [31:16] largest since ``rst_n``, both saturating
       at 0xFFFF
   * - 0x000A
     - PEAK
     - RO
     - 0
     - [7:0] hypothesis of the last peak, [30:8] its sum
   * - 0x000B
     - BIST_RESULT
     - RO
     - 0
     - [8:0] fail bit per SRAM: state0 to state3, ring0 to ring3, sums
   * - 0x000C
     - WINDOW
     - RO
     - 0
     - [11:0] ring index of the last window's sample 0, [31:16]
       ``adc_count`` of its first ADC sample (the slot strobe's mark).
       From a slot's restore until its mark arrives, [11:0] holds the
       ring's write index at the restore (where an enabled slot's
       protection starts), and [31:16] still holds the last window's count.
       The mark of an accepted slot strobe updates both fields when it
       arrives, a disabled slot's too, unless a later strobe has been
       accepted by then.
   * - 0x0010 to 0x0013
     - RECORD0 to RECORD3
     - RO
     - 0
     - words 0 to 3 of the oldest record, reading RECORD3 pops it
   * - 0x1000 to 0x1FFF
     - STATE
     - RW
     -
     - slot s, group g, half h at 0x1000 + 8s + 2g + h (h = 0 is bits 31:0)
   * - 0x2000 to 0x20FF
     - SUMS
     - RO
     -
     - sum of hypothesis h at 0x2000 + h, as last written by a search

A CTRL write sets all four bits at once, so the host writes back the bits it
wants to keep. SWAP_CYCLES counts from the edge at which the synchronized
slot strobe is seen to the first restored loop update (6, or 7 when an SPI
access pushed the swap). SEARCH_CYCLES counts from the same edge to the
search's done. A search that is stopped, or whose done falls on the edge at
which the next slot strobe is seen, leaves it unchanged.

A STATE write changes only its 32-bit half of the 64-bit word. A STATE read
returns the SRAM copy, which for the active slot is the state saved when it
last ended (groups 0 to 2) and the configuration as the host wrote it
(group 3). SUMS words hold the 23-bit sums zero-extended. A search writes
word h at the end of the pass that holds hypothesis h, so after a stopped
search SUMS holds the words that search wrote and the earlier contents
elsewhere. A search that does not run writes none.

STATE and SUMS accesses while the BIST hold is up, and SUMS accesses while
the datapath is in reset, are refused. A read returns 0, a write is dropped,
and IRQ bit 5 is set. Every other register stays readable then.


Slot state
==========

Each slot has 256 bits in four 64-bit groups. Groups 0 to 2 are loop state,
restored at the slot's start and written back at its end if its slot_enable
was 1. Group 3 is the configuration, which only the host writes.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 60

   * - Group
     - Bits
     - Field
     - Meaning
   * - 0
     - [31:0]
     - nco_phase
     - carrier NCO phase, 2^32 per cycle
   * - 0
     - [63:32]
     - f
     - carrier frequency integrator, 2^-32 cycle per decimated sample
   * - 1
     - [31:0]
     - code_start
     - code phase at window sample 0, 2^24 per chip
   * - 1
     - [63:32]
     - code_rate
     - code phase step per sample, nominally 0x0080_0000
   * - 2
     - [15:0]
     - lock_count
     - consecutive blocks that passed the lock test
   * - 2
     - [16]
     - locked
     - lock_count is 8 or more
   * - 2
     - [17]
     - acquired
     - a search result has been applied
   * - 2
     - [25:18]
     - peak_hyp
     - hypothesis of the last search peak
   * - 2
     - [47:32]
     - blocks
     - 64-chip blocks tracked, saturating
   * - 3
     - [8:0]
     - pn_seed
     - preamble LFSR seed (0 acts as 1)
   * - 3
     - [9]
     - slot_enable
     - the slot runs and makes records
   * - 3
     - [10]
     - search_enable
     - the slot searches before it tracks
   * - 3
     - [14:11], [18:15], [22:19], [26:23]
     - kp_c, ki_c, kd, kr
     - loop gains as right shifts

Other bits are 0 and are written back as 0. A new spacecraft is usually set
up with its expected Doppler in f, a code_rate of 0x0080_0000, zero in the
other loop fields, and search_enable set.


Measurement records
===================

A record is pushed at edge 1 of every swap that ends a slot whose
slot_enable was 1. The queue holds four records.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Word
     - Bits
     - Field
   * - 0
     - [8:0]
     - slot
   * - 0
     - [31:16]
     - epoch in which the slot started
   * - 1
     - [31:0]
     - code_start
   * - 2
     - [31:0]
     - f
   * - 3
     - [7:0]
     - peak_hyp
   * - 3
     - [8]
     - searched (a search finished in this slot)
   * - 3
     - [9]
     - search late (the slot ended before its search finished)
   * - 3
     - [10]
     - locked
   * - 3
     - [11]
     - a ring overrun occurred during the slot
   * - 3
     - [12]
     - an ADC FIFO overflow occurred during the slot
   * - 3
     - [31:16]
     - blocks

Words 1 and 3 come from the state that the swap writes back. The range
follows from code_start, since the preamble begins (2^32 - code_start) / 2^24
chips after window sample 0. For example, a peak at offset 10 half-chips sets
code_start to 0xFB00_0000, five chips. After tracking, the error of
code_start, and so of the range, is the code loop's phase error less N
times the code rate's error, so it grows with the slot's length (up to 0.6
chip after 26,700 samples and 0.9 chip after 80,000 with kd 8 and kr 12).
The specification's Tracking loops section gives the reason. The Doppler is f x f_s / 2^32 with f
taken as signed and f_s = 60 MHz / D, so f = 0x0080_0000 at D = 4 is
29.3 kHz.

Window sample 0 begins with the ADC sample taken at the second adc_clk
rising edge after the slot strobe's rise at its pin, or at the third when the
rise falls within the synchronizer's aperture. If ``adc_valid`` is low at
that edge, or the FIFO is full, it begins with the next sample that is kept.
The delay from the strobe to the preamble is therefore the code delay above
plus one to two adc_clk periods (16.7 to 33.3 ns), or up to three in the
aperture case. Equal delays give equal ranges whatever the phase of the
decimator was before the strobe.

The host reads a record as RECORD0 to RECORD3 in that order, and only after
STATUS shows a count of at least one. A push never changes the oldest
record, so the four reads return one record. Reads of an empty queue return
0, and reading RECORD3 then pops nothing.


Interrupt
=========

``spi_irq`` is the registered OR of IRQ_STATUS and IRQ_ENABLE, bit by bit.
A status bit is set by its event whether or not it is enabled, and cleared
by writing 1 to it. An event in the same cycle as the clear keeps the bit
set.


Colliding requests
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - SPI state access and a swap at the state SRAMs
     - The swap has priority. An SPI access already issued finishes in its
       own cycle and, when the ended slot is written back, pushes the swap
       by one cycle (SWAP_CYCLES 7). A later one waits for the swap's
       write-back and read. The SPI access
       is never lost.
   * - SPI read of a slot that is being written back
     - The read returns the value from before or after the write-back,
       depending on which reached the SRAM first, never a mixture of the
       two within a 32-bit half.
   * - SPI write to the next slot during its swap
     - A write that reaches the SRAM before the swap's read is restored, a
       later one takes effect at the slot's next swap.
   * - SPI write to the active slot's group 3
     - Survives the swap, because the write-back masks group 3, and takes
       effect when the slot is next restored.
   * - SPI write to the active slot's groups 0 to 2
     - Overwritten by the write-back at the slot's end, unless the slot is
       disabled (slot_enable 0 when it was restored).
   * - Search, tracking and sample writes at the capture ring
     - A fixed schedule serves them in a fixed order, with the search read
       in phase 0, the tracking read in phase 1 and writes in phases 2
       and 3. Readers
       only read committed samples.
   * - SPI read of SUMS during a search
     - Returns the word from the last or the running search, whichever was
       written last. The read waits for at most one result write.
   * - BIST hold against everything
     - Strobes are ignored, SPI STATE and SUMS accesses are refused (IRQ
       bit 5), arriving samples are dropped without an overrun, and a
       running search or slot is dropped without a write-back or record.
       A swap that the hold stops after edge 1 has already written back and
       pushed the ended slot, and the slot counter then takes the chosen
       slot. Afterwards the SRAM contents are lost and there is no active
       slot. Records already queued stay.
   * - Frame and slot strobes together
     - A frame strobe counts for the next slot strobe to arrive at the pins,
       or for the last one if that arrived at most 8 ns earlier, and that
       slot is then slot 0. Between 8 ns and two clk periods (16.7 ns)
       either can happen.
   * - Frame strobe alone
     - Sets a pending flag, which the next slot strobe uses and clears.
       Several frame strobes count as one.
   * - Slot strobe during a swap
     - Lost. A slot strobe is accepted only between swaps, so one seen
       during a swap starts no swap and does not advance the slot counter.
       Counting from the edge that saw the swap's own strobe, a strobe seen
       at edge 6 or later is accepted, or at edge 7 or later when an SPI
       access pushed the swap, and one seen earlier is lost.
   * - Epoch and slot strobes together
     - An epoch strobe counts for the slot started by the next slot strobe
       to arrive, or by the last one if that arrived at most 8 ns
       earlier. Between 8 ns and two clk periods (16.7 ns) either can
       happen.
   * - Record pushed to a full queue
     - The new record is dropped and IRQ bit 1 is set, not bit 0. A pop in
       the same cycle frees its entry first, so the push is then accepted.
   * - Ring overrun
     - The arriving sample is dropped, IRQ bit 2 is set and the active
       slot's record has bit 11 set.
   * - RECORD3 read on an empty queue
     - Returns 0 and pops nothing.
   * - CTRL.enable cleared during a slot
     - The active slot keeps tracking, and strobes are ignored until enable
       is set again. The slot counter does not advance meanwhile.
   * - BIST start while BIST is busy
     - Ignored.

Search against slot strobes and the BIST hold
---------------------------------------------

A search belongs to the slot that started it. The sequencer starts it from
a register one cycle after the last of the window's 575 samples is
committed, and it runs until its done. An accepted slot strobe and the rise
of the BIST hold end the slot and stop the search at the edge at which they
are seen. Such a stop, seen in the cycle in which the start reaches the
search, masks the start, so the search does not run and sees only the stop.
A search therefore never outlives its slot, STATUS bit 3 is set only while
the active slot's own search runs, and the next slot's search starts as
soon as its own window is complete.

Done sets IRQ bit 3 and updates PEAK and SEARCH_CYCLES, except as in the
table below. Seven edges after done, tracking restarts from window sample 0
with the search result applied, and a slot strobe seen at that edge or later
writes back a state and a record that include the result. In the table, an
event at done is seen at the edge that raises done, and later edges are
counted from that one.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Slot strobe at the search's start
     - The search does not run. STATUS bit 3 stays 0, no SUMS word is
       written, and IRQ bit 3, PEAK and SEARCH_CYCLES keep their values.
       The ended slot's record has bit 8 clear and bit 9 set, as for a
       strobe during the search, and the next slot's search is not delayed.
   * - BIST hold rising at the search's start
     - The search does not run, and the slot is dropped without a record as
       for any BIST start. STATUS bit 3 stays 0 during and after the BIST,
       and IRQ bit 3, PEAK and SEARCH_CYCLES keep their values.
   * - Slot strobe and BIST hold rising at the same edge
     - The hold wins. The strobe is ignored and is not served after the
       hold drops, and the slot is dropped without a record.
   * - Slot strobe one edge before done, as the last sum is written
     - The search stops without done. All 256 SUMS words hold this search's
       sums, IRQ bit 3, PEAK and SEARCH_CYCLES are unchanged, and the
       record has bit 8 clear and bit 9 set.
   * - BIST hold rising one edge before done
     - The search stops without done, its last sum is not written, and the
       slot is dropped without a record.
   * - Slot strobe at done
     - The search counts as finished. IRQ bit 3 is set and PEAK is
       updated, but SEARCH_CYCLES keeps its values. The record has bit 8
       set, bit 9 clear and the search's peak_hyp. Its loop fields, and
       the state written back, are the tracking checkpoint without the
       search result.
   * - Slot strobe 1 to 4 edges after done
     - As at done, except that SEARCH_CYCLES is updated.
   * - Slot strobe 5 or 6 edges after done
     - As 1 to 4 edges after done, except that the loop fields in the
       record and in the state written back are those restored at the
       slot's start. The loops are being loaded again for the restart, so
       the tracking done during the search is lost.
   * - Slot strobe 7 or more edges after done
     - The search counts as finished and SEARCH_CYCLES is updated. The
       record and the state written back include the search result.
   * - BIST hold rising at done or later
     - IRQ bit 3, PEAK and SEARCH_CYCLES are updated, and the slot is
       dropped without a record.

A search can't start in the first cycle after ``rst_n``, CTRL.dp_reset or
the BIST hold ends, because it needs an accepted slot strobe, a swap and a
complete window first. A strobe or a hold rising there meets an idle search
and changes nothing in it. CTRL.dp_reset set while a search runs, or in the
cycle in which one starts, stops it at once without done. A start that
reaches the search while the datapath is in reset is lost, STATUS bit 3
stays 0, and the slot is dropped as given under Resets.


Resets
======

No port accepts a transfer while the logic behind it is in reset. SRAM
contents are never cleared by a reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - Everything is reset, CTRL and the interrupt registers included. The
       host keeps ``spi_cs_n`` high. Strobes and ADC samples are ignored.
     - An SPI frame may start at once. ADC samples are taken from the
       first adc_clk edge after the adc_clk-domain reset releases. CTRL.enable
       is 0, so strobes wait for the host. The first slot is slot 0 with no
       write-back and no record.
   * - CTRL.fe_reset
     - The front end is held on both clocks: ADC samples are dropped
       without an overflow flag, the decimator and ``adc_count`` are
       cleared, and the ring receives nothing. A slot strobe in that time
       makes no mark of its own. STATUS bit 10 is set.
     - The first sample taken is the one at the first adc_clk edge after
       the adc_clk-domain reset releases. It carries a mark and starts the
       first decimated sample, which has ``adc_count`` 0, so a slot whose
       strobe came during the reset, or up to about 60 ns after its
       release, has its window sample 0 there.
   * - CTRL.dp_reset
     - The NCO, ring, search, lanes and tracking are held. The active slot
       is dropped without a write-back or record, and its SRAM words stay
       as they were. A slot strobe seen at the edge of the write or the
       next one is still accepted, and its swap writes back and records the
       ended slot with the state frozen at its edge 0 and the slot counter
       takes the chosen slot, as does a swap past edge 1. Strobes are ignored,
       samples are not written, and SUMS accesses are refused. STATE
       accesses and the registers keep working. STATUS bit 9 is set.
     - The first decimated sample after the release is written at ring
       index 0. A SUMS access seen in the first cycle after the release is
       served. The next slot strobe swaps with no write-back.
   * - ``spi_cs_n`` high
     - The SPI bit counter, shift registers and request are cleared. MISO
       is high impedance.
     - Every frame starts from this reset. A request still held in the
       core is answered and cleared as usual.
   * - BIST hold (not a reset)
     - As in the table above.
     - A STATE or SUMS access or a strobe seen in the first cycle after the
       hold drops is served. The first swap makes no write-back.

The host can always clear CTRL.fe_reset and CTRL.dp_reset, because CTRL
lives in the core domain that only ``rst_n`` resets.
