r02: first placement
====================

Commit 2316d1d at ``LANES = 16`` ran through detailed placement on the planned
floorplan: core 1,924.8 um square at 53.04% utilization (cells after scan
replacement plus macros over the whole core, the reserved square included),
four chains of 1,944 flops, the floorplan check passing.

Timing at the slow corner was far off in func and bist; shift met::

    mode func, slow corner, placement parasitics, ideal clocks
    worst slack max -10.17
    tns max -3764.78
    u_core/u_track/prompt_i[2]$_DFFE_PN0P_/D   7.71   17.89  -10.17 (VIOLATED)

The worst path starts at ``u_mbist/hold``, runs through the sequencer's
``stop_all`` and ``track_freeze`` decode into the tracking unit's accumulate
enables and fans out through chains of ``sg13g2_buf_1`` that placement repair
inserted, about 18 ns in all. An earlier placement of the same RTL had its
worst path from the datapath reset synchronizer through the sequencer into a
32-bit carry chain of ``u_track/nco_freq`` (-12.28 ns). Both are control cones
decoded combinationally across units.

Fix that followed: the reset status now reaches the control logic through a
register in ``rdm_core``, and the tracking unit's and sequencer's control is
being registered at the unit boundaries, with the loop update pipelined.

Found at the same time: the buffers that placement repair adds were not on the
supply nets. The floorplan check now counts unconnected supply pins, and
``flow/supply_connect.tcl`` runs ``global_connect`` after detailed placement.
Not run: clock tree, routing, sign-off.
