==========================
ilmenau-rdm design review
==========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets from the kit's
LEF, Liberty and datasheet files. Only faults that could be shown with a
failing case were reported. The specification contains every fix below.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ``reset_sync`` on spi_sclk needs two SCLK edges to release, so the
       first transfer after ``rst_n`` loses its first two command bits, and
       every transfer would if ``spi_cs_n`` reset went through it.
     - serious
     - No synchronizer on spi_sclk. The shift logic clears asynchronously
       while ``spi_cs_n`` is high, timed as recovery. The host keeps
       ``spi_cs_n`` high during ``rst_n``.
     - the reset run (first frame after ``rst_n``) and back-to-back frames,
       bit-exact
   * - R2
     - With a request toggle cleared by ``spi_cs_n``, read X then read Y
       gives a spurious request at the CS rise, and Y can return X's data.
       Clear-on-read registers lose entries.
     - serious
     - Four-phase level handshake, command and address sampled on the
       synchronized rise only, ``spi_cs_n`` high at least 50 ns.
     - back-to-back reads of different addresses at the minimum CS high
       time, record and IRQ reads with no lost or repeated entry
   * - R3
     - The next slot was read at edge 1 before the write-back, so a one-slot
       frame restored state one slot old and its loops never carried over.
       The write-back also overwrote host configuration writes.
     - serious
     - Write-back at edge 1 with group 3 masked by A_BM, read at edge 2,
       loops live at edge 6, 7 allowed.
     - the one-slot frame run, the active-slot configuration write,
       ``swap_cycles`` at most 7 in every run
   * - R4
     - Frame and slot strobes meant to coincide resolve a cycle apart in
       their synchronizers, so a few percent of frames restore slot 1's
       state into slot 0 and corrupt it at write-back.
     - serious
     - One-cycle coincidence window, next slot chosen at edge 1, strobes
       bounded in the specification.
     - the coinciding-strobes run, both orders, 0 and 1 cycle apart
   * - R5
     - The SRAM supply pins are upright Metal4 bars. On the rotated
       ``u_ring2``, ``u_ring3`` and ``u_state1`` they run parallel to
       horizontal Metal5, so those macros would be unfed.
     - serious
     - A macro grid of vertical TopMetal1 straps with via stacks for the
       rotated macros.
     - grid and macro checks of the first routed sign-off run, floorplan
       check naming every SRAM supply pin
   * - R6
     - Full integration at 64 offsets needs 575 samples. At D = 14 window
       plus search took 24,292 cycles, over 24,000, and the lower rate bound
       was misstated.
     - serious
     - Bin-minor hypotheses, 575-sample window, D from 3 to 13 at 16 lanes
       (D = 6 at the 8 lanes that the cell count chose), both bounds as
       functions of ``LANES``, ``search_cycles`` from the
       strobe at the pin.
     - the slowest-decimation search run, the fastest-decimation run, the
       beyond-the-bound run that must report the overrun
   * - R7
     - An SPI-started BIST during tracking changes A_BIST_EN beside a ring
       access most of the time, which the datasheet forbids and no model or
       timing check would catch.
     - serious
     - A BIST hold that forces A_MEN low in all wrappers, with an idle cycle
       on each side of every A_BIST_EN change.
     - the BIST-during-tracking run with its A_BIST_EN assertion, on RTL and
       on the final netlist
   * - R8
     - Utilization over the core less the reserved square reads 51.6% on
       the outline it produces, easing the 53% that fixes the outline.
     - serious
     - Utilization over the whole core, reserved square included (core near
       1.8 mm).
     - floorplan check at RTL freeze, with its die-area figure
   * - R9
     - The ring's write margin was quoted as twice 20 MS/s, where it is three
       times.
     - minor
     - Corrected.
     - the fastest-decimation run
   * - R10
     - The ADC pads fill most of two sides, so capture registers cannot sit
       at every pad.
     - minor
     - Capture registers and FIFO write side in the southwest corner,
       ``adc_clk`` on the west pad nearest it, long pad wires within about
       5 ns of setup slack.
     - ADC input setup and hold at slow and fast corners in the first routed
       sign-off run
   * - R11
     - ``scan_in[0]`` left high when test mode is left or reset ends would
       start a March.
     - minor
     - The start detector arms only after the pin has been seen low.
     - the BIST pin run
   * - R12
     - MISO was driven while deselected.
     - minor
     - Tri-state pad enabled while ``spi_cs_n`` is low.
     - a testbench assertion that MISO is high impedance whenever
       ``spi_cs_n`` is high
   * - R13
     - Cell estimates were low for the rotator, and the bin rotators fit
       only as shift-and-add.
     - minor
     - Estimates raised, shift-and-add bin rotators.
     - the first synthesis's per-module cell counts, which set ``LANES``
   * - R14
     - A 6.4 ns clock-to-output leaves about 0.9 ns of the cycle for wire and
       skew, so the global 0.6 ns skew limit is not enough on SRAM reads.
     - minor
     - Local skew between each macro and its output register under 0.5 ns,
       register at the macro's pins.
     - SRAM read setup at the slow corner in each routed run, and the skew
       script's macro-to-register figure
   * - R15
     - Field groups far from their users, and a thin insertion budget from
       the east pad.
     - minor
     - Groups assigned to macros by wire length after the first placement,
       one register stage on long state buses, clock trunk planned from the
       east pad to the core centre.
     - the skew and insertion script on each routed run

The first routed run (r12) settled five of these rows. For R5, sign-off's
grid and macro checks passed, with every SRAM supply pin fed, and the
floorplan check names all 27 SRAM supply pins. For R8, the floorplan step
gave 52.93% over the whole core, a 1,815.0 um core and a 2,535.0 um die,
which is the die-area goal. For R10, the ADC inputs met setup and hold at the
slow, typical and fast corners, and none of the run's timing misses involves
them. For R14, the skew script put every SRAM's local skew at 0.429 ns or
less, and the SRAM read paths met setup; the only setup miss is a write data
input. For R15, the insertion delay was 3.277 ns against 3.5, while the core
skew read 0.776 ns against 0.6 and stays open.

One point was raised and not taken. The port timing is quoted against the
clock at the pad, and the limits use pin timing for those ports on purpose,
because the ADC and the SPI host time against the package pins.


Review of the specification
===========================

