=========================
ilmenau-rdm specification
=========================

ilmenau-rdm measures round-trip range and Doppler for up to 512 spacecraft
that share a coherent two-way link in TDMA slots. A ground-station modem feeds
it complex baseband from an external ADC at up to 60 MS/s and tells it, with
a slot strobe, when each slot begins. At every slot strobe we save the loop
state of the slot that ended and restore the state of the next one. We then
capture the slot's 256-chip pseudonoise preamble, search it over 64 half-chip
code offsets and four Doppler bins around the restored frequency estimate,
track the rest of the slot with early, prompt and late correlators, and queue
one 128-bit measurement record that the host reads over SPI.

The chip is built flat in IHP SG13G2 with its own pad ring, about 33,000
standard cells and nine SRAMs, and its core runs at 120 MHz. The sizing
parameter is ``LANES``, the number of correlator lanes. We planned 16, and
anything from 8 to 20 is accepted. ``LANES`` is set once the first synthesis
has counted cells, to the value that comes nearest 33,000 cells, and every
bound below is given as a function of it. The first synthesis counted about
34,000 cells outside the lanes and about 1,500 in each lane, so ``LANES`` is
8 (the runs record of that synthesis has the counts).

What the host sees at the pins and registers (ports, SPI frame, register map,
state layout, records and the outcome of colliding requests) is specified in
the interface specification of ilmenau-rdm. This document covers what happens
inside.


Units and data flow
===================

Samples flow from the ADC pads through the front end into the capture ring.
The search replays the preamble out of the ring through the lanes and writes
one non-coherent sum per hypothesis into the sums SRAM. Tracking reads the
same ring at its own pointer through the carrier NCO and rotator. The
sequencer owns the state SRAMs and the record queue, and the SPI target
reaches everything else through the sequencer's host port.

.. list-table::
   :header-rows: 1
   :widths: 18 12 50 12

   * - Unit
     - Clock
     - Function
     - Cells at 16 lanes (estimate)
   * - ``rdm_frontend``
     - adc_clk, clk
     - capture registers, 8-deep asynchronous FIFO with Gray pointers,
       integrate-and-dump decimation by D to two samples per chip
     - 1,800
   * - ``rdm_nco``
     - clk
     - 32-bit carrier phase accumulator with restore mux, quarter-wave sine
       table, complex rotator on the tracking samples
     - 2,800
   * - ``rdm_ring``
     - clk
     - write buffer, 4-phase bank schedule, read ports for search and
       tracking, overrun protection
     - 1,200
   * - ``rdm_search``
     - clk
     - pass control, PN generator, half-chip delay line, four shift-and-add
       bin rotators, broadcast pipeline, result writes and peak finder
     - 5,000
   * - ``rdm_lane`` (x ``LANES``)
     - clk (gated)
     - chip multiply, coherent accumulation over 64 chips, magnitude,
       non-coherent sum over four blocks
     - 700 each
   * - ``rdm_track``
     - clk (gated)
     - code NCO and code register, E/P/L correlators, Costas and delay-lock
       discriminators, loop filters, lock detector, checkpoint
     - 4,500
   * - ``rdm_sequencer``
     - clk
     - strobes, slot and epoch counters, state swap, record builder,
       4-entry record queue, host port
     - 3,500
   * - ``rdm_spi``
     - spi_sclk, clk
     - mode-0 shift logic, four-phase handshake, register file, interrupt
     - 2,500
   * - ``rdm_mbist``
     - clk
     - BIST hold sequence and March C- on all nine SRAMs
     - 1,200
   * - ``rdm_clkrst``
     - all
     - clock muxes, reset synchronizers, test-mode bypasses
     - 200

``rdm_chip`` holds the pad ring and ``rdm_core``. Kit cells and macros sit
only inside wrappers: ``sram_512x64``, ``sram_512x32``, ``sram_256x32``,
``clock_gate`` (sg13g2_slgcp_1), ``clock_mux`` (sg13g2_mux2_1), ``sync_2ff``
and ``reset_sync``. We expect about 6,500 flip-flops.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 34 18 30

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - ``u_state0`` .. ``u_state3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 256 bits of loop state and configuration per slot, one 64-bit field
       group per macro
   * - ``u_ring0`` .. ``u_ring3``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 2,048 decimated samples, 16-bit I and Q
   * - ``u_sums``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - one non-coherent sum per hypothesis

The sizes are the macros' LEF outlines, 0.969 mm² for all nine. Field group g
lives in ``u_state<g>`` by default. The mapping is a package parameter, so the
groups can be moved after the first placement to the macro nearest the unit
that uses them, and the 256-bit state bus runs as four separate 64-bit buses
rather than one bundle.

Every wrapper drives A_CLK and A_BIST_CLK from clk, ties A_DLY to 1 as the
datasheet recommends, and forces A_MEN low while the BIST hold is up. A read
presented before clock edge k is taken by the macro at edge k, and the
wrapper's output register captures A_DOUT at edge k+1, so the data is valid
after edge k+1 and holds until the next read. No logic sits between A_DOUT
and that register, and the register is placed at the macro's pins (see the
SRAM read path below).

SRAM contents are never cleared by a reset. A BIST run overwrites them.


Sample path and arithmetic
==========================

Everything here is bit-exact, and the reference model follows it. ``>>>`` is
an arithmetic right shift (rounding toward minus infinity), all values are
two's complement, and sat16(x) clamps x to [-32768, 32767].
mag(a, b) = max(\|a\|, \|b\|) + (min(\|a\|, \|b\|) >> 1) is the magnitude
estimate used everywhere.

Front end
---------

