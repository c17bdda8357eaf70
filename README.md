# ilmenau-rdm

ilmenau-rdm is a TDMA satellite ground-modem chip that measures the round-trip
range and Doppler of up to 512 spacecraft sharing a coherent two-way link. It
takes complex baseband from an external ADC, swaps in each slot's loop state at
the slot strobe, searches the slot's 256-chip preamble over 64 half-chip code
offsets and four Doppler bins, tracks the rest of the slot with Costas and
delay-lock loops, and queues a 128-bit record per slot for the host to read over
SPI. It is built flat in IHP SG13G2 with its own 68-pad ring, nine SRAMs and a
120 MHz core clock, with 8 correlator lanes.

![Routed rdm_chip, Metal2 to TopMetal2](runs/images/r12_routed.png)

Routed chip of run r12 before fill (Metal2 blue, Metal3 green, Metal4
orange, Metal5 purple, the top metals of the grid and pad ring red and grey).
The reserved 300 um square at the core's northeast corner carries only the
top-metal grid.

## Targets and results

Figures come from run r12 at commit eb71f58: `make final`, `make gds` and one
whole `signoff run signoff/rdm_chip.toml` on the filled GDS, then the
project's own checks on the same database (record in
[runs/r12_first_signoff.rst](runs/r12_first_signoff.rst), runs table in
[runs/README.rst](runs/README.rst)). The design is **not signed off**: the
run ended SIGNOFF FAIL, and every miss stands in `signoff/pending`.

| Target (specification) | Measured | Run |
|---|---|---|
| Setup met in func, bist and shift, slow corner, 5% OCV, 250 ps uncertainty | **missed**: -0.254 ns in func and bist, one endpoint (state write data to `u_state0`); shift +15.55 ns | r12 |
| Hold met at every corner, 50 ps uncertainty | **missed**: -0.038 ns fast, -0.006 ns typical, three ring SRAM data inputs; slow +0.092 ns | r12 |
| Slew, capacitance and fanout limits | **missed**: 79 slew and 75 capacitance violations at the slow corner; fanout met | r12 |
| Static IR drop at most 2% (24 mV) per rail at 1.25 times virus power, 1.6% at 1 times | VDD 0.57% (6.86 mV), VSS 0.46% at the virus power (56.78 mW, typical corner); 8.57 and 6.91 mV at 1.25 times | r12 |
| At most 1.5% (18 mV) at clock buffers and gates at 1.25 times | 15.47 mV (1.29%) at the worst of 2,561 clock cells (`make ir-clock-pins`) | r12 |
| Core clock skew at most 0.6 ns, insertion at most 3.5 ns | **skew missed**: 0.776 ns with common path pessimism removed (`make clock-skew-final`, sign-off's slow SPEF); insertion 3.277 ns; SRAM local skew at most 0.429 ns against 0.5; sign-off's own clock skew 0.596 ns | r12 |
| Clock pin slew at most 150 ps | **missed** on one of 6,649 sinks, 383.65 ps at the typical corner | r12 |
| Search ends within 24,000 cycles of the slot strobe (`bench_max_search_cycles`) | 23,446 cycles at D = 6, the slowest decimation allowed at 8 lanes | r12 bench |
| State swap at most 7 cycles (`bench_max_swap_cycles`) | 6 cycles in every swap | r12 bench |
| Utilization 53% at RTL freeze fixes the outline | 52.93% at the floorplan: core 1,815.0 um, die 2,535.0 um (goal `die_area_um2` at most 6,426,225 um2, met); 57.5% on the final database after the tree and repairs | r12 |
| About 33,000 cells (estimate, `LANES` set nearest) | 44,915 synthesized cells with `LANES = 8` | r12 |
| Coverage 90% of lines and branches | 98.3% and 97.0% | r12 |
| Mutants 85% of 30, 70% of 20 in control | **missed**: 80% (24 of 30); control 100% | r12 |
| BIST on all nine SRAMs passes | passes on RTL and on the synthesized and final netlists (gatesim) | r12 |
| Scan shift through four balanced chains | chains of 1,663, 1,662, 1,662 and 1,662 flops pass on the final netlist (`make scan-shift-final`) | r12 |
| Full-chip GDS with seal ring and fill, DRC and LVS clean | LVS clean; density passes; **DRC missed** by 4 markers of M2.b; routing check: 11 Metal2 spacing and 9,503 Min_Area markers, 1 antenna net at ratio 232.9 | r12 |

## What is closed and what is open

Closed at r12:

- the specification, interface, review table and integration notes in `doc/`,
- the RTL at 8 lanes, frozen with the outline above, the reference model and
  the testbench, whose runs pass on RTL and on both netlists,
- sign-off's checks lock, design, bench, coverage, size, equiv, rtl,
  structure, crossings, placement, macros, grid, power, IR, LVS, corners,
  parasitics, gatesim, sdc, constrained, exceptions and goals,
- the project's checks on the final database: IR at the clock cells, the
  floorplan and utilization check, the four-state reset check, scan shift,
  A_BIST_EN quiet cycles, fill density and the fill script's own check, each
  seen to fail on a bad input.

Open (each stands in `signoff/pending` with its figure and cause):

- setup (-0.254 ns) and hold (-0.038 ns), slew and capacitance, one clock
  pin's slew, clock skew after routing (0.776 ns against 0.6),
- the router's Min_Area and Metal2 spacing markers, four M2.b DRC markers and
  one antenna net; these follow from the post-route repair, which ran
  repair_design without wire parasitics and extracted before the database
  was written, dropping the router's patches,
- the routing check's top layer: it counts the 48 signal ports, whose pins
  are the bond pads on TopMetal2, while no signal wire runs above Metal5;
  this stays open as a fault of the check's reading,
- mutants: 24 of 30 caught, 26 needed,

`runs/signoff.csv` holds the main figures of r12 from a second whole run with
`--record`, which ended SIGNOFF OPEN with every miss on the pending list.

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
