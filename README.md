# ilmenau-rdm

ilmenau-rdm is a TDMA satellite ground-modem chip that measures the round-trip
range and Doppler of up to 512 spacecraft sharing a coherent two-way link. It
takes complex baseband from an external ADC, swaps in each slot's loop state at
the slot strobe, searches the slot's 256-chip preamble over 64 half-chip code
offsets and four Doppler bins, tracks the rest of the slot with Costas and
delay-lock loops, and queues a 128-bit record per slot for the host to read over
SPI. It is built flat in IHP SG13G2 with its own 68-pad ring, nine SRAMs and a
120 MHz core clock, with 8 correlator lanes.

![Routed rdm_chip, Metal2 to TopMetal2](runs/images/r14_routed.png)

Routed chip of run r14 before fill (Metal2 blue, Metal3 green, Metal4
orange, Metal5 purple, the top metals of the grid and pad ring red and grey).
The reserved 300 um square at the core's northeast corner carries only the
top-metal grid.

## Hand-off

The routed, filled chip of run r14 is handed over with its views:
`make handoff` writes the GDS with seal ring, an abstract LEF, Liberty at the
slow, typical and fast corners, the netlist with and without supply pins,
SPEF at each corner, the SDC of `func`, `bist` and `shift`, the pinout and the
IR figures, with a manifest, and reads every view back (see
`doc/integration.rst`). **The design is not signed off.** Run r14's whole
`signoff run` ended SIGNOFF FAIL with 25 checks passed: setup (-0.590 ns),
hold (-0.028 ns), slew and capacitance, and mutants are open, and the clock
skew script misses its limit. Each stands in `signoff/pending` with its
figure, cause and the attempts made. The IR-drop targets, the chip's main
job, are met with margin.