The adc_clk side registers ``adc_valid`` and ``adc_data`` at every adc_clk
rising edge. When the registered valid is 1, the word {Q[11:0], I[11:0]}
(I is ``adc_data[11:0]``, Q is ``adc_data[23:12]``, both two's complement) is
written into an 8-deep asynchronous FIFO. A full FIFO drops the sample and
raises ``fe_overflow`` in the clk domain.

The clk side pops one entry per cycle when the FIFO is not empty, sign-extends
I and Q to 16 bits and adds them to two accumulators. After D popped entries
it outputs one decimated sample (``samp_i``, ``samp_q`` = the accumulators)
for one cycle and clears the accumulators. D is the DECIM register, and D = 0
acts as 1. No saturation is needed, because 15 x 2,048 < 32,768. A new D takes
effect at the next dump boundary or restart. ``adc_count`` counts the
popped entries since the front end's reset ended and wraps at 2^16, so entry
number j is the j-th sample that reached the FIFO.

Slot marks
~~~~~~~~~~

Window sample 0 of a slot must sit at a fixed distance from its slot strobe,
or equal delays would give ranges that differ by up to one decimated sample
(D ADC samples, 15 m at D = 6). The decimator is therefore restarted at the
strobe. The adc_clk side synchronizes ``slot_strobe`` through its own
``sync_2ff`` and detects the rise. The sample taken at the adc_clk edge at
which the synchronizer's output goes high carries a mark. That is the second
adc_clk rising edge after the rise at the pin, or the third when the rise
falls within the first flop's aperture. Referred to the pins, the aperture
lies within a few nanoseconds of an adc_clk edge, because the strobe and
adc_clk reach the flop through different pads and wires. If the sample of
that edge is not written into the FIFO (``adc_valid`` low, or the FIFO full),
the mark waits for the next sample that is written. The adc_clk side also
counts the strobe rises (8 bits, wrapping), and every FIFO entry carries the
count after its own edge beside its mark flag. A mark that waits for a
written sample therefore stands for every rise counted up to that sample,
however many there are and however long ``adc_valid`` stays low.

Every slot strobe makes a mark, because the adc_clk side cannot tell the
strobes that the sequencer accepts from those that it ignores or loses in a
swap. The clk side can. It numbers the rises that the sequencer sees in the
same way, so the strobe accepted last is known by the number that its mark
will carry. A marked entry restarts decimation only while that strobe's mark
is owed and once the entry's count has reached its number. Any other marked
entry is added as a plain entry, so the marks of ignored strobes and of
slots that have already ended never restart. For example, with four strobes
accepted 60 ns apart while ``adc_valid`` is low, the first entry written
after the gap carries all four rises and restarts for the last slot. The
numbers are compared modulo 256. Entries written before a strobe's rise
leave the FIFO within a few rises of it, and once 64 rises have followed the
accepted strobe the next marked entry restarts whatever its count.

The adc_clk count reaches the clk side Gray coded through a two-flop
synchronizer, and the two counts agree about 75 ns after each rise. If they
stay apart for 32 core cycles in which neither side sees a rise, one side
has counted a rise that the other never will (adc_clk stopped), or a rise
that the clk side folded into the first entry after a reset (below) came
later on the adc_clk side. The clk side then takes the adc_clk count and
drops a mark still owed. That slot gets no window, and the next accepted
strobe gets its own mark, so a mark that never comes cannot shift a later
window.

After a front-end reset, the first entry popped carries the reset's mark and
stands for every strobe that the sequencer saw before, whose own marks were
lost in the reset or come too close to it to be told apart. It restarts
decimation when the sequencer still owes a mark. The two sides' reset
synchronizers let go at different times, the clk side first as a rule, so
a strobe that rises just after the clk side's release can be gone before
the adc_clk side counts. The clk side therefore numbers no rise until that
first entry is popped, and then takes the count that the entry carries.
The next strobe then has the same number on both sides. For example, with
strobe A 30 ns after the release request and strobe B 170 ns after A, A
shares the first entry and B's window starts at its own mark.

A marked entry that restarts decimation does so when it is popped.
The accumulators load that entry, a partial sum in progress is dropped, and
the decimated sample that the entry begins carries the mark. When the
dropped sum was itself a marked group, its mark is still reported to the
sequencer as a cut mark, so that the sequencer's count of restarts out stays
exact.
The front end keeps ``mark_count``, the ``adc_count`` of the last entry
that restarted decimation. The ring reports the index that a marked sample
takes on arrival (``mark_index``), whether it is written or dropped by an
overrun or the BIST hold. A dropped sample leaves ``wr_index`` where it was,
so the next sample written takes that index. A strobe that rises while the
adc_clk side is in reset makes no mark, but the first sample written after
the reset always carries one, so a slot that started during a front-end
reset has its window sample 0 there.

For example, at D = 4 with the decimator two entries into a group when the
marked entry is popped, those two entries are dropped, and the marked
decimated sample is the sum of the marked entry and the three after it. The
previous sample in the ring is the last group completed before the marked
entry.

With a 60 MS/s ADC (``adc_valid`` always high) the decimated rate is 60/D MS/s,
and it is two samples per chip, so one decimated sample arrives every 2D core
cycles.

Capture ring
------------

The ring holds the raw decimated samples {Q[15:0], I[15:0]}, not rotated.
Sample index n is 12 bits wide and counts modulo 4,096. Sample n sits in bank
n mod 4 (``u_ring0`` .. ``u_ring3``) at address (n mod 2,048) >> 2, so one
access at one address to all four banks returns the group of four
consecutive samples 4g .. 4g+3.

A free-running 2-bit phase counter shares the banks:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Phase
     - Access
   * - 0
     - search read of one group (all four banks)
   * - 1
     - tracking read of one group (all four banks)
   * - 2, 3
     - write of one sample from the 2-entry write buffer into its bank

Each reader gets one group every four cycles, one sample per cycle. A read is
granted in the cycle of its phase. The macros take it at the end of that
cycle, and ``rvalid`` with the 128-bit data {bank3, bank2, bank1, bank0} is
asserted exactly two cycles after the grant cycle. ``wr_index`` is the index
of the next sample to accept and ``commit_index`` the first index not yet
written into the SRAM. A reader requests only groups whose four samples are
committed.

The sequencer gives the ring the oldest index still needed (``prot_index``).
A sample that arrives while (``wr_index`` - ``prot_index``) mod 4,096 >= 2,048
is dropped, ``wr_index`` stays, and ``overrun`` pulses. While the BIST hold is
up no bank is accessed and arriving samples are dropped without an overrun,
although a marked sample still reports its mark.

PN code
-------

The preamble code comes from a 9-bit LFSR s[8:0] loaded with the slot's seed
(a seed of 0 is replaced by 1). Each step outputs chip s[0], computes
fb = s[0] xor s[4] and shifts s = {fb, s[8:1]}. The code c[0..255] is the first
256 chips after loading, and it repeats every 256 chips. A chip 0 multiplies
by +1 and a chip 1 by -1.

For example, seed 1 starts with the chips 1, 0, 0, 0, 0, 0, 0, 0, 0, 1.

Search
------

The search starts with ``window_base`` (ring index of window sample 0), the
seed and ``freq_est``, the slot's restored carrier frequency. The window is
samples w = 0 .. 574. The search works on x(w) = sample >>> 4 for I and Q
(12-bit).

Hypothesis h (0 .. 255) has code offset k = h >> 2 in half-chips and Doppler
bin b = h & 3. The four bins of one offset are neighbours, so they share a
pass. Hypothesis h runs on lane h mod ``LANES`` in pass h / ``LANES``, so a
search takes P = ceil(256 / ``LANES``) passes, and the last pass may be
partial (its unused lanes write nothing). At 16 lanes, for example,
h = 37 (k = 9, b = 1) runs on lane 5 in pass 2.

Bin rotators
~~~~~~~~~~~~

Bin b turns the samples by the 32-bit phase
θ_b(w) = w x (freq_est + (2b - 3) x 2^23) mod 2^32, so the bins sit at -3, -1,
+1 and +3 times 1/512 cycle per sample from the estimate (at D = 4 the bins
are 58.6 kHz apart). The rotators are shift-and-add. Take the sector
m = θ[31:28], its quadrant Q = m >> 2 and j = m & 3, and the four multipliers::

    mulA(x) = x - (x >>> 6)
    mulB(x) = (x >>> 1) + (x >>> 2) + (x >>> 4) + (x >>> 6)
    mulC(x) = (x >>> 1) + (x >>> 4)
    mulD(x) = (x >>> 3) + (x >>> 4) + (x >>> 7)

The base magnitudes (cm, sm) are (A, D) for j = 0, (B, C) for j = 1, (C, B) for
j = 2 and (D, A) for j = 3. The quadrant then gives the coefficients:

.. list-table::
   :header-rows: 1

   * - Q
     - c
     - s
   * - 0
     - +cm
     - +sm
   * - 1
     - -sm
     - +cm
   * - 2
     - -cm
     - -sm
   * - 3
     - +sm
     - -cm

A coefficient is applied to a sample x by computing its multiplier on x and
negating the result if the coefficient is negative. The rotated sample is
y_i = C(x_i) + S(x_q) and y_q = C(x_q) - S(x_i), kept to 13 bits.

Lanes
~~~~~

A lane for hypothesis (k, b) runs over w = k .. k + 511. Sample w carries chip
t = (w - k) >> 1, and the lane adds ±y_i and ±y_q by c[t] into 20-bit
accumulators. When (w - k) mod 128 = 127, a 64-chip block ends. The lane adds
mag(acc_i, acc_q) to its 23-bit unsigned sum and clears the accumulators. The
result is the sum after four blocks.

Passes and results
~~~~~~~~~~~~~~~~~~

One pass streams w = k_min .. k_max + 511 over its hypotheses' offsets, one
sample per cycle, to all lanes at once. Each pass may add at most 32 cycles of
its own (pipeline fill, restart and result writes that do not overlap the next
pass). Result h is written into ``u_sums`` word h, zero-extended to 32 bits.
The peak is the largest sum, the lowest h on ties, and it is reported as
``peak_hyp`` and ``peak_val``. Done is signalled when every result is written.
An accepted slot strobe or the rise of the BIST hold stops a running search,
with no done. The sequencer registers the start but decodes a stop in the
cycle in which it is seen, so the two can reach the search in the same cycle.
The stop then masks the start and the search does not run. The mask is one
gate at the search's start input in ``rdm_core``. The outcomes around a
search's start and done are given in the interface specification (section
Search against slot strobes and the BIST hold).

A host read of the sums waits for at most one result write. The lanes keep
their sums until they are written, so a pending result write can yield to the
host without loss.

The lanes run on a clock gate that is enabled while the search is busy.

Carrier NCO and rotator
-----------------------

The NCO sits on the tracking path. Its phase update is one cycle, with the
restore mux in the same cycle as the add::

    phase <= restore ? restored_phase : (advance ? phase + freq : phase)

The sine table holds T[k] = round(511 x sin(π/2 x (k + 0.5) / 64)) for
k = 0 .. 63, 9-bit unsigned and rounded half up, so T[0] = 6 and
T[63] = 511. With p = phase[31:24], Q = p[7:6] and k = p[5:0]:

.. list-table::
   :header-rows: 1

   * - Q
     - c
     - s
   * - 0
     - T[63-k]
     - T[k]
   * - 1
     - -T[k]
     - T[63-k]
   * - 2
     - -T[63-k]
     - -T[k]
   * - 3
     - T[k]
     - -T[63-k]

A ring sample (i, q) is derotated to r_i = sat16((i c + q s) >>> 9) and
r_q = sat16((q c - i s) >>> 9). The four multipliers are pipelined over two
stages. Sample n uses the phase before the advance that sample n causes.

Tracking loops
--------------

Tracking runs in sample time, so its results depend only on the samples and
never on the cycle timing. Its state is the code phase φ (2^24 per chip,
2^32 per code period), the code rate (nominally 2^23 per sample),
``code_start`` (code phase at window sample 0), the carrier frequency
integrator f, the NCO frequency word, the lock count, the lock flag and the
block count.

Tracking always starts at window sample 0 with φ = ``code_start`` and the
NCO frequency equal to f. After a search with peak (k*, b*) it first sets
``code_start`` = -k* x 2^23 mod 2^32 and f = freq_est + (2b* - 3) x 2^23,
sets the acquired flag and stores the peak hypothesis. The NCO phase, code
rate, lock count and block count keep their restored values. A track-only
slot starts from the restored state as it is.

For each sample w the NCO-derotated (r_i, r_q) is added with the sign of
chip c[(φ + 2^23)[31:24]] into E, c[φ[31:24]] into P and c[(φ - 2^23)[31:24]]
into L (six 24-bit accumulators). Then φ_next = φ + code_rate and the NCO
advances by its current frequency word.

Each block has its own 64-chip quarter q of the code, and it ends after the
sample at which φ_next[31:30] reaches q + 1 (mod 4), that is, at the next
64-chip boundary ahead. The next block's quarter is then q + 1. A negative
correction can move φ_next back across the boundary just passed, and the
next sample that crosses it again does not end a block. A positive
correction moves the quarter with the phase (q = φ_next[31:30] after the
correction), so a correction that crosses a boundary does not end a block
one sample later either. Tracking starts with q = ``code_start``\ [31:30].
The loops update in this order::

    e_c       = (P_i >= 0) ? P_q : -P_q            (negation kept to 24 bits)
    f         = f + (e_c >>> ki_c)
    nco_freq  = f + (e_c >>> kp_c)                 (uses the new f)
    e_d       = mag(E_i, E_q) - mag(L_i, L_q)
    corr      = ((e_d << 8) mod 2^32) >>> kd       (32-bit)
    φ_next    = φ_next + corr
    code_start = code_start + corr - N x (e_d >>> kr)
    code_rate = code_rate + (e_d >>> kr)
    lock_count = (|P_i| > 2 |P_q|) ? min(lock_count + 1, 65535) : 0
    locked    = lock_count >= 8
    blocks    = min(blocks + 1, 65535)

and the accumulators clear. All 32-bit state wraps modulo 2^32. The NCO
advance after the block's last sample uses the frequency word from before the
update, and the next sample sees the new one. The gains kp_c, ki_c, kd and kr
are 4-bit shifts from the slot's configuration group.

