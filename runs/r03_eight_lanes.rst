r03: eight lanes
================

Commit 517e719 sets ``LANES = 8`` and the run of ``make flow-ci`` at 8 threads took
5 min 39 s through synthesis, floorplan, placement, ``signoff --early`` and the
floorplan check. Synthesis counted 49,795 cells (each lane 1,653, ``rdm_track``
12,775, ``rdm_nco`` 6,084). The core came out 1,814.9 um square at 52.91%, close
to the planned 1.8 mm.

``signoff --early`` on the placed database passed lock, sdc, constrained and
exceptions in all three modes. The floorplan check passed every item (four
chains of 1,504, 1,504, 1,504 and 1,503 flops, 113,857 supply pins on supply
nets) and failed on the planted faults of ``tests/cases/floorplan_bad.tcl`` with
8 failures.

Timing is unchanged in kind: func and bist WNS -10.75 ns, TNS -4,448 ns, worst
endpoints the tracking unit's early and late accumulators behind the same
control cone as r02. Shift has 15.49 ns of slack.

.. image:: images/r03_placed.png
   :width: 400

The picture shows the placed cells by unit: lanes red, search pink, tracking
dark green, NCO light green, sequencer purple, SPI lilac, front end magenta,
ring olive, SRAMs blue, the reserved northeast square empty.
