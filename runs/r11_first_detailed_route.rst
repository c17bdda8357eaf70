r11: first detailed route, on r09's design
==========================================

Before the RTL changes of the slot marks and the overlapped search were
through synthesis, r09's global-routed database (commit 4dd4539) was taken
on through detailed routing, the flow's finishing step and part of sign-off,
to find the back end's faults early. The flow ran at 8 threads.

Detailed routing needed no change: 14,273 violations after the first pass,
2,851, 2,360, 32, 5, 4 and 0 after the next ones, 24 minutes in all. The
antenna repair after it found 17 violations, put in 32 diodes and routed
again.

Sign-off's layout checks (placement, macros, grid, routing, antenna)
passed. Power and IR ran on the virus workload at the typical corner with
the five VDD and five VSS pads as the only sources::

    figures: power_mw=53.687 ... clock_power_mw=30.86 ... ir_drop_pct=0.487 ir_drop_mv=5.843

``scripts/ir_clock_pins.tcl`` read those instance voltages and put the worst
clock cell (a leaf buffer, VDD drop and VSS rise together) at 14.45 mV at
1.25 times the virus power, against 18 mV. The rails read 7.30 and 7.15 mV
against 24 mV. The script first stopped on an inverter of the clock network
(output Y, not X), which is how it was seen to fail on an input it did not
expect.

Timing on the extracted layout was not met:

.. list-table::
   :header-rows: 1

   * - Check
     - r11
   * - setup, func and bist, slow corner
     - -2.21 ns, 174 endpoints, worst ``writeback_q`` to ``u_state1`` A_DIN
   * - hold, all modes, fast corner
     - -0.016 ns, 2 endpoints, ring write buffer to ``u_ring0`` A_DIN
   * - slew, slow corner
     - 193 pins over, worst 2.49 ns at ``u_state1`` A_DIN[24]
   * - capacitance, slow corner
     - 142 pins over, worst 520 fF against 300

The repairs before routing see estimated wires, the routed state write data
(one flop fanning out to 256 SRAM inputs through buffers) came out longer,
and sign-off's slow corner reads the extraction rules with 12% more
capacitance. The flow therefore gained a repair step after detailed
routing (``flow/post_route_repair.tcl``, run before the fill), which
extracts, repairs slew, capacitance, setup and hold with margins for that,
and routes the changed nets again. DRC and LVS were not run on this
database.