N is the number of window samples fed to the code NCO from window sample 0 up
to and including the block's last sample, counted modulo 2^32. It restarts at
0 whenever tracking starts at window sample 0, that is at a restore start and
at the start from a search result. Going back N samples from the loop's
phase at the new rate instead of the old one lands N x (e_d >>> kr) lower,
which is why that product comes off ``code_start``. After every block end the
loop's own phase then satisfies φ_next = ``code_start`` + N x ``code_rate``
(mod 2^32), so ``code_start`` is that phase referred back to window sample 0.
For example, a block that ends at N = 1,280 with e_d >>> kr = 3 raises the
code rate by 3 and moves ``code_start`` by corr - 3,840.

The code loop resolves the code phase to about half a chip. The early, prompt
and late chips are taken at the sample instants, two samples per chip, so a
change of φ by less than one sample (2^23) leaves most of the chip choices as
they were, and e_d moves in half-chip steps. When the spacecraft's chip edges
fall on sample instants, e_d is 0 over a half-chip band of φ, and otherwise
its sign flips within such a band. In a clean signal and with gains that
damp the loop, it therefore comes to rest up to about half a chip from the
spacecraft's code phase, depending on where its chip edges fall between two
samples. A strong rate gain can carry the loop past the code instead: with
kp_c 0, ki_c 3, kd 8 and kr 12, started one chip off, it lost the code in 4
of 57 trials and ended 2.2 to 2.7 chips away with the lock flag still set by
the carrier test.

Because φ_next = ``code_start`` + N x ``code_rate``, the error of
``code_start`` is the loop's phase error less N times the code rate's
error. The dead band leaves the rate up to about one step of e_d >>> kr
off, so this error grows with the slot's length. With kd 8 and kr 12,
``code_start`` was up to 0.63 chip off after 26,700 samples (loop phase
within 0.40 chip) and up to 0.92 chip off after 80,000 (loop phase within
0.14 chip). Half a chip is one sample, 15 m at D = 6.

At every block end the checkpoint takes the state after the block: the NCO
phase after the block's last sample, f, ``code_start``, code rate, lock
count, lock flag and block count, beside the acquired flag and peak
hypothesis. The restore also loads the checkpoint, and
starting with a search result updates it, so a slot that ends before its
first block end saves what it restored plus the search result. The
checkpoint is what the swap writes back and what the record reports.

Tracking reads the ring at one sample per cycle at most, never past
``commit_index``, and stalls the sample stream at each block end for the loop
update. The update runs in ten steps through one shared adder and shifter,
beside a shifter and a two-stage multiplier of its own for N x (e_d >>> kr).
It holds the sample stream for about 14 cycles, so with samples waiting
tracking takes about 0.9 samples per cycle. It exposes ``track_index``, the ring index
of its next sample. The tracking correlators run on a clock gate that is
enabled while tracking is active or a restore is in progress, and the code
register and the two ring group buffers have clock gates of their own. After a restore, tracking first builds
its 256-chip code register from the seed, which takes up to about 256 cycles,
and then catches up with the samples already in the ring.


Slot sequence
=============

State swap
----------

Edges are counted from the core clock edge at which the synchronized slot
strobe's rise is seen (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Action
   * - 0
     - strobe seen, tracking frozen (the checkpoint stays), search aborted
   * - 1
     - coincidence window closes and the next slot is chosen, the ended
       slot, if its slot_enable was 1, is written back (groups 0 to 2 from
       the checkpoint, group 3 with A_BM = 0) and its record is pushed
   * - 2
     - read of the next slot issued to all four state SRAMs
   * - 3
     - read data captured in the wrappers
   * - 4
     - read data registered beside the units
   * - 5
     - restore: NCO phase, loop state, checkpoint and configuration loaded
   * - 6
     - loops live, first restored loop update possible

Edge 7 is the one spare cycle. The swap has priority at the state SRAMs, but
a host access that was issued at edge 0 finishes in its own cycle. When the
ended slot is to be written back, that access pushes the write-back to
edge 1 and edges 2 to 6 back by one. Only one access can be in flight, so
the swap never takes longer than 7 edges. ``SWAP_CYCLES`` records
6 or 7.

The next slot is 0 when a frame strobe was seen at edge 0 or 1 or is pending,
and otherwise the current slot plus one, or 0 when that is NSLOTS or more (as
it can be after a smaller NSLOTS is written). Because the ended slot is
written back before the next one is read, a slot that follows itself
(NSLOTS = 1) restores exactly the state it just saved. Masking group 3
in the write-back leaves the SRAM copy of a slot's configuration as the host
wrote it, even for the active slot.

The first swap after ``rst_n``, after a BIST run or after a datapath reset has
no active slot to end, so it makes no write-back and no record. The slot
counter advances only on accepted slot strobes, and the first slot after
``rst_n`` is slot 0. A swap that the BIST hold or a datapath reset stops
after edge 1 has already written back and pushed the ended slot, so the
counter then takes the chosen slot, as at the restore. A datapath reset that
the sequencer first sees in the cycle before edge 1 stops the swap one edge
later, so that swap also writes back, records and commits the ended slot. The
tracking unit's loop state is cleared by ``rst_n`` alone, so that write-back
and record hold the state frozen at edge 0, even though ``rst_dp_n`` is
asserted one edge before the sequencer sees it. Strobes are ignored while
CTRL.enable is 0, while the BIST hold is up and while the datapath is in
reset. The outcome of coinciding
strobes and of strobes during a swap is given in the interface specification.

After the restore
-----------------

If the slot's ``slot_enable`` is 0, nothing runs and the ring's protection is
off. Otherwise ``window_base`` is the ring index of the slot strobe's mark.
Each restart comes back to the sequencer as a marked sample, or as a cut
mark when the next restart cuts its group, in the order of the restarts. The
sequencer counts the restarts still out. At an accepted slot strobe they all
belong to earlier strobes, so it skips that many marks and takes the next
marked sample as this slot's mark, which gives ``window_base``. A front-end
reset or a datapath reset clears the count, since it loses the marks out.
So a slot strobe seen before the first entry after a front-end reset is
popped (up to about 60 ns after the release) has its window sample 0 at
that entry, and a later one at its own mark. The mark
reaches the ring about 100 to 250 ns after the strobe, so it may arrive
before or after the restore. Until it has arrived, the ring protects from
``wr_index`` at edge 5, and nothing starts.

Once ``window_base`` is known, tracking starts at window sample 0 from the
restored state in every enabled slot, and the protection follows the older
of ``window_base`` (while a search needs the window) and ``track_index``.

- With ``search_enable``, the search starts as soon as 575 samples from
  ``window_base`` are committed, and runs beside the tracking. At done, the
  tracking unit restores the slot's state once more from the restore
  registers (the SRAMs are not read again), applies the search result, and
  restarts at window sample 0. This catch-up tracking then works through
  the samples that the ring has collected during the search.
  ``SEARCH_CYCLES`` takes the cycles from edge 0 to done.
- Without it, the tracking from the restored state simply continues.

Tracking continues until the next slot strobe. A slot that ends before its
search is done saves the checkpoint of its tracking from the restored state.
The state saved by a slot that ends in the seven cycles after done is given
in the interface specification.
The record of the ended slot is built from its checkpoint and the flags
gathered during the slot, in the format given in the interface
specification.

For example, at D = 6 and 8 lanes a slot with a search runs this way:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycles after the strobe
     - Activity
   * - 0 to 6
     - swap, loops restored at edge 5
   * - about 15 to 30
     - mark arrives, tracking from the restored state builds its code
       register and follows the samples as they arrive
   * - about 6,900
     - 575 samples committed, search starts beside the tracking
   * - about 23,400
     - search done, restore with the search result, catch-up tracking
       from window sample 0 over about 1,950 samples, 0.9 samples a cycle
   * - about 25,900
     - tracking has caught up and follows the samples until the next strobe

Fixed latencies
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - Latency
     - Note
   * - synchronized slot strobe to first restored loop update
     - 6 cycles, 7 at most
     - the specification's limit is 7
   * - NCO phase update with restore mux
     - 1 cycle
     - add and mux in one cycle
   * - rotator
     - 2 cycles
     - four multipliers in two stages
   * - SRAM read (request to wrapper output)
     - 2 cycles
     - macro at edge k, register at k+1
   * - ring read (grant to ``rvalid``)
     - 2 cycles
     -


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - pad, east
     - 8.333 ns (func, bist), 40 ns (shift)
     - everything but the two below
   * - ``adc_clk``
     - pad, west
     - 16.667 ns
     - ADC capture registers and the FIFO's write side
   * - ``spi_sclk``
     - pad, north
     - 40 ns
     - SPI shift logic

The three clocks are asynchronous to one another. Data crosses between them
only in these places:

- the ADC FIFO, with Gray pointers through ``sync_2ff`` both ways and words
  read only after their pointer has crossed, and the adc_clk side's count of
  slot strobe rises, Gray coded through ``sync_2ff`` into clk,
- the SPI handshake, a request level and an acknowledge level through
  ``sync_2ff``, beside holding registers that are stable while they are read,
- the three strobes and the BIST start pin, through ``sync_2ff`` and a rising
  edge detector, and the slot strobe also into adc_clk for the slot mark,
- the resets.

SPI handshake
-------------

After the address of a read, or after the data of a write, the SPI side
copies command, address and data into holding registers and raises a request
flop that ``spi_cs_n`` high clears asynchronously. The core samples the
holding registers only on the synchronized rise of the request, performs the
access, puts read data into a held register and sets the acknowledge. The
acknowledge falls once the access is complete and the synchronized request
is low. A level is used rather than the falling edge because a write's
request can fall before a long access completes. On a read the SPI side loads
its shift register from the held data at the rising edge that launches data
bit 31, if its synchronized acknowledge is 1, and loads all ones otherwise.

The budget for a read at 25 MHz is set by the 8 dummy bits. The request rises
at SCLK rising edge 24 of the frame. The acknowledge must reach the SPI side's
first synchronizer flop before edge 30, so that the second flop holds it when
edge 32 loads the data. That leaves 6 x 40 = 240 ns. About 3 ns go to the
request and acknowledge wires and the setup time, and up to four core cycles
(33 ns) to the request's two-flop synchronizer, one metastable cycle included.
This leaves 204 ns, so every host access must set the acknowledge within
24 core cycles of the cycle in which the core sees the synchronized request,
including any wait for a swap or for a sums write. A swap delays a state
access by at most three cycles and a sums write delays a sums read by at most
one, so at the planned pipeline depth the longest access takes about 12
cycles.