We then worked cases through the specification as written, with the
interface, the swap schedule and the arithmetic fixed. Five faults could be
shown, and the specification carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A SUMS read at 25 MHz must be acknowledged within 24 core cycles of
       the synchronized request. At 20 lanes a read that meets the 20
       result writes at the end of a pass, if it waits for all of them,
       is acknowledged after about 27 cycles, so the host gets 0xFFFF_FFFF
       as data. At 16 lanes it takes about 23, one cycle inside.
     - minor
     - A host read of the sums waits for at most one result write (the
       lanes hold their sums until written). Every host access must
       acknowledge within 24 cycles.
     - the sums-read run at 25 MHz timed against the end of a pass,
       bit-exact against the model
   * - S2
     - At 8 lanes with the allowed 32-cycle pass overhead, S = 17,440
       cycles. D = 6 gives 16 + 6,912 + 17,440 = 24,368 cycles, over 24,000,
       and D = 5 needs 1,745 free ring positions of 1,473. No decimation
       works.
     - minor
     - The bounds table gives D per ``LANES``. At 8 lanes the pass overhead
       must stay within 20 cycles, and then only D = 6 works. ``LANES``
       must be chosen with D_min no greater than D_max.
     - the first synthesis's cell counts, and the slowest- and
       fastest-decimation runs at the chosen ``LANES``
   * - S3
     - Strobes one clk period apart can be seen two edges apart. A slot
       strobe in a flop's aperture that resolves high is seen at edge 0,
       and a frame strobe 8.33 ns later that resolves low is seen at edge
       2, outside the window. Slot n+1 is restored in place of slot 0, and
       the pending flag makes the next slot 0, so two slots save the wrong
       state.
     - minor
     - A trailing frame (or epoch) strobe counts only within 8 ns of the
       slot strobe, and between 8 ns and one period either outcome is
       allowed. A leading one always counts through the pending flag.
     - the coinciding-strobes run with the frame strobe 8 ns after and 1 us
       before the slot strobe (metastability itself is not simulated)
   * - S4
     - An acknowledge cleared on the request's falling edge sticks high when
       the request falls first. A STATE write with ``spi_cs_n`` high 40 ns
       after edge 56 has its request fall seen about 5 cycles after its
       rise, while a write pushed by a swap completes after about 7. The
       next read then loads the stale held data.
     - serious
     - The acknowledge falls when the access is complete and the
       synchronized request is low (a level, not an edge).
     - a STATE write with the shortest ``spi_cs_n`` hold during a swap,
       followed at the minimum CS high time by a read, bit-exact
   * - S5
     - A host reads RECORD0 on an empty queue and gets 0, a valid word for
       slot 0 in epoch 0. A swap then pushes a record, and RECORD1 to
       RECORD3 return that record and pop it. The host assembles a torn
       record and loses the real word 0.
     - minor
     - The host reads a record only after STATUS shows a count of at least
       one, and a push never changes the oldest record.
     - record reads with a swap between the RECORD0 and RECORD3 reads, with
       the queue empty and with one record

Later work found these, after the review:

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - The first synthesis counted about 1,500 to 1,700 cells a lane and
       about 34,000 outside the lanes, so 8 lanes comes nearest the 33,000
       cell estimate. At 8 lanes a search is 32 passes (16,538 cycles), and
       only D = 6 meets both decimation bounds.
     - minor
     - ``LANES`` is 8 as the cell count asks, and the specification states
       D = 6 as the one supported decimation. No decimation range is left
       for other chip rates.
     - the slowest- and fastest-decimation runs, both at D = 6, and the
       overrun run at D = 5
   * - L2
     - ``scan_in[0]`` is also the asynchronous BIST start pin, so its hold
       check is cut in func and bist. The flow's single SDC then never
       repairs hold from it to chain 0's first flop, and shift mode misses
       hold there by 2.13 ns after global route.
     - serious
     - A hold check on ``scan_in[0]`` in the flow's constraints, so that
       repair after the clock tree covers it.
     - shift-mode hold after the clock tree (run r06 found it)
   * - L3
     - With ``test_mode`` free in the flow, clk reaches the SPI and ADC
       domains through the test clock muxes, and clk launches into
       ``spi_miso`` are timed against spi_sclk. Repair after the clock tree
       chased a -15.2 ns path and did not converge.
     - minor
     - The flow's SDC drops paths between clk and the other two clocks. The
       mode constraints keep the crossings' bounds for sign-off.
     - the clock tree step of run r06

A further reading of the plan against the requirements raised five cases.
Each now has a directed test in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The decimator ran free and the slot strobe reached only clk, so
       window sample 0 sat anywhere within one decimated sample of the
       strobe. With a fixed delay, one slot's range could differ from the
       next by up to D ADC samples (15 m at D = 6), and the host could not
       correct it.
     - serious
     - The slot strobe is also synchronized into adc_clk, marks the sample
       taken there, travels through the FIFO with it and restarts
       decimation. The sequencer takes the window base from the mark.
     - the tracking run's slots with strobes at several decimator phases
       and adc_clk fractions, which must give equal records and a window
       at the stated adc_clk edge
   * - P2
     - The first strobe after ``rst_n``, BIST or a datapath reset could
       write the working registers' reset values over the slot that the
       host had just loaded.
     - serious
     - None needed. The specification already makes that swap write
       nothing back and push no record.
     - first swap after each of the three, with slot 0's state read back
       and the record queue empty
   * - P3
     - A write whose ``spi_cs_n`` rises half an SCLK period after the last
       edge might be lost, or stored as zeros, if chip select cleared the
       request and the shift register before the core sampled them.
     - minor
     - None needed. The holding registers are not cleared by ``spi_cs_n``,
       and a request of 20 ns is always seen by the core's synchronizer.
       Writes still landed at 10 ns and were lost from 5 ns. The host rule
       is now 20 ns (it was 40).
     - writes with ``spi_cs_n`` up 20 ns and 10 ns after the last edge, at
       12 phases against clk
   * - P4
     - A frame strobe that resolves one cycle before the slot strobe would
       miss the one-cycle window, and the frame would run with every slot's
       state shifted by one.
     - serious
     - None needed. A frame strobe seen before the slot strobe sets the
       pending flag, which the next slot strobe uses.
     - frame strobe 0 to 12 ns ahead of the slot strobe in 1 ns steps, and
       one clk period ahead
   * - P5
     - Tracking waited for the search's peak, so search and tracking never
       ran together, and the power workload could not overlap them as the
       requirements ask. No rule said what tracking does during the search.
     - serious
     - Tracking runs from the restored state beside the search. At done the
       tracking unit is frozen, restored again from the held restore words
       with the search result, and restarts at window sample 0. The slot
       timeline is in the specification.
     - the workload run, which must see the search and tracking busy
       together, and a slot ended during its search, whose record must be
       the tracking from its restored state

These cases were worked and hold:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - SPI state read across the dummy bits with a swap collision
     - about 12 of the 24 cycles that the 8 dummy bits at 25 MHz allow
   * - Swap when the same slot follows itself
     - write-back at edge 1, read of the same address at edge 2 (3 and 4
       with a push), so the restore returns the state just saved and the
       host's group 3
   * - ``search_cycles`` at D = 13
     - 23,744 cycles at 16 lanes and 22,115 at 20, with the largest pass
       overhead
   * - Ring margin at D = 3, 16 lanes
     - 1,460 of 1,473 free positions used during the search, and the write
       bandwidth is three times the sample rate
   * - Pad counts
     - 17 pads on every side, 1,360 um of the 1,880 um between the corners
       of a 2.52 mm die
   * - SRAM read path, 512x64 at the slow corner
     - 1.14 ns left for wire and local skew at light load, about 0.9 ns at
       the macro's largest output load

Review of the revised floorplan
===============================

