# ilmenau-rdm

ilmenau-rdm is a TDMA satellite ground-modem chip that measures the round-trip
range and Doppler of up to 512 spacecraft sharing a coherent two-way link. It
takes complex baseband from an external ADC, swaps in each slot's loop state at
the slot strobe, searches the slot's 256-chip preamble over 64 half-chip code
offsets and four Doppler bins, tracks the rest of the slot with Costas and
delay-lock loops, and queues a 128-bit record per slot for the host to read over
SPI. It is built flat in IHP SG13G2 with its own 68-pad ring, nine SRAMs and a
120 MHz core clock, with 8 correlator lanes.

![Routed rdm_chip, Metal2 to TopMetal2](runs/images/r16_routed.png)

Routed chip of runs r16 and r17, which built the same database, drawn
without the fill shapes (Metal2 blue, Metal3 green, Metal4 orange, Metal5
purple, the top metals of the grid and pad ring red and grey).
The reserved 300 um square at the core's northeast corner carries only the
top-metal grid.

## Release 1.0

Release 1.0 (tag `v1.0`) is the chip of run r17 ([runs/r17_release.rst](runs/r17_release.rst)): `make signoff` from a
clean checkout of commit ca96820 (build folder empty, 8 flow threads), which
rebuilt synthesis to the filled GDS, ran the whole `signoff run` and the
project's own checks, followed by `signoff run signoff/rdm_chip.toml
--release` on the same results. The tag's later commits change only
documents, run records and the ECO stage, which `make signoff` does not run.

**Release 1.0 is not signed off.** Sign-off's verdict on r17 is
SIGNOFF OPEN (27 checks pass), and the `--release` run ends SIGNOFF FAIL, because
two of its checks stay open:

- `mutants`: the testbench catches 24 of 30 mutants, 26 are needed; the six
  survivors change nothing at the ports,
- `electrical`: 25 pins over the slew limit and 8 over the capacitance limit
  at the slow corner, on nets between the sequencer band and the logic south
  of the u_state2/u_state3 pair, which the final route takes round the pair.

The project's clock skew script also misses its limit (0.781 ns against 0.6
with common path pessimism removed). Everything else passes: setup and hold
in every mode and corner (+0.106 ns and +0.027 ns), static IR drop (VDD
8.09 mV and VSS 6.64 mV at 1.25 times the virus power, 14.60 mV at the worst
clock cell), DRC, LVS, antennas, crossings, equivalence and the testbench on
RTL and both netlists.

The release contains the RTL at 8 lanes, the testbench and reference model,
the constraints of the modes func, bist and shift, the flow, and the
hand-off views that `make handoff` builds from r17's database and reads
back: GDS with seal ring and fill, abstract LEF, Liberty at the slow,
typical and fast corners, the netlist with and without supply pins, SPEF at
each corner, the SDC of each mode, the pinout and the IR figures (see
`doc/integration.rst`).

## Targets and results

Figures come from run r17 (records in
[runs/r17_release.rst](runs/r17_release.rst),
[runs/r16_routed_estimates.rst](runs/r16_routed_estimates.rst) and
[runs/ir_record.rst](runs/ir_record.rst), runs table in
[runs/README.rst](runs/README.rst)). Run r16, the same flow on r14's
first route, gave the same figures.

| Target (specification) | Measured | Run |
|---|---|---|
| Static IR drop at most 2% (24 mV) per rail at 1.25 times virus power | VDD 8.09 mV (0.67%), VSS 6.64 mV (0.55%) at 1.25 times 55.82 mW (typical corner); sign-off's `ir` passes | r17 |
| At most 1.5% (18 mV) at clock buffers and gates at 1.25 times | 14.60 mV (1.22%) at the worst of 2,499 clock cells, VDD drop plus VSS rise (`make ir-map`, `make ir-clock-pins`) | r17 |
| Setup met in func, bist and shift, slow corner, 5% OCV, 250 ps uncertainty | +0.106 ns in func and bist (`u_ring3` read data), +15.56 ns in shift | r17 |
| Hold met at every corner, 50 ps uncertainty | +0.027 ns at the fast corner, +0.061 ns typical, +0.076 ns slow | r17 |
| Slew, capacitance and fanout limits | **missed**: 25 slew and 8 capacitance violations at the slow corner, 7 and 6 capacitance violations at the typical and fast corners; fanout met | r17 |
| Clock pin slew at most 150 ps at the typical corner | 61 ps at the worst of 6,652 clock pins | r17 |
| Core clock skew at most 0.6 ns, insertion at most 3.5 ns | **skew missed**: 0.781 ns with common path pessimism removed (`make clock-skew-final`); insertion 3.289 ns; SRAM local skew 0.518 ns at `u_ring3` against 0.5, the other eight within 0.47 ns | r17 |
| Flow timing within 30 ps of sign-off on one database | 0 ps in every mode and corner (`make timing-compare`) | r17 |
| Search ends within 24,000 cycles of the slot strobe (`bench_max_search_cycles`) | 23,446 cycles at D = 6, the slowest decimation allowed at 8 lanes | r17 bench |
| State swap at most 7 cycles (`bench_max_swap_cycles`) | 6 cycles in every swap | r17 bench |
| Utilization 53% at RTL freeze fixes the outline | 52.98% at the floorplan: core 1,815.0 um, die 2,535.0 um (`die_area_um2` 6,426,225 um2, within the limits); 57.6% on the final database | r17 |
| About 33,000 cells (estimate, `LANES` set nearest) | 45,289 synthesized cells with `LANES = 8` | r17 |
| Coverage 90% of lines and branches | 98.5% and 97.1% | r17 |
| Mutants 85% of 30, 70% of 20 in control | **missed**: 80% (24 of 30); control 100% | r17 |
| BIST on all nine SRAMs passes | passes on RTL and on the synthesized and final netlists (gatesim) | r17 |
| Scan shift through four balanced chains | chains of 1,663 flops each pass on the final netlist (`make scan-shift-final`) | r17 |
| Full-chip GDS with seal ring and fill, DRC and LVS clean | DRC clean (main rules and density), LVS clean, routing and antenna checks clean; signal wires on Metal2 to Metal5 only | r17 |

## What is closed and what is open

Closed at r17:

- the specification, interface, review table, IR record and integration notes
  in `doc/` and `runs/`,
- the RTL at 8 lanes, frozen with the outline above, with one change after
  freeze (design review F1), the reference model and the testbench, whose
  runs pass on RTL and on both netlists,
- every sign-off check but `mutants` and `electrical`: setup and hold in
  every mode and corner, the clock pin slew, IR drop, DRC, LVS, routing,
  antennas, crossings, equivalence, power, placement, the grid and the
  record,
- the project's checks on the final database: IR map and IR at the clock
  cells, the floorplan, utilization and routing-layer check, the four-state
  reset check, scan shift, A_BIST_EN quiet cycles, the fill script's own
  check, and the comparison of the flow's timing with sign-off's, each seen
  to fail on a bad input,
- the hand-off views, built and read back by `make handoff`.

Open (each stands in `signoff/pending` with its figure, cause and attempts):

- 25 slew and 8 capacitance violations at the slow corner on nets round the
  state SRAM pair. The repair after routing clears what it sees, but every
  net is routed again after it, and such a net can come back on the other
  side of the pair. An ECO stage that routes only the changed nets
  (`make eco`, `flow/eco.tcl`) cleared all but three on r16's database and
  left hold at -0.045 ns on three state SRAM inputs, so `make signoff`
  leaves it out,
- clock skew 0.781 ns against 0.6 (own script); the latest leaves are in
  the sequencer band, the most crowded part of the core,
- mutants: 24 of 30 caught, 26 needed; the six survivors change nothing at
  the ports.

The IR record also notes a thin margin: over the virus's search window alone
the clock cells read 19.31 mV (run r13a), above 18, because sign-off
averages the power over the whole run.

`runs/signoff.csv` holds the figures of r16's recorded run, which r17
reproduced.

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
| `make eco` | the ECO stage on the final database (a repair on its own extraction, only the changed nets routed again), not part of `make signoff` |
| `make gds` | seal ring and fill on the flow's GDS, with the fill script's own check |
| `make signoff` | every result from a clean checkout, the whole `signoff run` and the project's own checks on the final database |
| `make handoff` | GDS, LEF, Liberty at each corner, netlists, SPEF, SDC, pinout and IR figures into `build/handoff` with a manifest, each view then read back in OpenROAD, OpenSTA or KLayout; `make handoff-bad` shows the reading check failing on a truncated Liberty |
| `make pinout-doc` | the pinout tables of `doc/integration.rst`, from the database's pad ring |

`.ci/run` installs what it needs and runs `make ci`.
