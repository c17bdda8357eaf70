r17: release 1.0 from a clean checkout
======================================

Run r17 is ``make signoff`` from a clean checkout of commit ca96820 in a
fresh worktree with an empty build folder, at 8 flow threads. It rebuilt
synthesis, floorplan, placement, the clock tree, both routes with the
repair between them, the fill and the GDS, then ran the whole
``signoff run signoff/rdm_chip.toml`` and the project's own checks. The
flow took 84 minutes, the sign-off run about 25 and the own checks 40.

Every database from the global route on has the checksum of run r16, whose
first two routing stages were r14's, and the final database is the same
file::

    5_1_grt      5c6b3c0ad53a1caccc59   (r14, r16, r17)
    5_2_route    98f5f815401e63da701a   (r16, r17)
    5_3_fillcell 1ca5b1d8f0782ef194c4   (r16, r17)
    6_final.odb  73c49d0e3ff8e7b7       (r16, r17)

Sign-off
--------

The verdict is SIGNOFF OPEN: 27 checks pass, and the two that fail,
``mutants`` and ``electrical``, are on the pending list. The lock check does
not apply in a worktree outside the project's folder. Every figure equals
r16's, so ``record`` passes against ``runs/signoff.csv``::

    setup_slack_ns=0.10568 hold_slack_ns=0.026742 power_mw=55.819
    wire_length_um=2.9669e+06 cell_area_um2=9.2466e+05 synth_cells=45289
    SIGNOFF OPEN rdm_chip (not signed off): 27 passed; open: mutants, electrical

Release run
-----------

``signoff run signoff/rdm_chip.toml --release`` on r17's results:

::

    SIGNOFF FAIL rdm_chip (not signed off): 27 passed; failed: mutants, electrical

The release bars allow nothing open, so the two pending rows fail it. The
release is therefore not signed off.

Own checks
----------

``make signoff`` ran ``make -k signoff-scripts`` on the final database.
Each check below passed, and each failing case failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - IR at 1.25 times virus power (``make ir-map``, ``ir-clock-pins``)
     - VDD 8.09 mV, VSS 6.64 mV, clock cells 14.60 mV (``runs/images/ir_r17_virus.png``)
   * - flow timing against sign-off (``make timing-compare``)
     - 0 ps in every mode and corner
   * - floorplan, utilization, macros, scan chains, routing layers
     - pass, chains of 1,663 flops, signal wires on Metal2 to Metal5
   * - four-state reset, scan shift, A_BIST_EN on the netlist
     - pass
   * - clock skew (``make clock-skew-final``)
     - **fail**: 0.781 ns against 0.6, insertion 3.289 ns, ``u_ring3`` local skew 0.518 ns

The skew miss makes ``make signoff`` exit with an error, as it must.

Hand-off
--------

``make handoff-bad`` in the same worktree wrote 17 views with their
manifest from r17's database and sign-off's extraction and read each back:
both netlists with the LEF in OpenROAD (56,136 and 396,763 instances), the
Liberty of each corner in OpenSTA against its SPEF and each mode's SDC, and
the GDS in KLayout (bounding box equal to the die, seal ring present). The
reading check failed on a truncated Liberty, as it must.