The sequencer band between ``u_state0`` and the ``u_state2``/``u_state3``
pair is closed by macros to the north and south, and routing round the pair
left the electrical misses and the latest clock leaves of runs r12 to r17.
A revised floorplan put ``u_state2`` on the west edge in the northwest
corner, ``u_ring3`` on the south edge, ``u_sums`` on the east edge and
``u_state3`` alone in the core. Before its first run it was reviewed against
the requirements in the same way, by working cases through the revised
floorplan section of the specification and the SRAM LEF files.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FP1
     - ``u_state3`` alone with pins south sends its 348 pins into the open
       area below it, away from the band that ``u_state0``'s pins face, so
       the sequencer can't face both 512x64 pin edges, and the middle pins
       detour about 580 um round the macro's ends.
     - medium
     - A variant with ``u_state3`` flipped to MX, pins north, 540 um below
       ``u_state0`` (``north``), compared beside the planned one
       (``south``) and one shifted west (``staggered``).
     - run r18, state bus routed length over half perimeter
   * - FP2
     - The hand estimate of the drop in the clock-buffer band counts about
       40 via stacks where each net has about 21 over the 785 um band, so
       it reads about 1 mV per rail low.
     - medium
     - None to the grid: the estimate is a cross-check, and sign-off's
       drop analysis, which meshes the real stacks, gives the figures.
     - the IR record of the sign-off run
   * - FP3
     - The tighter lane mesh ends 31 um short of the band where the worst
       clock cells sit.
     - low
     - None: the band's TopMetal1 segments carry about 0.12 mA, about
       0.04 mV.
     - the IR record of the sign-off run
   * - FP4
     - The 40 um channels between the ring banks and between ``u_state0``
       and the reserved square are closed on three sides.
     - low
     - Placement blockages over them in the revised floorplan. The kept
       floorplan has the same channels and routed clean since run r12, so
       they stay open there.
     - run r18 (revised), runs r12 to r19 (kept)
   * - FP5
     - With ``u_sums`` and ``u_state1`` on the east edge, 11 of the 14 east
       signal pads face a macro or the reserved square, so their wires run
       up to about 1,050 um in the pad channel.
     - low
     - None: about 0.05 ns, and the east pads carry the test and clock
       inputs with large margins.
     - run r18 placed timing
   * - FP6
     - The outline and pad sections gave a 2.52 mm die, where the 1,815 um
       core makes it 2,535 um, with 1,895 um between the corner cells.
     - low
     - Corrected in the specification.
     - the floorplan check (die area)
   * - FP7
     - The macro table of the revised section is in core coordinates and
       the grid figures in die coordinates, without saying so.
     - low
     - The revised floorplan was not taken, and the kept section gives no
       macro table.
     - none needed

Run r18 ran the three variants to global route beside the kept floorplan.
None came near it (more wire, 1.7 to 2.6 ns of skew after the tree, setup
missed on the global-route estimate), so the revised floorplan was not
taken and FP1, FP4 and FP5 apply only to its record.

Changes after RTL freeze
========================

The RTL was frozen at run r12. One change was made since, for a timing
miss that sign-off showed and no placement could remove. It went through
the same bench, coverage, mutant and gate-level runs as the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - One write-back flop, ``writeback_q``, selected the write data and
       bit mask of all four state SRAMs, which sit on the north edge, the
       east edge and in the interior, hundreds of micrometres apart. Its
       512 select loads could not be close to all of them, and the path to
       ``u_state0`` ``A_DIN[36]`` missed setup by 0.254 ns at the slow
       corner in run r12.
     - serious
     - One write-back flop for each state SRAM, each selecting only its own
       macro's 128 data and mask bits. The four copies have equal inputs,
       so synthesis is told to keep them.
     - the bench, coverage, mutants and gate-level runs of the next
       sign-off run, and setup at the slow corner in every mode

Review of the search abort change
=================================

A late change to ``rdm_search`` was proposed for a search start and an abort
that reach the search in the same cycle. The sequencer raises
``search_start`` from a register and aborts combinationally with every
accepted slot strobe and with the rise of the BIST hold. In that cycle it has
already left the slot, but the frozen search gives the start priority and
runs a search that no slot owns. The change loads ``!abort`` in place of 1
into ``busy``, ``fetch_active`` and ``stream_active`` in the start branch. On
the routed database it puts an ``sg13g2_nor2b_1`` in front of the D pin of
each of the three flops. The interface specification gets a subsection on the
search against slot strobes and the BIST hold, and a sentence on
SEARCH_CYCLES.

Each case was first worked cycle by cycle on the changed RTL and then
simulated on the whole chip in Verilator. The changed RTL, the frozen RTL and
the alternative (``search_start & ~search_abort`` at the ``u_search``
instance in ``rdm_core``) ran the same scratch run, built on the testbench's
tasks but kept outside the repository. It used one slot with a search at
D = 6 and placed the stopping event by cycle against the search's start
(6,907 cycles after edge 0) or its done (23,439). Every later search was
checked bit for bit against the testbench's model. Run r19's final database
was read in OpenSTA with the flow's extraction, at the slow corner in the
functional mode. Gate-level simulation, equivalence and the change's own
bench were not run.

.. list-table::
   :header-rows: 1
   :widths: 22 36 21 21

   * - Event at the start edge
     - Frozen RTL
     - Changed RTL
     - Alternative
   * - slot strobe
     - the next slot's search ends 33,071 cycles after its strobe, and its
       ring overruns (IRQ bit 2, record bit 11)
     - 23,442 cycles, no overrun
     - same as the changed RTL
   * - BIST hold, from SPI or the pin
     - STATUS bit 3 set during and after the BIST, lane clock enabled in all
       5,128 hold cycles, 56 SUMS writes after the hold
     - STATUS bit 3 clear, lanes not clocked
     - same as the changed RTL