Resets
------

``rst_n`` is asserted asynchronously and released through a ``reset_sync`` in
each domain that it feeds. The CTRL register adds two partial resets, and the
SPI shift logic has a reset of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Reset
     - Source
     - Logic held in reset
   * - ``rst_core_n``
     - ``rst_n``, synchronized to clk
     - sequencer, SPI register file and handshake, MBIST
   * - ``rst_dp_n``
     - ``rst_n`` and not CTRL.dp_reset, synchronized to clk
     - NCO, ring, search, lanes, tracking (its loop state on ``rst_n`` only)
   * - ``rst_fe_n``
     - ``rst_n`` and not CTRL.fe_reset, synchronized to clk
     - front end, clk side (FIFO read side, decimator, ``adc_count``)
   * - ``rst_adc_n``
     - ``rst_n`` and not CTRL.fe_reset, synchronized to adc_clk
     - front end, adc_clk side (capture registers, FIFO write side)
   * - ``rst_spi_n``
     - ``spi_cs_n`` high (``rst_n`` in test mode)
     - SPI bit counter, shift registers, request, acknowledge synchronizer

The spi_sclk domain has no reset synchronizer, because its clock runs only
during a transfer and a synchronizer would eat the first two command bits.
Its logic is cleared while ``spi_cs_n`` is high, and that release is timed as
recovery against the first SCLK edge. The host keeps ``spi_cs_n`` high while
``rst_n`` is low. The FIFO's two sides leave reset at different times, which
is harmless because both pointers restart at zero and the read side only
sees entries whose pointer has crossed.

A CTRL write takes effect at the clk edge that performs it. CTRL.enable acts
from that edge, so a slot strobe seen at the same edge is already accepted.
CTRL.dp_reset passes through ``u_dp_reset``, which releases ``rst_dp_n`` two
edges after the write that clears the bit, and the sequencer reads the
datapath's reset through a register of its own, one edge later still. A slot
strobe or SUMS access seen up to the second edge after that write is
therefore ignored or refused, and one seen at the third edge or later is
served. For example, with the write at edge 40, a strobe seen at edge 42 is
ignored and one seen at edge 43 starts a swap.

A write that sets CTRL.dp_reset asserts ``rst_dp_n`` at once, and the
sequencer sees it at the next edge. A slot strobe seen at the write's edge or
the next one is still accepted, and its swap ends the active slot with a
write-back and record, as described under State swap. One seen later is
ignored, and the active slot is dropped with its SRAM words untouched.

What each reset does at the ports, and when the first access after it is
accepted, is given in the interface specification. No port accepts a transfer
while the logic behind it is in reset.


Modes, BIST and scan
====================

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 14 50

   * - Mode
     - test_mode
     - scan_en
     - BIST enable
     - Clocks timed
   * - ``func``
     - 0
     - 0
     - 0
     - clk 8.333 ns, adc_clk 16.667 ns, spi_sclk 40 ns
   * - ``bist``
     - 0
     - 0
     - 1
     - as func
   * - ``shift``
     - 1
     - 1
     - 0
     - clk 40 ns drives every flop through the test clock muxes

With ``test_mode`` high the clock muxes put clk on the adc_clk and spi_sclk
domains and every reset synchronizer is bypassed to ``rst_n``. ``scan_en``
selects the scan input of every flop that the flow inserts, and it is also
the test enable of every clock gate, so each gate is open during shift.

We take ``scan_en`` rather than ``test_mode`` as the gates' test enable for
two reasons. Capture then runs on the functional enables, so a fault in a
gate's enable logic shows up in the captured state instead of being masked
by a gate that is always open. And a functional run with ``test_mode`` high
(the ``test_mode`` case, which clocks the front end from clk) keeps the
gates' savings, which matters because that run sets the highest IR drop at
the clock cells (section Beside the sign-off figure).

Memory BIST
-----------

A BIST run starts from CTRL.bist_start or from the pin ``scan_in[0]`` while
``test_mode`` is low. The pin is synchronized and its rising edge starts a
run, but only after it has been seen low since reset or since test mode was
left, so a pin left high cannot start a March by itself. A start while a run
is busy is ignored.

The kit's SRAM datasheet (section Operation Tables) forbids any access in
the cycle before and after A_BIST_EN changes. The run therefore goes as
follows:

1. raise the hold, which forces A_MEN low in all nine wrappers, stops a
   running search and stalls the ring schedule, tracking, swaps and host
   SRAM accesses,
2. wait one idle cycle and set A_BIST_EN (one register for all nine),
3. wait one idle cycle and run March C- on all nine macros in parallel from
   one address counter, ``u_sums`` sitting out addresses 256 and above,
4. clear A_BIST_MEN, wait, clear A_BIST_EN, wait, and drop the hold.

The March is ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0) with all-zero
and all-one words and all mask bits set, 10 operations per address. Reads
are compared at the wrapper output and set one fail bit per SRAM. Done is
sticky until the next start or reset, and fail is the OR of the fail bits.
When the hold rises, the sequencer drops its active slot without a
write-back or record and stops its search, as a slot strobe does. A search
whose start meets the rise does not run. Afterwards the SRAM contents are
lost and there is no active slot.

Scan
----

Every flop is replaced by a scan flop after the floorplan, and four chains
are stitched by location after global placement, balanced to within one flop
(about 1,600 flops each at 6,500 flops). Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Shift runs at
25 MHz on clk. Every flop in the library is rising-edge, so the shift hazard
is skew between the clk tree and the trees behind the two clock muxes, and
hold repair in shift mode covers it.


Sizes and margins
=================

Capture window
--------------

A lane integrates the whole preamble, 256 chips at two samples per chip, or
512 samples, at its own offset. The largest offset is 63 half-chips, so the
window is 512 + 63 = 575 samples.

Search time
-----------

Pass p holds hypotheses p·L .. p·L + L - 1 (L = ``LANES``) and streams
512 + spread_p samples, where spread_p is the difference between its largest
and smallest offset. With the overhead bound of 32 cycles per pass::

    S(L) = Σ_p (512 + spread_p + o),   o <= 32

At 16 lanes every pass covers four offsets (spread 3), so a search streams
16 x 515 = 8,240 cycles (68.7 us) and takes at most 16 x 547 = 8,752 cycles
(72.9 us).

Decimation bounds
-----------------

Two bounds limit D, and both depend on ``LANES``.

The search must end within the 200 us shortest slot, 24,000 cycles from the
slot strobe's edge at the pin. The window starts at edge 5 and its 575
samples arrive within 575 sample periods of 2D cycles. We budget one more
sample period for the front end's latency. Then come the search and 16
cycles of allowance: 3 to synchronize the strobe, 6 from edge 0 to edge 5
with an SPI push, 4 from the last committed sample to the search start and 3
from done to the interrupt pin. This gives::

    search_cycles = 16 + 576 · 2D + S(L) <= 24,000
    D_max(L)      = floor((23,984 - S(L)) / 1,152)

The ring must keep the window while the search runs. The other
2,048 - 575 = 1,473 positions take the samples that arrive during the search
and the few cycles (8 allowed) before tracking takes over the protection.
From then on tracking reads up to one sample per cycle while a new one
arrives every 2D cycles, so the backlog only shrinks::

    (S(L) + 8) / 2D <= 1,473
    D_min(L)        = ceil((S(L) + 8) / 2,946)

.. list-table::
   :header-rows: 1

   * - LANES
     - Passes
     - Spread of a full pass
     - S at o = 0
     - S at o = 32
     - D_min
     - D_max
   * - 8
     - 32
     - 1
     - 16,416
     - 17,440
     - 6
     - 5 (6 if o <= 20)
   * - 12
     - 22
     - 2
     - 11,306
     - 12,010
     - 5
     - 10
   * - 16
     - 16
     - 3
     - 8,240
     - 8,752
     - 3
     - 13
   * - 20
     - 13
     - 4
     - 6,707
     - 7,123
     - 3
     - 14

At 16 lanes D therefore runs from 3 to 13. At D = 13 a search ends
16 + 14,976 + 8,752 = 23,744 cycles after the strobe, 256 cycles inside the
limit, and at D = 14 it would take 24,896. At D = 3 the ring takes
(8,752 + 8) / 6 = 1,460 samples during the search, 13 fewer than it has
room for. At 8 lanes only D = 6 works, and only if the search keeps its pass
overhead to 20 cycles.

The chip is built with 8 lanes. Its passes take 516 cycles (o = 3) and a
search adds 26 cycles of start and collection, so S(8) = 32 x 516 + 26 =
16,538 cycles. That gives D_max = floor((23,984 - 16,538) / 1,152) = 6 and
D_min = ceil(16,546 / 2,946) = 6, so D = 6 (10 MS/s from a 60 MS/s ADC, 5
Mchip/s) is the one decimation the chip supports. At D = 6 a search ends
about 16 + 6,912 + 16,538 = 23,466 cycles after the strobe.

Ring write margin
-----------------

Writes get two of every four cycles, 60 MS/s of write bandwidth at 120 MHz.
At D = 3 the samples arrive at 20 MS/s, a third of that, so the 2-entry write
buffer never fills. The front end's FIFO is written at 60 MHz at most and read
at 120 MHz, so it stays nearly empty. It can fill only while clk runs slower
than the ADC's sample rate, which is outside the clocks' ratings, and
``fe_overflow`` then reports the dropped samples.

Strobe coincidence
------------------

