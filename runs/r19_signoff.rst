r19: ECO passes inside make signoff
===================================

Run r19 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` from a clean checkout
of commit 3ea26cf in a fresh worktree with an empty build folder, 8 flow
threads. It rebuilt synthesis to the filled GDS, with the ECO stage of
``flow/eco.tcl`` in passes between the flow's final database and the GDS,
then ran the whole ``signoff run`` and the project's own checks. It started
at 04:38 and the sign-off run ended at 06:58: 76 minutes to the routed and
filled database, 30 for the ECO and the new final database and GDS, 30 for
the sign-off run.

Before the ECO stage began (during the repair after detailed routing), the
checkout was moved to commit 38113a4, which changes only ``flow/eco.tcl``:
a slew or capacitance violator whose driver the repair leaves alone gets a
buffer at its driver. No stage before the ECO reads that file, so the run is
the one that a clean checkout of 38113a4 makes. The change came from the
same ECO on r16's database at 6 threads, where ``u_state0`` ``A_DIN[37]``
stayed at 0.63 ns against 0.6 through three passes, because its net's
estimate read within the limit.

The flow reproduced r16 up to the clock tree (``4_cts.odb`` with the same
checksum). The global route came out 0.06% longer (3,959,683 against
3,957,300 um), although its inputs were the same, and the routed database
before the ECO had r16's figures on the flow's extraction (setup +0.106 ns,
hold +0.027 ns at the fast corner, the same 24 slew and 8 capacitance pins).

ECO passes
----------

Each pass extracted the database in a session of its own and repaired on
that extraction, with global-route estimates for the nets it changed. Figures
are the flow's timing on each pass's extraction, before its repair:

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
     - Slew, capacitance, fanout, clock slew pins
     - Cells changed
   * - 1
     - +0.106 / +3.343 / +4.822
     - +0.076 / +0.061 / +0.027
     - 24, 8, 8, 1
     - 50
   * - 2
     - +0.215 / +3.383 / +4.818
     - +0.005 / -0.082 / -0.091
     - 0, 0, 0, 0
     - 1
   * - 3
     - +0.215 / +3.383 / +4.818
     - +0.225 / +0.130 / +0.046
     - 0, 0, 0, 0
     - none, so the passes stopped

Pass 1 sized four clock buffers (``clkdelay_2``, which drove ``u_ring3``'s
``A_CLK`` at 0.67 ns of slew from a one-fold buffer, and the far-pin
buffers of ``u_state0``, ``u_state1`` and ``u_state2``'s latest sinks),
repaired the electrical misses with 20% margin, put a four-fold buffer after
the sequencer's drivers of ``u_state0`` ``A_DIN[37]`` and ``A_DIN[55]``, and
routed only the 94 nets that the changes touched. Its new short nets on
``u_state0``'s write data came out faster than estimated, so pass 2 found
hold at -0.091 ns on ``A_DIN[42]`` and added one hold buffer. In passes 2
and 3 ``repair_design`` stopped on global-route estimates with RSZ-0074 (a
global route to 4 of the 5 pins of ``st_dout[207]``) and repeated on
placement estimates, as the script provides. The ``spi_miso`` pad's slew
and load stay out of the count, since sign-off judges the pad as a macro
pin.

Sign-off
--------

::

    FAIL  electrical   28 of 29 items passed
            fail pending/*: nothing fails under the pending row rdm_chip:electrical: remove the row
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL rdm_chip (not signed off): 26 passed; failed: electrical; open: mutants

Every electrical item passed, and the one failure was the pending row that
no longer had a miss under it. With the row removed (commit 6f18027), the
sign-off command was run again on the same database in the same worktree,
``signoff run signoff/rdm_chip.toml -j 6 --record --out
build/signoff/rdm_chip_rerun``, and once with ``--release``::

    SIGNOFF OPEN rdm_chip (not signed off): 27 passed; open: mutants
    SIGNOFF FAIL rdm_chip (not signed off): 28 passed; failed: mutants
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Both runs gave the first run's figures (``runs/signoff.csv``: setup
+0.194 ns, hold +0.046 ns, 55.84 mW). The lock item is not applicable in a
worktree outside the project folder, as in run r17.

Worst paths at sign-off, from its timing reports:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack (ns)
     - Start and end
   * - func and bist, setup, slow
     - +0.194
     - ``scan_in[3]`` to ``u_spi/bit_count[4]`` (the test input's maximum
       delay)
   * - func and bist, hold, fast
     - +0.046
     - ``u_sequencer/host_wdata_q[28]`` to ``u_state0`` ``A_DIN``
   * - shift, setup, slow
     - +15.561
     - ``spi_cs_n`` to ``spi_miso``
   * - shift, hold, fast
     - +0.046
     - ``u_sequencer/host_wdata_q[28]`` to ``u_state0`` ``A_DIN``
   * - every mode, hold, slow
     - +0.225
     - ``u_track/blocks[1]`` to ``u_state2`` ``A_DIN``

Own checks
----------

``make -k signoff-scripts`` passed every check but the clock skew:

- clock skew 0.761 ns with common path pessimism removed against 0.6
  (r16: 0.781), insertion 3.264 ns, every SRAM's local skew at most
  0.429 ns (``u_ring3`` 0.299 ns, 0.518 in r16);
- IR at 1.25 times the virus power (55.84 mW): VDD 8.10 mV, VSS 6.65 mV,
  clock cells 14.62 mV;
- each check's failing case failed as it must, the new ECO check too (on
  the database before the ECO: 24 slew, 8 capacitance and 8 fanout pins).

The routed layout is ``runs/images/r19_routed.png`` (drawn from the filled
GDS by ``scripts/gds_picture.py``) and the congestion of the final global
route ``runs/images/r19_congestion.png`` (the flow's final report image,
scaled to 550 pixels).

Open after r19: the clock skew (own script) and the mutant survivors, each
in ``signoff/pending``. Not done: any change of the clock tree itself, and a
test or proof of survivor 26.