The frozen and the changed RTL differ only in these three runs of 51. The
changed RTL and the alternative gave the same port results in all 51.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 24 22

   * - ID
     - Case and finding
     - Severity
     - Action
     - Covered by
   * - SA1
     - Slot strobe at offsets -4 to +4 around the start edge. With the change
       no search runs and STATUS bit 3 stays clear. The ended slot's record
       has bit 8 clear and bit 9 set. The next slot's search ends 23,442
       cycles after its strobe and matches the model. On the frozen RTL the
       next slot's search waits for the unowned one. The protection then
       holds that slot's window through both searches, so the ring
       overruns as well. The proposal's table leaves the overrun out.
     - serious
     - None to the change.
     - a new run, ``strobe_search_abort``: the slot strobe at -4 to +4
       around the start (a slot of about 7,000 cycles, or ``adc_valid`` low
       for a time after the strobe). It checks STATUS bit 3, the ended
       slot's record, IRQ bit 3 within 24,000 cycles of the next strobe,
       and IRQ bit 2 and record bit 11 clear. It must fail at offset 0 on
       the frozen RTL.
   * - SA2
     - BIST hold rising at -4 to +4 around the start, started over SPI and
       from the pin. The changed RTL is right. On the frozen RTL the
       following slot's search end (23,443 cycles) and record are right as
       well. The only port evidence of the defect is STATUS bit 3, which
       stays set through the BIST and until the next strobe. A run that
       checks only the following slot passes on the frozen RTL.
     - medium
     - ``bist_search_abort`` must read STATUS bit 3 during the March and
       again after ``bist_done``, before the next strobe. It must be seen
       to fail at exactly one offset on the frozen RTL for each start path.
       The March overwrites the state SRAMs, so the slot is configured
       again after it. The following slot's record is pushed by the second
       strobe after the BIST.
     - ``bist_search_abort``
   * - SA3
     - Slot strobe and hold rise in the same cycle, at -2 to +2. The hold
       wins, the strobe's edge is consumed and at offset 0 no search runs,
       as the new table says.
     - none
     - None.
     - a step of ``bist_search_abort`` with the slot strobe at the pin
       start's offset 0, checking that no swap follows the hold (SLOT and
       the queue count)
   * - SA4
     - A stop one edge before done, as the last sum is written. The change
       can't meet this case, because the sequencer starts a search only
       while ``search_busy`` is low, so a start never meets a finish. After
       a strobe there is no done. SUMS word 255 holds this search's sum,
       IRQ bit 3, PEAK and SEARCH_CYCLES are unchanged, and the record has
       bit 8 clear and bit 9 set. After the hold there is no done and the
       last sum is not written. Both rows of the new table hold.
     - none
     - None.
     - a new run, ``search_done_strobes``: the slot strobe from done -2 to
       done +8 and the hold from done -1 to done +1, against every row of
       the table
   * - SA5
     - Slot strobe 5 or 6 edges after done. The second restore reloads the
       checkpoint from the restore words at edge done +6, and tracking with
       the result starts at done +7. A strobe 1 to 4 edges after done
       saves the tracking checkpoint (15 blocks in the simulation). A strobe
       5 or 6 edges after done saves the slot's restored state (0 blocks,
       code_start and f as restored), both in the record and in the state
       written back. A strobe at done +7 saves the state with the result.
       The row "1 to 6 edges after done, as at done" is wrong for 5 and 6.
       The sentence "only a slot that ends after that edge" reads as if a
       strobe at done +7 were left out. The change does not touch this.
     - minor
     - Split the row into 1 to 4 and 5 or 6 edges after done. State that a
       strobe seen 7 or more edges after done writes back the state with
       the result. The proposal's case 6 needs the same correction.
     - ``search_done_strobes``, with record words 1 to 3 and the groups 0
       to 2 read back
   * - SA6
     - The first cycle after ``rst_n``, after CTRL.dp_reset and after the
       hold falls, and CTRL.dp_reset set at -3 to +3 around the start. A
       start needs a strobe, a swap and a window, so no first cycle can
       meet one. After ``rst_n`` the sequencer is held by
       ``dp_in_reset``, CTRL.enable is 0 and the start pin arms 4 cycles
       later at the earliest. A strobe in the first cycle after the hold
       was accepted and aborted an idle search. CTRL.dp_reset resets the
       search at once. The sequencer can still register one start in the
       next cycle, which reaches a search in reset and is lost, and it
       drops the slot an edge later. STATUS bit 3 stayed clear and the next
       slot's search was on time and matched the model, with and without
       the change.
     - none
     - None.
     - the resets run, and a CTRL.dp_reset write swept over the start in
       ``strobe_search_abort``
   * - SA7
     - Registers loaded by the start branch while the three flops stay 0.
       They are harmless. With ``busy`` low the lane clock gate stays
       closed. With ``fetch_active`` low there is no ring request, and with
       ``stream_active`` low there is no emit, collection or SUMS write.
       The walk stays at pass 0, and the next start reloads them all. The
       ``fetch_active`` and ``stream_active`` edits can't be seen at the
       ports. With ``busy`` gated alone the ports behaved the same, but the
       fetch and the stream ran with ``busy`` low (3,452 cycles of ring
       requests after a strobe, 7,029 after a BIST). The frozen design never
       reaches that state.
     - minor
     - Keep all three edits. The bench may not look inside the design, so
       it can't catch a mutant of either line. If sign-off's draw picks
       one, ``make mutant-proofs`` must prove it.
     - ``make mutant-proofs``, if drawn
   * - SA8
     - Timing of the three cells. On r19's final database the D pins have
       +4.820 ns (``busy``), +4.190 ns (``fetch_active``) and +4.679 ns
       (``stream_active``) of setup slack. The worst path through the abort
       has +2.857 ns (``collect_index[4]``). The chip's worst path
       (+0.194 ns) is in the SPI target. The abort is not near-critical on
       this database, so a cell of about 0.2 ns costs nothing there. The
       fallback of tying the abort input of the old cone to 0 is not a
       local edit. The abort enters the ``busy`` and ``stream_active``
       cones through one nor2 (``u_search/_4044_``, start or abort), which
       also feeds the collection and fetch cones.
     - low
     - Drop the fallback and the near-critical reason. The cells add delay
       only to the old paths, and the new path from the abort through pin
       A is a few gates long.
     - the change's timing report, with the three D pins at the slow corner
       (setup) and the fast corner (hold)
   * - SA9
     - The rejected alternative uses one ``sg13g2_nor2b_1`` (9.07 um2)
       where the change uses three (27.2 um2), and its port results were
       the same. It puts the abort decode in front of all 195 endpoints
       timed through ``search_start``. The abort is valid 4.585 ns after
       the clock edge and the start flop's output 3.287 ns after it, so
       those paths lose about 1.5 ns. The worst of them (``fetch_base[6]``,
       +2.983 ns) keeps about +1.4 ns. Both forms meet timing, but the
       change moves only three endpoints, each with more than 4 ns of
       slack. The register-name argument holds only if the flop is renamed
       inside the sequencer. Gated at the ``u_search`` instance in
       ``rdm_core``, no register or port changes its name, and equivalence
       is as easy as for the change. The alternative has two advantages.
       The search sees an ordinary abort, and a mutant of its gate is seen
       at the ports.
     - low
     - Keep the proposed change, for its smaller timing exposure and a
       start that stays registered. Correct its stated reasons.
     - the change's equivalence check
   * - SA10
     - The specification text around the change. The new subsection says
       that done updates SEARCH_CYCLES, which the row for a strobe at done
       contradicts. Its sentence on CTRL.dp_reset covers a search that
       runs, but not one that starts in that cycle (SA6). The Search section
       of the ilmenau-rdm specification names only the slot strobe as
       aborting a search, and its memory BIST section says that the hold
       stalls the search. The register map says that SUMS holds the last
       search's sums, but after a stopped search it holds the words that
       search wrote and the earlier search's other words.
     - minor
     - Add "except as in the table below" to the done sentence. Say that
       CTRL.dp_reset set while a search runs or starts stops it. In the
       ilmenau-rdm specification, name the hold's rise as a stop and
       refer to the interface specification's subsection for the start
       cycle. Say what SUMS holds after a stopped search.
     - review of the specification with the change
   * - SA11
     - The Known limits section of the integration notes and the README
       say that the next slot's search waits after a BIST start. On the
       frozen RTL that happens after a slot strobe, not after a BIST start,
       and neither text mentions the ring overrun. With the change the
       limit is gone.
     - minor
     - Replace both paragraphs when the change lands.
     - review of the documents with the change
   * - SA12
     - Found while working SA1, outside the change. Two slot strobes 40 ns
       apart, the pins' shortest high and low time. The Colliding requests
       table says that a slot strobe during a swap is held and served once
       the slot is restored. The sequencer accepts a strobe only in
       ``SW_IDLE``, and its edge detector follows the synchronizer in every
       cycle, so the second strobe is lost. The simulation saw one swap, and
       the strobes run has no such step.
     - minor
     - The RTL is frozen, so the row should say that the strobe is lost,
       unless the sequencer gets a change of its own.
     - a step in the strobes run with two strobes 40 ns apart, checking
       that exactly one swap takes place
   * - SA13
     - Found while writing the steps for SA4 and SA5, outside the change.
       SLOT reads 0x1FF after ``rst_n``, while the register map gave its
       reset value as 0. The sequencer resets the current slot to 511 so
       that the first accepted strobe selects slot 0, as the Slot sequencer
       section of the ilmenau-rdm specification and the Resets table
       require. The register map contradicted both, and the bench masked
       the field.
     - minor
     - Correct the register map, and check the whole of SLOT after
       ``rst_n``.
     - ``resets``: SLOT read after ``rst_n``

The change does what the new subsection says in every case that was worked,
and no case was found in which a start meets a stop or a finish and the
changed RTL goes wrong. Before it lands, the bench must add the runs and
checks of SA1 and SA2, the documents must be corrected as SA5, SA10 and SA11
ask, and the change's stated reasons as SA8 and SA9 ask.