The sequencer counts a frame or epoch strobe that it sees at edge 0 or 1 of
a slot strobe. In the worst case the slot strobe reaches its synchronizer
flop just before a clk edge, and a frame strobe that trails it by D at the
pins still lands before the next edge when D plus the spread S is at most
one clk period. S is the frame or epoch strobe's arrival at its first
synchronizer flop less that flop's clock arrival, minus the same for the
slot strobe. With D = 8 ns, S may be up to 0.33 ns, and we hold it to
0.3 ns at the slow and the fast corner on the final database
(``make strobe-spread``). A frame strobe that trails by more than 8 ns and
less than two periods may be seen at edge 1 or 2, so it can count either
way.

SRAM read path
--------------

The macros' clock-to-output at the slow corner (1.08 V, 125 °C) is 6.42 ns
for the 512x64 macros, 6.38 ns for the 512x32 and 5.13 ns for the 256x32, at
the lightest load and fastest clock slew in their Liberty tables. The budget
of the tightest one, the 512x64:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - clock period
     - 8.333
   * - clock-to-output, light load
     - -6.42
   * - 5% late derate on it
     - -0.32
   * - setup uncertainty
     - -0.25
   * - setup of the output register (data slew near 0.1 ns)
     - -0.2
   * - left for wire and local skew
     - 1.14

At 0.064 pF on A_DOUT, the most the macro allows, and a 0.2 ns clock slew,
the clock-to-output grows to 6.61 ns and the margin shrinks to about 0.9 ns. The chip's skew limit of
0.6 ns is therefore not enough here. The local skew between a macro's clock
pin and its output register must stay under 0.5 ns, and the register sits at
the macro's pins so that the wire takes the rest.

Outline
-------

Utilization is standard-cell area after scan replacement plus macro area,
over the whole core, the reserved square included, and 53% at RTL freeze fixes
the outline::

    core edge = sqrt((A_cells + A_macros) / 0.53)

Before synthesis we estimate A_cells from 6,500 scan flops at about 65 um²
and 26,500 other cells at about 12 um², 0.74 mm². With the macros' 0.969 mm²
that gives a core of 3.22 mm², an edge of about 1.80 mm. At RTL freeze the
synthesized netlist replaced the estimate and fixed the edge at 1,815 um
(``CORE_EDGE`` in the flow configuration). The outline stays there for later
RTL, and the floorplan script reports the edge that 53% would now give
beside it (1,845 um for release 1.4.2's netlist, whose core is then 54.6%
full).

Each side of the die adds a 70 um seal ring offset, a 70 um bond pad, the
180 um pad cell and a 40 um channel for the core ring and the Q-data wires,
360 um in all, so the die is about 1.80 + 0.72 = 2.52 mm square. The
frozen core edge of 1,815 um gives a die of 2,535 um.

Pads
----

There are 48 signal pads and 20 supply pads, 17 on each side:

.. list-table::
   :header-rows: 1

   * - Side
     - Signal
     - Core VDD, VSS
     - IOVDD and IOVSS
     - Total
   * - west
     - 14
     - 1 + 1
     - 1
     - 17
   * - south
     - 12
     - 2 + 2
     - 1
     - 17
   * - east
     - 14
     - 1 + 1
     - 1
     - 17
   * - north
     - 8
     - 1 + 1
     - 7
     - 17

A side of the 2,535 um die has 2,535 - 2 x 140 - 2 x 180 = 1,895 um between the
corner cells, and 17 pads of 80 um take 1,360 um of it. The rest is pad
filler.


Floorplan
=========

The reserved square is the core's northeast 300 um x 300 um. It has no rows,
cells, macros, fill cells or routing on Metal1 to Metal5, and only the
TopMetal1 and TopMetal2 grid crosses it. Signals route on Metal1 to Metal5.

The placement follows the data flow from the southwest corner:

- The ADC pads fill most of the west and south sides. The 25 capture
  registers and the FIFO's write side are clustered in the southwest corner,
  with ``adc_clk`` on the west pad nearest it, so the adc_clk tree stays
  small. The long pad wires fit the ADC budget, which has about 5 ns of setup
  slack. Q-data wires from the south pads run in the channel between the pad
  ring and the core.
- The capture ring wraps the front end: ``u_ring0`` and ``u_ring1`` on the
  south edge with pins north, ``u_ring2`` and ``u_ring3`` on the west edge,
  rotated, with pins east.
- The lanes fill the south-centre north of the ring banks, with ``u_sums`` on
  the south edge east of ``u_ring1``. The broadcast pipeline runs through the
  middle of the lane array.
- Tracking and the NCO sit together in the centre-west, between the west ring
  banks and the state SRAMs, because the carrier loop updates the NCO
  continuously.
- ``u_state0`` lies on the north edge with pins south, ``u_state1`` on the
  east edge below the reserved square with pins west, and ``u_state2`` and
  ``u_state3`` back to back in the upper interior with pins north and south.
  The sequencer, SPI target and BIST controller fill the band between them
  and the north edge.

Every SRAM pin edge faces logic, with at least 40 um to the next macro, and
macros sit flush with the core edge where they touch it. Long state buses get
one register stage, which edge 4 of the swap allows for.

Two 512x64 macros (784 um) don't fit on one core edge beside the ring banks
or the reserved square, so at least one state SRAM stands in the core. An
arrangement with ``u_state2`` in the northwest corner on the west edge,
``u_ring3`` on the south edge, ``u_sums`` on the east edge and ``u_state3``
alone in the core was compared with this one at global route (run r18), in
three variants. Each routed 11 to 22% more wire, gave a clock tree with 1.7
to 2.6 ns of skew against 0.70 ns here, and missed setup on the global-route
estimate by 0.65 to 1.74 ns, so the pair stays. The band's nets and clock
leaves are taken up by the ECO stage after routing.


Power grid
==========

A TopMetal1 and TopMetal2 core ring is joined to each core supply pad by wide
straps. A TopMetal2 and TopMetal1 mesh covers the whole core, the reserved
square included, with a tighter pitch over the lanes, and Metal1 follow-pin
rails reach it through via stacks. The core supply pads sit nearest the lanes
and away from the reserved corner.

Each SRAM's supply pins (VDD!, VDDARRAY!, VSS!) are Metal4 bars that run
upright in the macro's own frame. Over an unrotated macro, horizontal Metal5
stripes cross them. Over a rotated macro (``u_ring2``, ``u_ring3``,
``u_state1``) the bars run east to west, parallel to Metal5, so vertical
TopMetal1 straps drop onto them through via stacks in a macro grid of their
own. Metal5 straps stay out of the lane area, where the broadcast fan-out
and the state buses need the tracks.

Limits
------

The IR-drop limits are a percentage of the 1.2 V nominal core supply:

.. list-table::
   :header-rows: 1

   * - Where
     - At 1.25 x virus power
     - At virus power
   * - every cell, each rail
     - 2% (24 mV)
     - 1.6% (19.2 mV)
   * - clock buffers and clock gates
     - 1.5% (18 mV)
     - 1.2% (14.4 mV)

Static drop is linear in current, so sign-off checks the right-hand column at
the virus power itself. The chip is one level, so the whole budget is its
own, measured at the supply pins of the cells and macros. The clock-cell
figure is the VDD drop plus the VSS rise at the same cell, because the cell
sees the difference of its two rails. Our own scripts read it from
sign-off's per-instance voltages.

Grid dimensions
---------------

The figures below are those of ``flow/pdn.tcl`` and ``flow/pads.tcl``, with
the sheet resistances of the kit's technology LEF (Metal1 0.135 ohm/sq,
Metal2 to Metal5 0.103, TopMetal1 0.021, TopMetal2 0.0145; Via1 to Via4 20 ohm
a cut, TopVia1 4 ohm, TopVia2 2.2 ohm). Each net has its own set of straps,
and the VSS straps sit half a pitch from the VDD straps.

.. list-table::
   :header-rows: 1
   :widths: 26 20 18 36

   * - Part (each net)
     - Layer
     - Width, pitch
     - Resistance
   * - core ring, 6 um from the core, 5 um between the nets (rule TM2.bR)
     - TopMetal1 east and west sides, TopMetal2 north and south
     - 10 um
     - 2.1 and 1.45 mohm/um
   * - mesh, north to south
     - TopMetal1
     - 2.2 um, 75.6 um (24 straps)
     - 0.72 ohm/sq as a sheet
   * - mesh, east to west
     - TopMetal2
     - 2.2 um, 75.6 um (24 straps)
     - 0.50 ohm/sq as a sheet
   * - lane columns (x 619 to 1,905 um), extra straps over the whole height
     - TopMetal1
     - 2.2 um, 75.6 um between the others (18 straps)
     - 0.36 ohm/sq
   * - lane rows (y 622 to 1,378 um), extra straps over the whole width
     - TopMetal2
     - 2.2 um, 75.6 um between the others (11 straps)
     - 0.25 ohm/sq
   * - follow-pin rails
     - Metal1
     - 0.44 um, 7.56 um
     - 0.31 ohm/um
   * - rail to TopMetal1 strap
     - Via1 to Via4 (1 x 5 cuts each), TopVia1 (1 x 2)
     - at every crossing
     - 18 ohm a stack
   * - TopMetal1 to TopMetal2 strap
     - TopVia2, one cut
     - at every crossing
     - 2.2 ohm
   * - upright SRAMs
     - Metal5 over the Metal4 bars
     - 2.0 um, 20 um
     -
   * - rotated SRAMs
     - TopMetal1 onto the Metal4 bars
     - 2.2 um, 25.2 um
     -

The lane columns and rows cross in the middle of the core, so the lanes and
the band below the state SRAMs get a mesh of 37.8 um in both directions,
about half the sheet resistance of the rest.

The five VDD and five VSS pads are named for their side, and each pair sits
side by side (centres of the pad cells, die coordinates):

.. list-table::
   :header-rows: 1

   * - Pads
     - Side
     - VDD at
     - VSS at
   * - ``u_pad_vdd_w0``, ``u_pad_vss_w0``
     - west
     - (230, 1,261)
     - (230, 1,370)
   * - ``u_pad_vdd_s0``, ``u_pad_vss_s0``
     - south
     - (1,043, 230)
     - (1,152, 230)
   * - ``u_pad_vdd_s1``, ``u_pad_vss_s1``
     - south
     - (1,370, 230)
     - (1,479, 230)
   * - ``u_pad_vdd_e0``, ``u_pad_vss_e0``
     - east
     - (2,305, 607)
     - (2,305, 716)
   * - ``u_pad_vdd_n0``, ``u_pad_vss_n0``
     - north
     - (498, 2,305)
     - (607, 2,305)