`make signoff` from a clean checkout of commit 96ac0a7 (run r15, build folder
empty, 6 flow threads) rebuilt synthesis to the filled GDS and gave the same
figures as r14, as far as sign-off prints them (setup -0.58981 ns, hold
-0.027754 ns, 55.868 mW, wire length 2.9706e6 um), so r14's database is reproducible from the
repository. Its verdict was SIGNOFF FAIL with 24 checks passed (the lock
check does not apply outside the project's own folder, and the pending row
for the clock pin slew, closed in that run, was still listed). Its own
scripts matched r14's: the IR map and clock pins, the timing comparison, the
floorplan, four-state and scan shift checks passed with their failing cases,
the clock skew script failed, and the A_BIST_EN check on the netlist saw no
change, because at 96ac0a7 it read a reset net that repair had renamed (it
reads the chip's reset pin since 2cd625f, and passes on the same database).
`make signoff` therefore exited with an error, as it must. Release 1.0 is
not declared: sign-off's `--release` run has not been made, and it would
fail on the open rows below.

## Targets and results

Figures come from run r14: `make final`, `make gds` and one whole
`signoff run signoff/rdm_chip.toml` on the filled GDS of commit 96ac0a7, in
the build folder of earlier stages, then the project's own checks on the
same database (records in [runs/r13_flow_agreement.rst](runs/r13_flow_agreement.rst),
[runs/r14_margins.rst](runs/r14_margins.rst) and
[runs/ir_record.rst](runs/ir_record.rst), runs table in
[runs/README.rst](runs/README.rst)).

| Target (specification) | Measured | Run |
|---|---|---|
| Static IR drop at most 2% (24 mV) per rail at 1.25 times virus power | VDD 8.08 mV (0.67%), VSS 6.70 mV (0.56%) at 1.25 times 55.87 mW (typical corner); sign-off's `ir` passes | r14 |
| At most 1.5% (18 mV) at clock buffers and gates at 1.25 times | 14.70 mV (1.22%) at the worst of 2,499 clock cells, VDD drop plus VSS rise (`make ir-map`, `make ir-clock-pins`) | r14 |
| Setup met in func, bist and shift, slow corner, 5% OCV, 250 ps uncertainty | **missed**: -0.590 ns in func and bist, 5 NCO phase bits; shift +15.56 ns | r14 |
| Hold met at every corner, 50 ps uncertainty | **missed**: -0.028 ns at the fast corner, 2 state SRAM data inputs; typical and slow met | r14 |
| Slew, capacitance and fanout limits | **missed**: 32 slew and 17 capacitance violations at the slow corner, one SRAM address pin at the typical and fast corners; fanout met | r14 |
| Clock pin slew at most 150 ps at the typical corner | met on every one of 6,652 clock pins | r14 |
| Core clock skew at most 0.6 ns, insertion at most 3.5 ns | **skew missed**: 0.859 ns with common path pessimism removed (`make clock-skew-final`); insertion 3.245 ns; SRAM local skew 0.516 ns at `u_ring3` against 0.5, the other eight within 0.43 ns | r14 |
| Flow timing within 30 ps of sign-off on one database | 0 ps in every mode and corner (`make timing-compare`) | r13, r14 |
| Search ends within 24,000 cycles of the slot strobe (`bench_max_search_cycles`) | 23,446 cycles at D = 6, the slowest decimation allowed at 8 lanes | r14 bench |
| State swap at most 7 cycles (`bench_max_swap_cycles`) | 6 cycles in every swap | r14 bench |
| Utilization 53% at RTL freeze fixes the outline | 52.98% at the floorplan: core 1,815.0 um, die 2,535.0 um (`die_area_um2` 6,426,225 um2, within the limits); 57.6% on the final database | r14 |
| About 33,000 cells (estimate, `LANES` set nearest) | 45,289 synthesized cells with `LANES = 8` | r14 |
| Coverage 90% of lines and branches | 98.5% and 97.1% | r14 |
| Mutants 85% of 30, 70% of 20 in control | **missed**: 80% (24 of 30); control 100% | r14 |
| BIST on all nine SRAMs passes | passes on RTL and on the synthesized and final netlists (gatesim) | r14 |
| Scan shift through four balanced chains | chains of 1,663 flops each pass on the final netlist (`make scan-shift-final`) | r14 |
| Full-chip GDS with seal ring and fill, DRC and LVS clean | DRC clean (main rules and density), LVS clean, routing and antenna checks clean; signal wires on Metal2 to Metal5 only | r14 |

## What is closed and what is open

Closed at r14:

- the specification, interface, review table, IR record and integration notes
  in `doc/` and `runs/`,
- the RTL at 8 lanes, frozen with the outline above, with one change after
  freeze (design review F1), the reference model and the testbench, whose
  runs pass on RTL and on both netlists,
- sign-off's checks lock, design, size, bench, structure, equiv, crossings,
  placement, coverage, antenna, parasitics, corners, grid, constrained, sdc,
  exceptions, power, macros, gatesim, routing, IR, rtl, DRC, LVS and goals,
  and the clock pin slew,
- the project's checks on the final database: IR map and IR at the clock
  cells, the floorplan, utilization and routing-layer check, the four-state
  reset check, scan shift, A_BIST_EN quiet cycles, the fill script's own
  check, and the comparison of the flow's timing with sign-off's, each seen
  to fail on a bad input,
- the hand-off views, built and read back by `make handoff`.

Open (each stands in `signoff/pending` with its figure, cause and attempts):

- setup -0.590 ns on the NCO phase accumulator, whose frequency word comes
  from a flop in the tracking unit that drives 346 fF across the core, and
  hold -0.028 ns on two state SRAM data inputs at the fast corner,
- 32 slew and 17 capacitance violations at the slow corner on long nets that
  the second detailed route lengthened after the repair,
- clock skew 0.859 ns against 0.6 (own script),
- mutants: 24 of 30 caught, 26 needed; the six survivors change nothing at
  the ports,
- the `record` check, against r12's recorded figures.

The repair after routing reads the same extraction as sign-off, but the
router can't route only the changed nets (DRT-1010 on its own wires), so
every net is routed again after the repair and long nets move. The IR record
also notes a thin margin: over the virus's search window alone the clock
cells read 19.31 mV (run r13a), above 18, because sign-off averages the
power over the whole run.

`runs/signoff.csv` holds the figures of r12's recorded run; sign-off's
`record` check misses against it on the setup slack and the excepted
endpoints, and stands in `signoff/pending` until the next recorded run.

The level is flat, so there is no separate flat-timing script.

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
| `scripts/` | own checks (floorplan and scan, clock skew, IR at clock cells, four-state reset, scan shift, A_BIST_EN), fill and seal ring, hand-off views, layout pictures |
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
| `make final` | detailed routing, the repair on extracted parasitics and the final database |
| `make gds` | seal ring and fill on the flow's GDS, with the fill script's own check |
| `make signoff` | every result from a clean checkout, the whole `signoff run` and the project's own checks on the final database |
| `make handoff` | GDS, LEF, Liberty at each corner, netlists, SPEF, SDC, pinout and IR figures into `build/handoff` with a manifest, each view then read back in OpenROAD, OpenSTA or KLayout; `make handoff-bad` shows the reading check failing on a truncated Liberty |
| `make pinout-doc` | the pinout tables of `doc/integration.rst`, from the database's pad ring |

`.ci/run` installs what it needs and runs `make ci`.