We took the alternative in place of the proposed change. The search's start
input at the ``u_search`` instance in ``rdm_core`` is now
``search_start & ~search_abort``, so that an abort in the start's own cycle
wins and the search sees an ordinary abort. The change is a patch in
``eco/`` that make applies to a copy of the frozen RTL, and ``rdm_search``
itself is not touched. We chose it for four reasons. It is one
``sg13g2_nor2b_1`` on the routed database where the proposal needs three.
The search sees only an abort, whose behaviour the bench has long tested.
No register is renamed. A mutant of the gate changes STATUS
bit 3 and the following slot's search end, so the bench can catch it at the
ports. The price is about 1.5 ns on the 195 endpoints timed through
``search_start``, whose worst (``fetch_base[6]``, +2.983 ns on r19) keeps
about +1.4 ns at the slow corner. The chip's worst path (+0.194 ns) is in
the SPI target, away from the gate.

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - ID
     - Resolution
     - Covered by
   * - SA1
     - None needed in the RTL beyond the gate. The slot strobe sweep is a
       part of ``bist_search_abort`` rather than a run of its own. It must
       be seen to fail at offset 0 on the frozen RTL.
     - ``bist_search_abort``: a slot strobe swept over the offsets around
       the search's start edge, with STATUS bit 3, the following slot's
       search end and its record checked
   * - SA2
     - None needed in the RTL beyond the gate. The run reads STATUS bit 3
       during the March and after ``bist_done``, before the next strobe,
       and configures the slot again after the March. It must be seen to
       fail at exactly one offset on the frozen RTL for each start path.
     - ``bist_search_abort``: BIST started over SPI and from the pin at
       each offset, with STATUS bit 3, the following slot's search end and
       its record checked
   * - SA3
     - None needed. The interface specification gives the outcome (the
       hold wins and the strobe is not served).
     - ``search_fastest``, last step: a slot strobe seen at the edge at
       which the pin's hold rises, both at a search's start edge, and held
       high through the March, with SLOT and the record queue count read
       after it. It passes on the frozen RTL too, so it is in the released
       bench.
   * - SA4
     - None needed. With the gate the search's finish logic is as frozen,
       and a start still can't meet a finish.
     - ``search_fastest``: a slot strobe seen from 2 edges before to 8
       edges after done and the hold rising from 1 edge before to 1 edge
       after, one search each at D = 1, with IRQ bit 3, PEAK,
       SEARCH_CYCLES, SUMS words 0 and 255, the record and the groups 0 to
       2 checked against the table, and a March cut by ``rst_n`` to read
       the last sum after the hold 1 edge before done
   * - SA5
     - The interface specification's table splits a strobe after done into
       1 to 4, 5 or 6, and 7 or more edges, and the text above it says
       that a strobe seen 7 or more edges after done writes back the
       result. The ilmenau-rdm specification refers to that table for a
       slot that ends in the seven cycles after done.
     - ``search_fastest``, in the same sweep: record words 1 to 3 and the
       groups 0 to 2 are the tracking checkpoint for a strobe 1 to 4 edges
       after done, the restored state for 5 or 6, and the state with the
       result for 7 or 8
   * - SA6
     - None needed in the RTL. The interface specification's sentence on
       CTRL.dp_reset now covers a search that starts in that cycle.
     - ``resets``, last step: CTRL.dp_reset taking effect from 3 edges
       before to 3 edges after a search's start edge, with STATUS bits 3
       and 9 read, then the next slot's search, which must end on the same
       edge as an undisturbed one, with its window at ring index 0 and
       PEAK and SUMS words against the model
   * - SA7
     - Does not arise with the gate. ``rdm_search`` is unchanged, so its
       start branch never loads while the three flops stay low. The search
       sees the start low and the abort high, the ordinary abort of an
       idle search, and no mutant proof is needed for it.
     - none needed
   * - SA8
     - Does not arise with the gate. The fallback and the near-critical
       argument went with the proposal. The paths that the gate lengthens
       are those of SA9.
     - the change's timing report, setup at the slow corner on the
       endpoints through ``search_start`` and hold at the fast corner
       through the new cell
   * - SA9
     - Decided the other way. The one-gate form is taken for the reasons
       given above, and its timing cost is accepted.
     - the change's timing report and equivalence check, and
       ``bist_search_abort`` for a mutant of the gate
   * - SA10
     - The done sentence says "except as in the table below". The
       CTRL.dp_reset sentence covers a search that starts in that cycle.
       The ilmenau-rdm specification names the hold's rise as a stop in
       its Search and Memory BIST sections, no longer says that the hold
       stalls the search, and refers to the interface specification for
       the start cycle. The register notes say what SUMS holds after a
       stopped search.
     - review of the specification with the change
   * - SA11
     - Open until the change lands. Then the Known limits paragraph of the
       integration notes and the README's paragraph are replaced by a note
       that the release with the change fixes the limit. A release without
       it describes the limit as it is, a delayed next search after a slot
       strobe at the start edge, and STATUS bit 3 left set with the lane
       clock running after a BIST start.
     - review of the documents with the change
   * - SA12
     - The RTL stays as frozen. The Colliding requests row now says that a
       slot strobe during a swap is lost.
     - ``strobes``, last step: two slot strobes 40 ns apart at four
       phases of clk, each pair followed by one swap, with SLOT, the record
       queue count and the record checked
   * - SA13
     - None needed in the RTL. The register map gives SLOT's reset value
       as 0x1FF and says that the slot field reads 511 until the first
       accepted slot strobe. The integration notes tell host software the
       same.
     - ``resets``: the whole of SLOT read after ``rst_n`` and expected to
       be 0x1FF. A copy of the RTL that resets the slot to 0 fails there.

Run r22 ran the bench with ``bist_search_abort``, the change's timing and
its equivalence check on the ECO's database: all passed (setup +0.189 ns,
hold +0.039 ns), and ``make eco-bench-frozen`` saw ``bist_search_abort``
fail on the frozen RTL at offset 0 for each of the three sources
(``runs/r22_signoff.rst``).

The bench now has the steps for SA3 to SA6 and SA12, folded into its
existing runs, since sign-off allows twelve runs and the change's bench
already has twelve. They place each event by cycle on a fixed grid. The
ADC clock is locked to half of clk at a fixed phase, the chip reset and the
datapath's release come at fixed cycles, and each slot gets 700 samples at
D = 1, so every search on the grid ends on the same edge after its strobe,
which ``spi_irq`` shows two edges after done. The ports never show a
search's start edge, so the steps for SA3 and SA6 place it by the search's
length on the grid (16,532 edges from start to done). A probe in a scratch
build, kept outside the repository, confirmed every placement on the frozen
and on the changed RTL. All the steps pass on both, and each was seen to
fail on a fault put into a scratch copy of the RTL. With them the bench's
runs take about 5.5 s on RTL, and ``make eco-bench-frozen`` still sees only
``bist_search_abort`` fail on the frozen RTL, at offset 0 for each of the
three sources.

The faults that each step was seen to catch are listed in
``runs/r24_function.rst``. The start edge of SA3 and SA6 rests on the
search's length as the RTL gives it on the grid. Should that length change,
those steps would move off the start edge and still pass, because their
checks do not depend on the exact edge.

Review of the power reduction plan
==================================