The ring is joined to the supply bus of every pad cell, but only the five
pads of each net bring current in. Sign-off feeds each net at the pin shapes
of its five bond pads and does not model the pad cells' own bus.

Load
----

The grid is sized for the virus workload at 1.25 times its power. On run
r13a's routed database (before the post-route repair, ``5_2_route``) the virus
draws 57.09 mW at the typical corner, so each rail carries 59.3 mA at 1.25
times that. The clock tree takes 57% of it (40.8 mW at 1.25 times). The
sequencer, the lanes, tracking and the rest of the search take 5.5, 5.3, 5.2
and 4.1 mW. The nine SRAM wrappers take 3.3 mW with their output registers,
of which 0.65 mW is the macros' own power (an estimate from their Liberty
tables).

``scripts/ir_map.py`` sums the instance power of sign-off's power map in 6 x
6 tiles of about 302 um, with north at the top. These are the currents of
each tile in mA at 1.25 times virus power (run r13a, ``5_2_route``)::

    0.00  0.00  0.33  1.21  1.19  0.00
    0.25  1.68  0.38  0.31  0.50  0.00
    0.74  3.17  3.03  4.51  4.84  0.92
    0.73  5.33  3.96  4.23  4.93  1.37
    0.18  3.33  2.43  2.47  2.71  0.44
    0.04  1.63  0.79  0.79  0.83  0.06

The two middle rows (y 966 to 1,570 um, the north half of the lanes and the
band below the state SRAMs) draw 64% of the current. The northeast tile is
the reserved square and draws nothing. The band between the lanes and
``u_state3`` (y 1,409 to 1,449 um, x 1,050 to 1,835 um) holds a row of
sixteen-fold clock buffers and draws 3.1 mA, 5% of the current on about 1% of
the core's area.

Release 1.4's database (run r29), with the clock buffers sized to their
loads, draws 42.99 mW under the virus, so each rail carries 44.6 mA at 1.25
times that. The clock cells take 43.5% (18.69 mW) and the registers' clock
pins another 43.0% (18.49 mW); the sequencer, the lanes, tracking and the
rest of the search take 5.5, 5.3, 5.2 and 4.1 mW at 1.25 times, as before.
The same tiles in mA at 1.25 times virus power (run r29, ``6_final``)::

    0.00  0.00  0.25  1.09  0.65  0.00
    1.41  0.94  0.25  0.23  0.26  0.03
    1.15  2.46  1.73  3.23  2.79  0.99
    0.63  3.78  2.72  4.11  2.57  0.86
    0.17  2.50  2.04  2.56  1.67  0.25
    0.09  0.92  0.79  0.79  0.73  0.00

The two middle rows still draw the most, 60% of the current.

Where the power goes
--------------------

``make power-breakdown`` splits the virus power by class and unit, follows
the clock tree level by level, and finds the registers that the clock runs
while they hold their value. It reads sign-off's own activity, port loads
and typical extraction, and its total must agree with sign-off's within
0.5%. On the release 1.3 flow rebuilt from this RTL (run r26) it gives, at
the tree step with placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Class
     - Cells
     - mW
     - Share
   * - clock buffers and inverters
     - 2,491
     - 31.20
     - 56.0%
   * - register clock pins
     - 6,652
     - 18.65
     - 33.5%
   * - combinational cells
     - 46,391
     - 2.85
     - 5.1%
   * - register data
     -
     - 2.26
     - 4.1%
   * - SRAM macros
     - 9
     - 0.50
     - 0.9%
   * - clock gates, clock muxes, pads
     - 369
     - 0.21
     - 0.4%
   * - total
     -
     - 55.66
     -

The clock network therefore draws nine tenths of the chip's power, and
almost none of it is data. Of the 31.2 mW in the tree, 28.8 mW are
sixteen-fold buffers (1,738 on clk). The leaf level alone holds 1,012 cells
for 14.0 mW. A leaf net carries 34.5 fF on average (12.4 fF of it wire) for
a fanout of 6, a load that a four-fold buffer drives easily. The switched
capacitance of the clk tree is 27.1 pF of wire, 18.8 pF of sink pins and
34.9 pF of buffer inputs, so the buffers' own inputs outweigh the wire, and
the buffers' internal power (21.0 mW) is twice the switching of all clock
nets (9.3 mW).

The register clock pins are the second part. 2,810 registers and the SRAM
clock pins hang on clk with no gate, and their pins take 13.0 mW, beside
22.8 mW of the buffers that feed them. The sequencer's registers (4.37 mW
of clock pins) hold their value in almost every cycle, the tracking
unit's (3.72 mW, of which 98.5% while holding) too, and of the search's
4.78 mW, 88% is spent while holding. The existing gates already stop the
record queue (enabled in under 0.1% of cycles), the tracking buffers and
code registers, and the lanes (enabled 39% of the run).

Power reductions
----------------

Each change comes from the breakdown. Savings are estimates at the tree
step, with placement parasitics and the virus activity carried down each
tree (each gate's output rate on the buffers below it).

.. list-table::
   :header-rows: 1
   :widths: 28 38 14 20

   * - Change
     - Cause in the breakdown
     - Saving
     - Status
   * - clock buffers sized to their loads (Clock tree)
     - sixteen-fold buffers at every level, 28.8 of 31.2 mW
     - 13.0 mW
     - taken in release 1.4
   * - clock gates on the sequencer's restore and state groups, tracking's
       loop registers and the search's held registers
     - 13.0 mW of ungated clock pins, most of them holding
     - up to about 8 mW with their leaf buffers
     - not taken (below)
   * - downsizing cells that repair upsized
     - combinational cells draw 2.85 mW in all
     - under 0.5 mW
     - not taken
   * - SRAM accesses that nothing reads
     - the nine macros draw 0.50 mW in all
     - under 0.2 mW
     - not taken

The buffer sizing alone should bring the virus power from 55.7 to about
42.5 mW, within the 47.4 mW goal, and it changes neither the RTL nor the
netlist's function, so scan, BIST and the testbench are untouched. On the
routed chip it gave 42.99 mW (release 1.4, run r29, sign-off's
``power_mw``), 23% below release 1.3's 55.77 mW. The clock buffers and
inverters fell from 31.56 to 18.69 mW, and the register clock pins, at
18.49 mW, now draw as much as the tree.

Clock gates on held registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 takes the clock gates. The breakdown of release 1.4 by
register group (run r30) finds 102 groups of 16 or more flops that load in
under half of the virus's cycles, holding 19.6 mW with their share of the
leaf buffers. We gate every such group whose load condition can be had from
a register or a shallow decode, one gate per group or per set of groups
that load together:

.. list-table::
   :header-rows: 1
   :widths: 18 8 30 26 18

   * - Unit
     - Gates
     - Groups (flops)
     - Enable
     - Held in r30 (mW)
   * - sequencer
     - 11
     - restore words (197 after synthesis), host read words (128), request
       and answer registers (93), epochs, window and mark base, swap and
       search figures and counters (181)
     - each group's own load conditions, ORed; the host read words on a
       changed state SRAM output or a host access
     - 3.9
   * - record queue
     - 5
     - entry words (128), head word (33)
     - a push, a new word or head select, a shift (flags set in reset)
     - 1.1
   * - SPI target (clk side)
     - 3
     - access, answer and register file groups (105)
     - own load conditions
     - 0.6
   * - SRAM wrappers
     - 9
     - output registers (4 x 64, 5 x 32)
     - an access on either port at the last edge (flag set in reset)
     - 2.8
   * - ring
     - 1
     - write buffer (64)
     - an offered sample or a bank write
     - 0.4
   * - search
     - 5
     - samples (96), parameters and bin walk (91), fetch (51), stream and
       collection (55), peak (31)
     - own load conditions, the start request, a walk step registered a
       cycle early
     - 1.3
   * - lanes (lane enable ANDed in)
     - 8
     - block, magnitude and sum registers (127 per lane)
     - a block end and the two stages after it, a shift, a pass start, and
       the first two lane edges after a reset
     - 2.6
   * - tracking
     - 9
     - loop constants and figures (218), sample and code phase (64), code
       indices (17), search result (64)
     - each register's hold select, own load conditions, a changed search
       peak
     - 1.9
   * - tracking correlators (correlator enable ANDed in)
     - 2
     - accumulators (144), loop update registers (338)
     - a clear or accumulate; a loop step or a changed code rate
     - 1.9
   * - NCO
     - 3
     - operand copies (136), products (104), outputs (32)
     - restore or input valid, table valid, product valid
     - 1.2
   * - front end
     - 10
     - FIFO entries (8 x 25, on adc_clk), pop data (25), integrate-and-dump
       (105)
     - the entry's write, FIFO not empty, pop valid
     - 1.0

The 66 new gates join 8 of release 1.4's 9, 74 in all. The ninth, the
correlator gate, clocked only the registers that the accumulator and loop
gates now take, so it is gone. No gate sits below another: the lanes' block
gates and the correlators' gates take the lane or correlator enable ANDed
into their own, which opens them in exactly the cycles in which the two
gates in a row did, and keeps every gated register one gate deep in the
tree. Every register keeps its
own enable where it had one, so the gated design equals the ungated one by
construction. Where a register used to load every cycle (the SRAM output
registers, the queue and host read words, the code indices, the search
result and the lanes' magnitude registers) a flag or a registered
condition opens its gate in every cycle in which its input can have
changed, and in reset and the cycle after it. Proofs by k-induction show
each changed unit equal to release 1.4's from reset (``formal/gates_seq.py``,
``formal/search_gates.py``, ``formal/gate_proofs.py``), and each is seen to
fail on an enable with one term dropped.

Held power is an upper bound on the saving. A gate's output still toggles
in the cycles in which it is enabled, and each gate costs about 2.5 uW
and its enable logic about as much, 0.4 mW for the 66. We expect 9 to
13 mW less. The power goal of release 1.5 is 36.5 mW, 15% below release
1.4's 42.99 mW, and the gates alone should reach it.

On the routed chip before its ECO stage (run r32) the virus draws
17.94 mW, 58% below release 1.4's 42.99 mW and well inside the goal. The
clock buffers and inverters fall from 18.69 to 6.82 mW and the register
clock pins from 18.49 to 4.83 mW, so the gates take far more than the
plan's estimate: the held share of most groups is near 100%, and a closed
gate also stops the leaf and mid-level buffers of its rebuilt branch, which
the plan counted only at the leaves. The 74 gates draw 0.17 mW. Release
1.5 is not made yet, because the routed clock tree's skew (1.07 ns on r32's
first clock map) is over its limit and the ECO's clock passes do not yet
work on a tree of gated branches (run r32's record).

In reset every gated register with a reset still clears through its
asynchronous input, and the flags that stand in for an every-cycle load are
set by reset, so registers without reset keep sampling as before. In shift
``scan_en`` opens every gate. In BIST the hold stops the units, so their
gates close, while the SRAM output registers load after every BIST access
through their flags. With ``test_mode`` high and ``scan_en`` low (capture,
and the ``test_mode`` workload) the gates follow their functional enables.

Enables come from registers through a few gates at most, because a gate
sits above its registers in the tree and its enable has a few hundred ps
less than a path between two registers. No enable comes from an SRAM
output or an adder. The deepest are tracking's sample enable (four gate
levels), the 8-bit compare of the search peak against its copy, and the
FIFO's full compare on adc_clk. Every enable path is timed at the gate's
own clock pin with the chip's OCV and uncertainty, with no exception.

