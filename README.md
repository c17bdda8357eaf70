# ilmenau-rdm

ilmenau-rdm is a TDMA satellite ground-modem chip that measures the round-trip
range and Doppler of up to 512 spacecraft sharing a coherent two-way link. It
takes complex baseband from an external ADC, swaps in each slot's loop state at
the slot strobe, searches the slot's 256-chip preamble over 64 half-chip code
offsets and four Doppler bins, tracks the rest of the slot with Costas and
delay-lock loops, and queues a 128-bit record per slot for the host to read over
SPI. It is built flat in IHP SG13G2 with its own 68-pad ring, nine SRAMs and a
120 MHz core clock, with 8 correlator lanes.

![Placed rdm_chip, cells coloured by unit](runs/images/r09_placed.png)

Placed design of run r09 (lanes red, search pink, tracking dark green, NCO
light green, sequencer purple, SPI lilac, front end magenta, ring olive, SRAMs
blue). The reserved 300 um square at the core's northeast corner is empty.

## Targets and results

Figures come from the runs named (r05 to r09, at commits bdf7b43, 7141c1a and 4dd4539); the runs table is in
[runs/README.rst](runs/README.rst). The design is **not signed off**: the flow
has reached a balanced clock tree and global route (r09) but not detailed
routing, so nothing that needs routed wires or a GDS has been measured yet.

| Target (specification) | Measured | Run |
|---|---|---|
| Setup met in func, bist and shift, slow corner, 5% OCV, 250 ps uncertainty | at the last commit: after global route -0.08 ns (TNS -0.13 ns) in func and bist, +15.47 ns in shift; after the tree +0.02 ns; after placement with ideal clocks -1.03 ns (r05 reached -0.08 ns there); not routed | r09, r05 |
| Hold met at slow and fast corners, 50 ps uncertainty | after global route +0.15 ns at the slow corner in all modes; fast corner measured only after r08's tree (+0.05 ns) | r09, r08 |
| Static IR drop at most 2% (24 mV) per rail at 1.25 times virus power, 1.6% at 1 times | not measured (no routed database yet) | |
| At most 1.5% (18 mV) at clock buffers and gates at 1.25 times | not measured | |
| Core clock skew at most 0.6 ns, insertion at most 3.5 ns | skew 1.08 ns, insertion 3.24 ns at the last commit; 0.68 and 3.09 on r05's placement; 2.15 and 3.58 with the stock tree (`scripts/clock_skew.tcl`, 5% derates both ways) | r09, r08, r06 |
| Search ends within 24,000 cycles of the slot strobe (`bench_max_search_cycles`) | 23,446 cycles at D = 6, the slowest decimation allowed at 8 lanes | testbench at bdf7b43 |
| State swap at most 7 cycles (`bench_max_swap_cycles`) | 6 cycles in every swap | testbench at bdf7b43 |
| Utilization 53% at RTL freeze fixes the outline | 52.83%, core 1,809.6 um square (53.04% and 1,794.7 um at r05) | r09, r05 |
| About 33,000 cells (estimate, `LANES` set nearest) | 44,147 cells with `LANES = 8` | r09, r01 |
| BIST on all nine SRAMs passes | passes on RTL and on the synthesized and placed netlists (bench runs `bist`, `bist_collision` in gatesim); not yet on the final netlist | r07 |
| Scan shift through four balanced chains | 4 chains of 1,640 to 1,641 flops; a random pattern shifts through each unchanged on the placed netlist (`make scan-shift`); not yet on the final netlist | r09 |
| Full-chip GDS with seal ring and fill, DRC and LVS clean | not reached | |

## What is closed and what is open

Closed (runs r05 to r08):

- the specification, interface, review table and integration notes in `doc/`,
- the full RTL at 8 lanes, the reference model and the testbench, whose eleven
  runs pass through `signoff --only lock,design,bench,coverage`,
- the constraints for func, bist and shift, which `signoff --early` passes on
  the placed database (sdc, constrained, exceptions),
- the floorplan, pad ring, power grid, macro placement and scan chains, which
  the project's floorplan check passes,
- placed timing within 5% of the period at r05 (-0.08 ns); the last commit
  trades it for timing after global route (r09),
- sign-off's size, structure, crossings, gatesim and equiv checks on the
  placed netlist (r07),
- the four-state reset check (`make x-check`): no control output is unknown
  after reset in Icarus, and the check fails without a reset,
- the scan shift check (`make scan-shift`) on the placed netlist: four chains
  of 1,641, 1,640, 1,640 and 1,640 flops pass a random pattern unchanged, and
  the check fails with scan_en low.

Open (each stands in `signoff/pending`):

- mutants: 23 of 30 caught in the all-modules draw, 26 needed,
- the rtl check: 2,557 of 6,231 registers of the placed netlist differ from
  the RTL as the check reads it, although the bench passes on that netlist
  (r07),
- timing: placed WNS -1.03 ns with ideal clocks at the last commit (outside
  5%), setup -0.08 ns after global route, clock skew 1.08 ns against 0.6 (so
  `scripts/clock_skew.tcl` fails),
- detailed routing, fill, seal ring and GDS, and with them every layout,
  timing, power, IR, DRC and LVS check of sign-off,
- the project's own checks still to write or run on a final netlist: IR at
  the clock buffers and gates, the scan shift and the A_BIST_EN checks,
- the tracking unit (9,642 cells) and the NCO (5,241) are still about twice
  their planned size.

At 8 lanes the specification allows one decimation, D = 6 (10 MS/s from a
60 MS/s ADC), because the search takes 32 passes; see the decimation bounds in
`doc/spec.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rdm_chip` is the top, `rdm_pkg` holds `LANES` |
| `tb/` | self-checking testbench (`rdm_chip_tb`) and the A_BIST_EN checker |
| `model/` | bit-accurate Python reference model; `gen_cases.py` writes `tests/cases/` |
| `constraints/` | SDC for the modes `func`, `bist`, `shift` and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts (pads, floorplan, macros, grid, scan, CTS) |
| `scripts/` | own checks: floorplan and scan, placed timing, A_BIST_EN on RTL, layout picture |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | runs table and run records |

## Building

The project needs the machine's tools: `signoff` (the sign-off command, which
is the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, OpenROAD and
KLayout. `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model self-test, `signoff --only lock,design,bench,coverage,mutants`, the A_BIST_EN check and the four-state reset check with their failing cases, synthesis and placement, `signoff --early` on the placed database, the floorplan and scan shift checks with their failing cases |
| `make bench` | the testbench's eleven runs through `signoff` |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make early` | `signoff --early` on the placed database |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make sim-bist-enable` | the A_BIST_EN quiet-cycle check (review item R7) on RTL |
| `make x-check` | the four-state reset check in Icarus |
| `make scan-shift` | scan shift through the four chains of the placed netlist |
| `make cts`, `make global-route` | the clock tree with its branch balancing, and global routing |
| `make clock-skew` | skew and insertion from the clk pad after the clock tree |

`.ci/run` installs what it needs and runs `make ci`.