The plan for release 1.4 (specification, sections Where the power goes,
Power reductions and Clock tree) was reviewed against the requirements and
against the tree-step databases of run r27, before the first routed run of
the new tree. The review read the flow's clock scripts and measured the
chosen tree (variant C) and the stock one in small timer sessions.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PW1
     - On variant C's tree-step database ``u_ring3``'s clock pin is
       0.535 ns from its read registers (``scripts/clock_skew.tcl``), over
       the 0.5 ns SRAM local skew limit. The stock tree's worst is 0.452 ns.
       r27's table did not record the figure, and the routed clock passes
       aim only at the core skew.
     - serious
     - SRAM local skew is a column of every tree comparison. The routed
       run is judged by ``make clock-skew-final``, which fails on it.
     - ``make clock-skew-final`` in ``make signoff`` (run r28)
   * - PW2
     - ``flow/clock_reach.tcl`` measures a macro's distance from its
       origin, so ``u_state1`` and ``u_state3`` keep their clock pins on
       four-fold leaves 418 and 349 um away (224 and 189 ps of estimated
       typical slew against 150). The ECO stage sized clock drivers only
       on Liberty limits (0.476 ns at an SRAM clock pin).
     - serious
     - The ECO's repair passes size the driver of every core clock sink
       over 140 ps at the typical corner (commit 4720da7).
     - sign-off's ``clocks`` item and ``make eco-check`` (run r28)
   * - PW3
     - ``flow/cts_balance.tcl`` places each delay buffer at the head's
       instance origin. On run r26's routed database ``u_state1``'s clock
       pin reads 692 ps at the typical corner through a one-fold buffer
       407 um away, over the SRAM's own 0.476 ns limit.
     - moderate
     - The ECO's sizing of PW2 takes in these drivers too. Placing the
       buffer at the pin is left for the next tree change.
     - sign-off's ``clocks`` and ``electrical`` items (run r28)
   * - PW4
     - ``scripts/clock_plan.py`` expects an upsized head to save half its
       cell delay, calibrated on a one-fold buffer. A four-fold leaf at
       45 fF saves 0.062 ns going to eight-fold at the slow corner, against
       0.125 ns predicted, so a plan can report the 0.55 ns aim as met
       when it is not.
     - minor
     - None in release 1.4. The clock passes keep the database with the
       smallest measured skew, so a wrong prediction costs a pass, not
       skew.
     - the planned and measured skews of each clock pass (run r28)
   * - PW5
     - The plan's 13.6 mW saving used every clock at its full rate. With
       the virus activity carried down each tree the saving is 13.0 mW and
       the chip falls from 55.66 to 42.46 mW at the tree step.
     - minor
     - The specification quotes 13.0 mW with the activity it uses.
     - ``make power-breakdown`` on the routed database (run r28)
   * - PW6
     - The plan said the trunk uses two- to sixteen-fold buffers. Every
       trunk net of clk in variant C is driven by a sixteen-fold buffer
       (743 of them, 9.07 of the 18.18 mW left), and the six queue and
       tracking buffer gates keep 192 sixteen-fold leaves.
     - minor
     - The Clock tree section and the r27 record say so.
     - a master count on ``4_cts.odb`` (run r27)
   * - PW7
     - The r27 record called C's insertion the smallest, where H's is
       3.008 ns against 3.201 ns, and did not note that B's 3.540 ns is
       over the 3.5 ns limit.
     - minor
     - The record is corrected.
     - the record itself
   * - PW8
     - The clock passes move heads off a tree net until none is left, and
       leave its driver in place. Release 1.4's database (run r29) has five
       sixteen-fold buffers that drive nothing
       (``clkbuf_5_25_0``, ``_5_28_0`` and ``_5_29_0_clk_core_regs``,
       ``clkbuf_4_1_0`` and ``_4_2_0_u_core/u_track/correlator_clk``):
       0.08 mW of internal power under the virus, plus their inputs on
       the nets above.
     - minor
     - None in release 1.4. A clock pass should remove a driver whose net
       it empties.
     - ``make handoff``'s timing check counts their nets among the
       unannotated (5 other nets, run r29)

The review found no fault in four further areas. The four-fold leaves meet
the slow corner's Liberty slew and capacitance limits, and no clock net
carries more than 8 loads. Register clock pins reach at most 110 ps at the
typical corner on placement parasitics. The power in the band below the
state SRAMs falls from 2.00 to 1.51 mW at the tree step, and every 302 um
tile falls but one on the east edge (+0.03 mA). The power goal and the
search window's goal are measured with the same activity, window, corner
and scale as run r22.

The review also saw the routed clock step of run r26 stop with EST-0104
(inconsistent parasitics state) at the first own buffer. The own buffers
now go in by odb (commit 9f0dbf3), and the first clock pass on r26's
database completed with 57 changes.

Run r28 settled five of these rows. For PW1, ``make clock-skew-final`` read
0.365 ns at ``u_ring3`` and 0.555 ns of core skew on sign-off's extraction.
For PW2 and PW3, the new check sized ``u_state3``'s leaf buffer to
eight-fold at 160 ps, and sign-off's ``clocks`` item passed with 100 ps at
the worst clock pin. For PW4, the third clock pass planned 0.537 ns and the
next map measured 0.591 ns, so the passes kept the second pass's database
(0.554 ns), as the row expected. For PW5, the routed breakdown read 18.70 mW
in the clock buffers against 31.56 mW on run r26, 12.86 mW less, and the chip
42.99 mW.

Release 1.4's run r29 confirmed the same rows on a clean build: PW1
``u_ring3`` at 0.365 ns and core skew 0.573 ns; PW2 and PW3
``u_state3``'s leaf buffer to eight-fold at 160 ps and 100.4 ps at the
worst clock pin in sign-off's ``clocks`` item; PW4 the third clock pass
planned 0.537 ns, the next map measured 0.591 ns and the passes kept the
second pass's database (0.552 ns); PW5 18.69 mW in the clock buffers and
42.99 mW for the chip. PW3's delay buffers at a macro's origin, PW4's
upsizing estimate and PW8's five buffers that drive nothing (found on
r29's hand-off) remain, each a weakness with no fix in release 1.4.

Review of the clock gate plan
=============================

Release 1.5 adds clock gates on the held register groups of the sequencer,
record queue, SPI target, SRAM wrappers, ring write buffer, search and lanes,
tracking, NCO and front end, and makes ``scan_en`` the test enable of every
gate. The review read the RTL change against release 1.4 (commit 019b58e),
the specification's sections Modes, BIST and scan, Power reductions and
Clock tree, run r30's record, and the three equivalence proofs
(``formal/gates_seq.py``, ``formal/gate_proofs.py``,
``formal/search_gates.py``) with their lemmas. We ran the bench, the three
proofs, the A_BIST_EN check and its bad input, the fault and mutant scripts,
and equivalence cases of our own for the ring and for the order of the
wrapper flags in the sequencer's lemma.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG1
     - ``make bench-faults``, part of ``make ci``, fails before any run.
       Fault F5 patches ``u_sums`` in ``rdm_core.sv`` with ``.hold`` as
       the line after ``.clk``, and the gates put ``rst_n`` and ``scan_en``
       between them, so the script prints ``F5: patch does not apply`` and
       exits with 1.
     - serious
     - F5's patch is made again against the gated ``rdm_core.sv``, and
       F5 must still fail its ``search_fastest`` run with its listed error.
     - ``make bench-faults`` in CI
   * - CG2
     - ``make mutant-proofs`` stops at mutant 2. Its patch replaces
       ``.test_enable (test_mode)`` of the correlator gate, which is now
       ``scan_en``, and ``patch`` exits with 1 (1 of 1 hunk failed). The
       mutant numbers in ``formal/mutants.toml`` belong to release 1.4's
       draw, and mutant 2's lemma does not know the accumulator and loop
       gates below the correlator gate.
     - moderate
     - A new mutant draw on the 1.5 RTL. Its survivors get proofs or
       better tests, and ``formal/mutants.toml`` is rewritten from them.
     - ``make mutant-proofs`` and ``make mutant-proofs-bad``
   * - CG3
     - The ring write buffer gate is in none of the three proof scripts,
       and the bench does not see a fault in its enable. With
       ``.enable (wr_valid)`` (the ``write`` term dropped) all 17 bench
       runs pass, while an equivalence case of ``rdm_ring`` against
       release 1.4, built like those of ``formal/gates_seq.py``, fails
       from reset at step 4. The RTL as it stands passes that case
       (k-induction of length 2). No make target runs any of the three
       proof scripts.
     - moderate
     - The ring case and a bad input without ``write`` go into
       ``formal/gates_seq.py``. Make targets run the three proof scripts
       and their bad inputs, outside CI (about 10 minutes together).
     - the new proof targets, with their bad inputs seen to fail
   * - CG4
     - The specification still lists the clock gates as "not taken" and as
       the next change to make. It names neither the gated groups nor the
       rule that a register which follows its source one cycle late gets a
       flag set in reset (SRAM outputs, host words, queue words, chip
       indices, the adder operand, the search result registers and the lane
       magnitudes), and the 36.5 mW goal has no estimate behind it there.
       Only run r30's record gives the group figures.
     - minor
     - Power reductions describes the taken gates with their enables, the
       flag rule and the estimated saving by unit, and derives the goal.
     - the routed run of release 1.5 against the ``power_mw`` goal