Trunk sized to its loads
~~~~~~~~~~~~~~~~~~~~~~~~

The 441 sixteen-fold trunk nets of clk draw 8.22 mW and drive a median of
48.7 fF (run r30). We size the trunk buffers that drive little after the
tree step (section Clock tree).

Hand estimate
-------------

We take the mesh as a sheet of 0.6 ohm/sq (the geometric mean of 0.72 and
0.50) outside the lane cross and 0.3 ohm/sq inside it, and the ring together
with the three mesh straps nearest to it as a 16.6 um wide top-metal line of
about 1.1 mohm/um. All figures below are at 1.25 times virus power.

The reserved square is fed from ``u_pad_vdd_n0`` and ``u_pad_vdd_e0``. The
pad slots keep the supplies away from the northeast corner, so the ring runs
3,290 um between these two around it. That stretch feeds the northeast
quarter of the core, whose nine tiles draw 13.5 mA. A line fed at both ends
with its load spread evenly drops by I R L / 8 at its middle::

    13.5 mA x 1.1 mohm/um x 3,290 um / 8 = 6.1 mV

The square itself draws nothing, so this is also the drop at the cells and
SRAM pins along its west and south edges.

The band below the state SRAMs lies 1,150 to 1,290 um from every pad. Its
drop adds three parts:

- the ring between the south and west pads: the longest stretch (``w0`` to
  ``s0``, 1,581 um) carries about its share of the current, 12.8 mA, so
  12.8 mA x 1.1 mohm/um x 1,581 um / 8 = 2.8 mV,
- the sag of the mesh from its edge to the middle: a square sheet fed at its
  edge with an even load sags by 0.0737 I R at its centre, so
  0.0737 x 59.3 mA x 0.45 ohm/sq = 2.0 mV, with 0.45 ohm/sq as the mean of
  the two meshes on the way,
- the local drop at the clock buffer row: about 2.5 mA of the band's 3.1 mA
  flows into two rails, through about 40 via stacks of 18 ohm, so 1.1 mV,
  and 0.1 mV along the rails.

That adds up to 5.9 mV. The even load of the sag formula is the weakest
assumption: the middle of the core draws two thirds of the current, which
deepens the sag.

Measured drop
-------------

Sign-off's ``ir`` item and ``scripts/ir_map.py`` give these figures at 1.25
times virus power, against the estimate. The map of run r13a's routed database
is in the run record (``runs/ir_record.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Where
     - Estimate
     - r13a routed, ``5_2_route``
     - r19 final, ``6_final``
   * - VDD, worst cell
     - 5.9 mV
     - 8.98 mV (0.75%) at ``clkbuf_leaf_238_clk_core_regs`` (1,359, 1,432)
     - 8.10 mV (0.67%) at ``clkbuf_5_24_0_clk_core_regs`` (1,516, 1,433)
   * - VSS, worst cell
     - 5.9 mV
     - 7.09 mV (0.59%) at ``clkbuf_leaf_269_clk_core_regs`` (1,406, 1,428)
     - 6.65 mV (0.55%) at ``clkbuf_7_99_0_clk_core_regs`` (1,548, 1,429)
   * - clock cells, VDD drop plus VSS rise
     -
     - 16.03 mV (1.34%) at ``clkbuf_7_58_0_clk_core_regs`` (1,376, 1,432),
       the worst of 2,596 clock cells
     - 14.62 mV (1.22%) at ``clkbuf_7_99_0_clk_core_regs`` (1,548, 1,432),
       the worst of 2,499 clock cells
   * - VDD along the reserved square's west and south edges
     - 6.1 mV
     - 4.9 mV mean, 5.75 mV at most (``u_state0``'s pins, an estimate from
       the SRAM's abstract)
     - not read on r19
   * - VDD in the band below the state SRAMs
     - 5.9 mV
     - 7.26 mV mean, 8.98 mV at most
     - not read on r19
   * - virus power (typical corner)
     -
     - 57.09 mW
     - 55.84 mW

The worst cells of both rails and every one of the ten worst clock cells
sit in the band below ``u_state3``, where the specification expected the peak.
The estimate is a third low there and slightly high at the reserved square.
The cells at the grid's edge read 4 to 4.5 mV already, and the lane cross
holds the interior to 5.5 to 7 mV. SRAM pins read 4.3 to 6.4 mV on VDD, and
those figures are estimates, because the macros' current comes from their
Liberty power and the drop stops at the pins of their abstract views.

Beside the sign-off figure
--------------------------

Three more runs of sign-off's ``power`` and ``ir`` items on the same database
show how the figure moves with the load. Each added one ``[power]`` setting
to the chip's configuration (``corner``, ``from_ns`` and ``to_ns``, or
``workload``) in a copy outside the repository, and ``scripts/ir_map.py``
read each one. All figures are at 1.25 times the run's power:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Load
     - Power
     - VDD
     - VSS
     - Clock cells
   * - virus, whole run, typical corner (the sign-off figure)
     - 57.09 mW
     - 8.98 mV
     - 7.09 mV
     - 16.03 mV
   * - virus, whole run, fast corner (1.32 V)
     - 70.69 mW
     - 9.99 mV
     - 7.92 mV
     - 17.85 mV
   * - virus, search only (120 to 240 us), typical
     - 76.59 mW
     - 10.77 mV
     - 8.58 mV
     - **19.31 mV, over 18**
   * - test_mode run, its search (40 to 180 us), typical
     - 93.46 mW
     - 12.49 mV
     - 10.03 mV
     - **22.47 mV, over 18**

Scaled linearly from the sign-off solution, the grid takes 1.12 times the
current of 1.25 times virus power (1.40 times the virus current, 80 mW at the
typical corner) before the clock cells reach 18 mV, and 2.67 times (3.34
times the virus current) before a rail reaches 24 mV. The clock-cell limit
therefore binds first, and at the fast corner only 0.15 mV remain.

The virus's search draws 34% more than its whole-run average, more than the
25% that the limits allow for, because sign-off averages the power over the
whole run, bring-up and the tail after the search included. The drop rises by
only a fifth, since most of the extra current is drawn by the lanes near the
south pads, but over the search alone the clock cells miss their limit by
1.3 mV. The specification's limit is at 1.25 times the virus power as
sign-off measures it, so the sign-off figure stands, but this margin is thin.

On run r19's final database, after the post-route repair and the ECO, the
same search window draws 75.34 mW. At 1.25 times that the rails read
9.84 mV (VDD) and 8.08 mV (VSS), and the worst clock cell
(``clkbuf_7_99_0_clk_core_regs``) 17.78 mV, within 18 mV by 0.22 mV.

With the clock buffers sized to their loads (release 1.4, run r29) the
whole run draws 42.99 mW and the search window 58.97 mW. At 1.25 times the
window's power the rails read 7.47 mV (VDD) and 6.51 mV (VSS), and the
worst clock cell (``clkbuf_7_126_0_clk_core_regs``) 13.92 mV, within the
window's goal of 16.2 mV, which keeps a tenth of the 18 mV limit as margin.
The fast corner's whole run reads 12.45 mV at the worst clock cell and
``test_mode``'s search 17.24 mV, both now within the limit. Run r28, the
same flow before the ECO stage's last fixes, read 13.84, 12.37 and
17.24 mV.

The virus workload
------------------

We counted toggles over the 37,326 nets that sign-off's activity simulation
samples on the placed netlist of r13a, rerunning that build with each run's
plusargs, in windows of 20 us. Sign-off's power item reports only the
workload run, so these counts are our own comparison. The clock tree is not
in the placed netlist, and the SRAMs' power is not in the counts.

.. list-table::
   :header-rows: 1

   * - Run
     - Length (us)
     - Toggles/ns, whole run
     - Toggles/ns, busiest 20 us
   * - ``virus_workload``
     - 353
     - 198
     - 389
   * - ``overrun``
     - 251
     - 244
     - 381
   * - ``resets``
     - 363
     - 178
     - 368
   * - ``search_slowest``
     - 310
     - 200
     - 349
   * - ``search_fastest``
     - 333
     - 185
     - 340
   * - ``track_slots``
     - 356
     - 68
     - 169
   * - ``bist``
     - 266
     - 29
     - 52
   * - ``strobes``, ``spi``, ``bist_collision``
     - 223 to 349
     - 4 to 15
     -
   * - ``test_mode``
     - 206
     - 292
     - 456

Among the functional runs the virus has the busiest stretch. Its search runs
from about 100 to 270 us, overlapped with catch-up tracking, while SPI reads
continue and the two state swaps follow. The search carries it: over the
whole virus run the search unit makes 62% of the toggles (124 of 198 a ns),
the front end 13%, the NCO 12% and tracking 9%. The swaps and SPI reads add
little switching (the sequencer and SPI target 0.6%), but they add SRAM
accesses, whose power comes from the macros' Liberty tables and is an
estimate.

The virus is not the busiest run on average. ``overrun`` and ``test_mode``
spend less of their length in bring-up. ``test_mode`` clocks the front end
from ``clk`` at 120 MHz instead of ``adc_clk`` and runs its search 17% busier
than the virus. It is a test condition, outside the functional workload that
the limits name, but on the tester it draws 93.46 mW over its search, and its
clock cells read 22.47 mV at 1.25 times that.


Clock tree
==========

The core clock enters on the east side and is buffered to a root near the
core centre. Clusters hold at most 8 sinks, the kit's fanout limit, and the
SRAM clock pins are leaves of the register tree, beside their output
registers.

Each leaf buffer is sized to what it drives. A leaf drives at most 8 clock
pins of about 3 fF over a cluster about 50 um across, some 45 fF in all,
which a four-fold buffer (``sg13g2_buf_4``, 3.7 fF of input) drives with a
clean edge. The tree builder may choose two- to sixteen-fold buffers for
the trunk, with a repeater every 150 um, and in practice it keeps
sixteen-fold buffers there. Its own default is a sixteen-fold buffer
everywhere (17 fF of input). With the virus activity the clock cells of the
tree step draw 18.2 mW with four-fold leaves against 31.2 mW with the
default (run r27), because every leaf buffer's input and internal power
scale with its size while its load does not need it. The 743 sixteen-fold
trunk buffers draw half of what is left. From the clk pad to every register and SRAM clock pin at the slow
corner, skew must stay within 0.6 ns and insertion delay within 3.5 ns, and
our own script measures both. The adc_clk tree covers only the southwest
cluster, and the spi_sclk tree only the SPI shift logic.

With 74 clock gates most registers sit behind a gate, so the tree is
built in two parts. Before the tree step each gate is placed at the centre
of its registers. The tree builder then takes the gates, the clk inputs of
the test clock muxes and the SRAM clock pins as sinks of the register tree
(``-no_insertion_delay``), and each gated branch is rebuilt below its gate
(``flow/gate_trees.tcl``): the registers are halved along the longer side
into clusters of at most 8 that lie within 140 um of their centre, each
cluster gets a four-fold buffer, eight-fold buffers gather at most 8 of
those where a gate has more, and a root buffer (eight-fold up to 64
registers, sixteen-fold above) sits beside the gate. Left to itself the
tree builder had built H-trees of sixteen-fold buffers down to two or
three registers below each gate, five levels for 64 registers.

Each branch head (gate, mux input or SRAM pin) is then moved onto the node
of the register tree whose arrival lets its branch end at the median
arrival of the free registers. A node is judged by its arrival plus the
reach buffer that a head more than 150 um away will get (about 0.2 ns), and
in each of four corrections a head's measured miss against that prediction
is carried over, because the heads that the moves hang on the trunk slow
it. A branch that still ends more than 60 ps early gets a clock buffer in
front of its head.

Placement estimates can't see the detours of the routed tree, so the tree is
corrected once more on the routed database, in clock passes ahead of the
ECO's repair passes (see Routing and finishing). Each pass extracts the
layout and maps the latency of every sink at the slow corner together with
its path of tree nets (``scripts/clock_map.tcl``). The latest sinks sit in
the sequencer band, behind tree nets that run round the state SRAM pair
(1.5 to 2.2 mm, with up to 0.25 ns of wire delay and a slow edge at the next
buffer). ``scripts/clock_plan.py`` then works through the subtrees whose
whole arrival lies within 0.2 ns of the latest. Each one's head buffer moves
onto an earlier net of the same gated domain that has a pin or driver within
200 um, so the branch skips tree levels while its new wire stays short, and
no net goes past 8 loads. A head that can't move and has a slow one-, two-,
four- or eight-fold driver goes up a size. Sinks that still end early get a
buffer of their own. The plan stops when the predicted skew is within
0.55 ns. Each change is then kept only if the worst paths into and out of the
registers below it keep 0.05 ns of setup slack and no hold miss beyond
0.05 ns at the fast corner, where the shift is taken as 0.45 of the slow
one. Paths between two registers of the moved branch keep their slack,
since both ends move, and the repair passes fix the small hold misses that
are allowed.

Skew is taken with the 5% derates, late on one sink and early on the other,
and with common path pessimism removed. Two sinks share the pad and the
tree down to the net where their branches part, and that shared delay
cannot be late for one and early for the other. For example, two flops
whose branches part 1.2 ns after the pad get 0.12 ns of the derates'
difference back. The script also prints the plain spread (latest late
arrival minus earliest early arrival over all sinks) and, for each SRAM, the
largest difference between its clock pin and the registers that take its
read data, which must stay within 0.5 ns.

On release 1.4's database (run r29, sign-off's slow extraction) the core
clock's skew with common path pessimism removed is 0.573 ns and its
insertion 2.986 ns, the SRAMs' local skews 0.062 to 0.365 ns
(``u_ring3``), and the worst clock pin slew at the typical corner 100 ps
against 150. The tree has 694 sixteen-fold buffers (9.23 mW under the
virus), 1,021 four-fold buffers (7.19 mW) and 167 eight-fold buffers
(1.36 mW).


