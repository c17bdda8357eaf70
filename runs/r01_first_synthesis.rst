r01: first synthesis and the lane count
=======================================

The first full synthesis (ORFS, Yosys with ``read_slang``, ``SYNTH_HIERARCHICAL=1``,
``ABC_AREA=1``, stock Kogge-Stone adder map) of commit 2316d1d at ``LANES = 16``
counted 63,435 cells, pads and SRAMs included. From ``synth_stat.txt``:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Plan
   * - ``rdm_lane``, each
     - 1,619 to 1,712
     - 700
   * - ``rdm_track``
     - 12,239
     - 4,500
   * - ``rdm_nco``
     - 6,084
     - 2,800
   * - ``rdm_search`` with four bin rotators
     - 5,815
     - 5,000
   * - ``rdm_sequencer`` with its record queue
     - 6,493
     - 3,500
   * - ``rdm_frontend`` with its FIFO
     - 1,741
     - 1,800
   * - ``rdm_ring``
     - 995
     - 1,200
   * - ``rdm_spi``
     - 1,125
     - 2,500
   * - ``rdm_mbist``
     - 720
     - 1,200

The lanes came to about 26,700 cells and the rest to about 36,700. With about
1,670 cells a lane, 8 lanes give the count nearest the 33,000-cell estimate
(about 50,000), so ``LANES`` is 8. At 8 lanes the specification's decimation
bounds leave D = 6 as the one allowed decimation (the search takes about
16,540 cycles, see the decimation bounds in the specification).

A second synthesis with ``SYNTH_OPERATIONS_ARGS=-booth``, which also drops the
Kogge-Stone map for the default adders, gave 57,720 cells at 16 lanes: lanes
about 1,500, ``rdm_nco`` 4,409, ``rdm_track`` 11,959. It was not adopted yet
because its timing was not measured.

Open: the tracking unit, the NCO and the record queue are two to three times
their planned size, which the timing work on them also addresses.