The review found no fault in the design itself. The bench passes all 17
runs (swap in 6 cycles, search in 23,446), and every proof passes: the
sequencer, record queue, SPI and the three wrapper sizes (6 of 6), tracking,
NCO and front end (3 of 3) and the search with its lanes (337 s). The
proofs start from reset and leave every reset a free input after it, so
they cover a register that samples in a reset's first cycle or the first
cycle after it, and a datapath or front-end reset while the other units
run. In the state swap every register loads in the same cycle as in
release 1.4. The wrappers' flags follow A_MEN and A_BIST_MEN of the previous
edge, the restore words load on ``SW_CAPTURE``, and the NCO's phase gate
opens on ``restore``, so the restore still takes one cycle and the swap 6
or 7. The kit's SRAM model moves A_DOUT only at a read or a write-through,
which is what the wrapper proofs assume, and the wrapper flag covers every
BIST read. The A_BIST_EN check sees no access beside any of its 6 changes.
For a host read of a state word, ``host_issue`` opens the host word gate
one cycle after the select changes and the wrapper flag one cycle after the
output register does. When the flag order was crossed in a copy, the
sequencer's proof failed from reset at step 5, so its lemma reads the right
flag for each word. Every gate's test enable is ``scan_en``, including
the lanes' and the correlator's second-level gates, so every gate is open
in shift. Capture runs on the functional enables. The front-end FIFO still
writes each entry only on its own write and reads it only after its
pointer has crossed.

Every enable is a flop, or shallow logic of flops and strobes. The deepest
are the sequencer's request gate, the lanes' block gate (seven terms, one a
4-bit compare) and tracking's search gate (an 8-bit compare of the peak
with its copy). The bin phase walk's compare is registered. These enables
should have several nanoseconds in hand at a gate's earlier clock, but no
timer ran on a gated netlist, so the +0.35 ns of release 1.4 was not
measured again. The flow was not run, so these checks of the placed or
routed netlist were not run either: the four-state reset check (Icarus
cannot compile the RTL at ``rdm_sequencer.sv`` line 574, a line unchanged
since release 1.4), scan shift, core and SRAM local skew, the clock-domain
crossings, and the IR drop at the new gates. Mutant 31's proof passes
again on the 1.5 RTL. The other mutant proofs were not run to the end.

After the review, the lanes' block gates and tracking's accumulator and
loop gates were moved from below the lane and correlator gates onto the
free clock, each with the upper gate's enable ANDed into its own (commit
db66ba3). A gate below another gate added the second gate's delay and
subtree, and on the first tree step with the gates tracking's loop
registers arrived 3.94 ns after the pad. Both latches of a gate pair are
transparent while the clock is low, so the single gate opens in exactly the
cycles in which both did. ``formal/search_gates.py`` and
``formal/gate_proofs.py`` passed again on the changed RTL, and so did the
bench.