Routing and finishing
=====================

Signals are routed on Metal2 to Metal5 (Metal1 only inside the cells). The
global router reserves 60% of Metal2, 45% of Metal3 and 15% of Metal4 and
Metal5, because Metal2 carries the pin access and a crowded Metal2 slows the
detailed router most. The channel between ``u_state1``'s pin edge and
``u_state2``/``u_state3``, where the tracking unit sits, sets the first two
figures. It is the most crowded place on the chip, and with 65% and 50%
reserved the gated chip's global route kept two routing cells over
``u_state1`` in overflow. The antenna repair follows the detailed route.

The repairs before routing work on estimated wires, and sign-off reads the
kit's extraction rules with 12% more capacitance at the slow corner. After
detailed routing we therefore extract the layout, repair slew and
capacitance with 30% margin, setup with 0.15 ns and hold with 0.08 ns, and
route the whole design again from a new global route. Nets that the repair
changes get global-route estimates. Where the repair can't follow a net's
global route (a driver pin that spans two routing cells), it starts again
with placement estimates for them. The new global route may leave up to 20
routing cells in overflow, which the detailed router routes round, and
more stop the flow. The fill cells go in after that.

A net routed again can come back longer than before, round the state SRAM
pair, so an ECO stage follows on the filled database. Clock passes can come
first (see Clock tree), but the flow runs none by default
(``CLOCK_ECO_PASSES = 0``). On the gated tree the late sinks lie behind the
gated branches, and the passes can only buffer the early sinks. In run r44
the first pass planned 1,016 such buffers for a predicted skew of 1.475 ns,
well over the 0.6 ns limit, at a cost in clock power. Each repair pass then extracts the database, repairs
what that extraction shows (slew and capacitance, then setup, then hold at
the violating endpoints, with setup checked again), sizes the clock buffers
that drive a clock pin over the slew limit or a core clock sink over 140 ps
at the typical corner, and routes only the nets that it changed. The nets
that a pass changes carry placement estimates while every other net keeps
its extracted wires, and an incremental global route routes the changed
nets once, at the pass's end, for the detailed router. Global-route
estimates don't serve there: on the routed chip the global router routes no
net that has wires already, so a global-route estimate reads the routes
stored with the database, whose usage the router never counted, and the
first change of a repair takes an edge's usage below zero (GRT-0228). A
hold endpoint whose worst path the repair left with the same cells and nets
keeps its extracted wires and slack, whatever the estimates read after the
resizer's trial moves, so it gets a delay cell before its pin, sized on the
extracted slack. A load pin
whose slew the repair left over its limit gets a four-fold buffer beside
it, a net over the fanout limit of 8 moves its farthest loads behind a
buffer, and a clock tree net over 8 loses the tree builder's dummy load
instead, since a buffer after a tree driver would delay its whole branch.
Antenna diodes count toward no fanout, as in sign-off. The passes stop when one finds nothing to repair, or after
three, and the stage fails if anything is left. The seal ring and the
density fill are then added to the GDS alone, in the top cell, and no fill
enters the reserved square.

Sign-off runs the kit's main DRC rules, its recommended rules among them,
and density on that GDS. The design's own deck
(``signoff/rules/tm2_wide_space.drc``, run by sign-off as ``decks.own``)
checks the recommended rule TM2.bR once more: two TopMetal2 lines of which
one is wider than 5 um, over a common run of more than 50 um, are at least
5 um apart. The kit's deck gives no marker for two facing lines that are
both wider than 5 um, as the core ring's are (drawn case ``ring_3um``), and
``make drc-own-cases`` holds the own deck to 15 drawn cases.


Verification figures
====================

The testbench prints two figures, and the specification's limits bound the
largest of each over all runs:

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Figure
     - Measured from, to
     - Limit
   * - ``search_cycles``
     - slot strobe's edge at the pin to the rise of ``spi_irq`` for IRQ
       bit 3 (only bit 3 enabled)
     - 24,000
   * - ``swap_cycles``
     - ``SWAP_CYCLES[3:0]`` read after the swap
     - 7

One run uses the slowest decimation allowed at the chosen ``LANES`` and one
the fastest, which must show no overrun. A run one step beyond D_min must
report the overrun in the record and in IRQ bit 2.

The virus run is the power workload. It lasts under 50,000 cycles with
full-scale random samples, runs a search overlapped with catch-up tracking,
makes two state swaps and keeps SPI reads in flight. Its activity drives the
IR-drop analysis.