CG1 is fixed: every fault patch was made again against the gated RTL so
that it applies without offset or fuzz, and F1 now also changes the figure
update, which the sequencer's gates had split from the counters, so that the
fault keeps its effect. ``make bench-faults`` catches all ten faults with
their listed errors. CG3 is fixed: ``formal/gates_seq.py`` has the ring
case and its bad input, and ``make gate-proofs`` and ``make
gate-proofs-bad`` run the three scripts (389 s for the proofs, every bad
input refuted, the lanes' priming fault at depth 8). CG2 and CG4 are
settled by the mutant proofs of the new draw and the specification's Power
reductions section.

The new mutant draw (sign-off's ``mutants`` on the gated RTL) left six
survivors, and seven after tracking's unused correlator gate was removed.
``make mutant-proofs`` proves five of them equivalent to the RTL (3, 20, 26
and 29, the same faults as release 1.4's 3, 19, 26 and 29, and 13, a state
SRAM's output flag held set, with the kit's read rule as its one
assumption), and two stay open:

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG5
     - Mutant 14, the record queue's ``head_valid`` stuck at 1, is a real
       fault that the locked testbench misses. A host read of RECORD3 one
       or two cycles after a record is pushed into an empty queue returns
       zero, the mutant still pops the record, and ``queue_count`` reads 0
       where the RTL reads 1. No bench run reads RECORD3 in that window.
       The RTL's own logic there is that of release 1.4; the gates only
       brought it into the draw.
     - moderate
     - None in the RTL, which is right. A bench step that reads RECORD3
       right after a push would catch it, and the testbench is locked.
     - ``formal/mutant_proofs.py --unresolved``, which refutes the mutant
       from reset at step 14
   * - CG6
     - Mutant 21, the SCE pin of lane 1's block gate stuck at 1, clocks the
       lane's block registers while the lane gate is closed. A protected
       search should never stall in a pass, but a search that starts as
       ``test_mode`` lifts a datapath reset runs without the ring's
       protection and could stall with a live magnitude flag. No proof or
       counterexample was found.
     - minor
     - None. A proof needs lemmas on the fetch over all 32 passes and on an
       aborted search's sums.
     - the analysis in ``formal/mutants.toml``

Four rows of the power reduction review were fixed in this change, each
judged on release 1.4's databases (run r31's record): reach buffers measure
to the clock pin and each far SRAM gets its own (PW2), delay buffers go
beside the head's pin (PW3), a reach buffer that drives only SRAM clock
pins moves with them in the balancing, which brings r29's worst SRAM local
skew at the tree step from 0.535 to 0.339 ns (PW1), and the ECO's clock
step removes a tree buffer whose net its moves empty, then its parent if
that empties too (PW8). With r29's plan on r29's database the second clock
pass removed all six buffers that it had left driving nothing, and
``flow/clock_loads.tcl`` now fails the ECO stage's verdict on any clock
cell without a load (``make clock-loads-bad``). None of these has yet been
seen in a finished ECO of the gated chip, since run r32's stopped.

Review of the slot mark repairs
===============================

Release 1.4.1 repairs four faults: a slot mark that arrives in the cycle of
an accepted slot strobe, a marked group cut by a later strobe's mark, a
swap stopped by the BIST hold or a datapath reset after edge 1, and a code
loop block one sample long after a negative correction. The review read the
RTL change of commit 158b94e against release 1.4 (commit 1b4f249) with the
specification's sections Slot marks, After the restore, State swap and
Tracking loops, and worked cases cycle by cycle in a scratch copy of the
testbench, on both commits.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SM1
     - D = 6, nothing owed, a slot strobe swept against the release of
       CTRL.fe_reset. Strobes 35 to 80 ns after the release got no window
       (6 of 24 trials; 15 of 24 at D = 12). The restart that the front
       end owed after its reset had no strobe in the sequencer's count,
       and the cut mark of the reset's group settled the strobe's own mark.
       Release 1.4 placed these windows correctly.
     - serious
     - The sequencer sends every strobe rise with its verdict, the front
       end queues the verdicts from the first pop after its reset, and the
       first entry restarts only while a mark is owed, which the sequencer
       then counts as the one mark owed (commit 881b234). On the same
       sweep no trial is left without a window.
     - run ``strobes``, front-end reset sweep
   * - SM2
     - The same sweep: a strobe 10 to 14 cycles after the release had its
       window at the first entry after the reset, 6 to 8 ADC samples
       early, on both commits.
     - moderate
     - A strobe seen after the first pop now takes its own mark, and one
       seen before takes the first entry (at most 2 ADC samples early), as
       the specification states.
     - run ``strobes``, front-end reset sweep
   * - SM3
     - Three strobes 40 ns apart at D = 6. The middle one is lost in the
       first one's swap, and its entry, popped after the third strobe's
       accept, took the third's restart, so the third slot's window was 2
       or 3 ADC samples early (20 of 24 trials; release 1.4 gave it no
       window).
     - moderate
     - Marks pair with verdicts by order, so a lost strobe's entry takes
       its own verdict (commit 881b234).
     - run ``strobes``, three-strobe trials
   * - SM4
     - CTRL.dp_reset written within two edges after an accepted slot
       strobe. ``rst_dp_n`` clears the tracking checkpoint in the cycle of
       the write, but the sequencer's stop follows one edge later, so the
       swap writes back an all-zero state, and one edge earlier it also
       pushes a record with zero loop fields and the slot counter moves
       on. Release 1.4 writes the same zeros.
     - moderate
     - Release 1.4.2: the tracking unit's loop state is cleared by
       ``rst_n`` alone, and a datapath stop first seen in the cycle before
       edge 1 stops the swap one edge later, so that swap writes back and
       records the state frozen at edge 0 and commits the chosen slot
       (commit b127258).
     - run ``resets``, CTRL.dp_reset swept across the ending strobe
   * - SM5
     - At commit 158b94e no bench run covered the four faults.
     - minor
     - The runs ``strobes``, ``bist_collision`` and ``track_slots`` gained
       the checks of each fault, which fail on release 1.4.
     - the bench

The review found no fault in these areas. The sequencer sees a strobe at
least two clk cycles before its marked entry is popped (25 ns, or 33 ns
with a metastable first flop, against 50 ns at a 60 MHz adc_clk; 7 cycles
in simulation). A mark and a cut mark never reach the sequencer in one
cycle, since they come from different pops and D = 1 never cuts. The age
rule brings the owed count and the front end's queue back together. A hold
at each swap edge gives the outcome that the interface states. The RTL,
the model and the testbench package end blocks by the same quarter rule,
with the same sign test of the correction and the same quarter at a start
and at a search result.

While the code loop's resolution was written down, a model study showed a
further limit: ``code_start`` followed only the code correction, not the
phase that the code-rate integrator moves the loop by. Release 1.4.2 mends
it (row MK3 below).


Release 1.4.2 repairs
=====================

Release 1.4.2 mends five faults of release 1.4.1, each shown by its
failing case and now covered by a bench trial that fails on release 1.4.1.
Rows MK4 and MK5 were found on the first fix of MK1, whose owed count and
verdict queue they exceed, and the second fix replaces that pairing.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MK1
     - Two slot strobes 130 to 400 ns apart while ``adc_valid`` is low
       leave one marked entry. It took one verdict, so the second slot got
       no window, or a lost strobe's verdict stayed queued and a later
       strobe's entry took it and did not restart.
     - serious
     - Marks pair with strobes by number. Each FIFO entry carries the
       adc_clk side's count of strobe rises, the clk side numbers the rises
       that the sequencer sees, and only the first marked entry at or past
       the number of the strobe accepted last restarts decimation (commits
       c00fc4d and 9acd7f7, after a first fix in b127258).
     - run ``strobes``, strobes in an ``adc_valid`` gap
   * - MK2
     - CTRL.dp_reset at edge 0 or 1 of a swap (review row SM4).
     - moderate
     - As in row SM4.
     - run ``resets``, CTRL.dp_reset swept across the ending strobe
   * - MK3
     - A slot started 1 chip off a clean spacecraft signal, with kr = 12.
       The rate term pulls the loop onto the code, but ``code_start`` kept
       the restored value, about a chip off, so the range was a chip off.
     - serious
     - At each block end ``code_start`` takes the loop's own phase
       referred back to window sample 0, ``code_start + corr - N x
       delta_r``, in the RTL, the model and the testbench package. The
       expected files come from the model (commits c64822e and 4ae9b1d).
     - run ``track_slots``, code_start against the code's true phase
   * - MK4
     - Four to six slot strobes 51 to 66 ns apart, each accepted, with
       ``adc_valid`` low from after the first one's mark to after the
       last. The saturating owed count and the four-deep verdict queue lost
       one strobe, so the last slot got no window.
     - serious
     - As in row MK1. No count or queue is bounded by the number of
       strobes owed.
     - run ``strobes``, bursts of accepted strobes in an ``adc_valid`` gap
   * - MK5
     - A slot strobe followed by no kept ADC sample for 2.3 us or more,
       with adc_clk running. The verdict queue dropped the strobe's verdict
       after 255 cycles, so the entry after the gap did not restart and
       the slot got no window.
     - serious
     - As in row MK1. The entry after any gap carries its strobe's number.
       Only counts that stay apart for 32 cycles with no rise (adc_clk
       stopped) drop an owed mark.
     - run ``strobes``, long ``adc_valid`` gaps


Front-end release
=================

Release 1.4.2 and the gated main line share one front end, and both lose
the window of a slot strobe that follows a strobe at the release of a
front-end reset.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MK6
     - Strobe A rises just after the clk side leaves a front-end reset and
       falls before the adc_clk side does, and strobe B follows 120 to
       250 ns later. The clk side counted A, the adc_clk side did not, so
       B's marked entry stayed behind B's number and the realignment
       dropped B's mark. B's slot got no window and never tracked (23 of
       the bench's 32 pairs).
     - serious
     - The clk side numbers no rise until the first entry after a reset
       is popped, and then takes the count that this entry carries
       (``rdm_frontend.sv``). The gate proof applies the same change to its
       copy of the release's front end.
     - run ``strobes``, strobe pairs at the front-end release


Testbench gaps
==============

A fault planted in the RTL that passes every run of the bench shows a gap
in the bench, not in the design. Each row gives the fault, the trial that
now catches it, and its entry in ``tests/bench_faults``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TB1
     - The delay line's first-sample flag taken from lane group 1, which
       8 lanes do not have (``rdm_search.sv``, ``bc_first[1][tap - 1]``).
       Lanes on tap 1 and up then never start their sums afresh at a
       pass's first block. After a search stopped in mid-pass they hold
       that pass's partial sums, so the next search's SUMS words 4 to 7
       are too large. The bench stopped searches only at their start or
       within a few edges of done, when every lane's sum is zero, and read
       four SUMS words, none of them in the first pass.
     - moderate
     - A trial stops slot 0's search 261 edges into pass 12, lets slot 1's
       search run to done and reads every SUMS word of its first pass
       against the scoreboard. On the fault it reads ``SUMS[4]``
       0x00001211 where 0x00000bb0 is expected. The RTL is unchanged.
     - run ``search_fastest``, and bench fault F11 in ``make
       bench-faults``

The lanes' sum registers have no reset and start at zero in the bench's
simulator, so the same fault on the first search after power-up is not
seen. Only a simulation that starts them at random values would show it.
