# ilmenau-rdm

ilmenau-rdm is a TDMA satellite ground-modem chip that measures the round-trip
range and Doppler of up to 512 spacecraft sharing a coherent two-way link. It
takes complex baseband from an external ADC, swaps in each slot's loop state at
the slot strobe, searches the slot's 256-chip preamble over 64 half-chip code
offsets and four Doppler bins, tracks the rest of the slot with Costas and
delay-lock loops, and queues a 128-bit record per slot for the host to read over
SPI. It is built flat in IHP SG13G2 with its own 68-pad ring, nine SRAMs and a
120 MHz core clock, with 8 correlator lanes.

![Routed rdm_chip, Metal2 to TopMetal2](runs/images/r19_routed.png)

Routed chip of run r19 (release 1.1), drawn without the fill shapes (Metal2
blue, Metal3 green, Metal4 orange, Metal5 purple, the top metals of the grid
and pad ring red and grey). The reserved 300 um square at the core's
northeast corner carries only the top-metal grid.

## Release 1.1

Release 1.1 (tag `v1.1`) is the chip of run r19
([runs/r19_signoff.rst](runs/r19_signoff.rst)): `make signoff` from a clean
checkout in an empty build folder at 8 flow threads, which rebuilt
synthesis to the filled GDS with the ECO stage in passes, ran the whole
`signoff run` and the project's own checks. The checkout was at commit
3ea26cf and moved to 38113a4, which changes only the ECO script, before the
ECO stage began. The sign-off command was then run again on the same
database at commit 6f18027, which removed the pending row that the ECO had
cleared, and once more with `--release`. The figures below are r19's; the
commits after 6f18027 change only documents and run records.

**Release 1.1 is not signed off.** Within `make signoff` the sign-off run
ended SIGNOFF FAIL only on the stale `electrical` row, every electrical item
passing. Run again on the same database at 6f18027, it gives SIGNOFF OPEN
(27 checks pass, `mutants` open), and the `--release` run ends SIGNOFF FAIL
on `mutants`:

- `mutants`: the testbench catches 24 of 30 mutants, 26 are needed.
  Sign-off's own proofs of the six survivors stay undecided after their
  budget. `make mutant-proofs` proves five of them (2, 3, 19, 29, 31)
  equivalent to the RTL by k-induction, with the SRAMs cut out, and stands
  in for them (the row in `signoff/pending` starts with `tool:`). Survivor
  26 is neither caught nor proved.

The project's clock skew script also misses its limit: 0.761 ns with common
path pessimism removed against 0.6. Everything else passes: setup and hold
in every mode and corner (+0.194 ns and +0.046 ns), slew, capacitance and
fanout, static IR drop (VDD 8.10 mV and VSS 6.65 mV at 1.25 times the virus
power, 14.62 mV at the worst clock cell), DRC, LVS, antennas, crossings,
equivalence and the testbench on RTL and both netlists.

The release contains the RTL at 8 lanes, the testbench and reference model,
the constraints of the modes func, bist and shift, the flow with its ECO
stage, and the hand-off views that `make handoff` builds from r19's database
and reads back: GDS with seal ring and fill, abstract LEF, Liberty at the
slow, typical and fast corners, the netlist with and without supply pins,
SPEF at each corner, the SDC of each mode, the pinout and the IR figures
(see `doc/integration.rst`).

## Targets and results

Figures come from run r19 (records in
[runs/r19_signoff.rst](runs/r19_signoff.rst) and
[runs/ir_record.rst](runs/ir_record.rst), runs table in
[runs/README.rst](runs/README.rst)).

| Target (specification) | Measured | Run |
|---|---|---|
| Static IR drop at most 2% (24 mV) per rail at 1.25 times virus power | VDD 8.10 mV (0.67%), VSS 6.65 mV (0.55%) at 1.25 times 55.84 mW (typical corner); sign-off's `ir` passes | r19 |
| At most 1.5% (18 mV) at clock buffers and gates at 1.25 times | 14.62 mV (1.22%) at the worst of 2,499 clock cells, VDD drop plus VSS rise (`make ir-map`, `make ir-clock-pins`) | r19 |
| Setup met in func, bist and shift, slow corner, 5% OCV, 250 ps uncertainty | +0.194 ns in func and bist (a test input's maximum delay), +15.56 ns in shift | r19 |
| Hold met at every corner, 50 ps uncertainty | +0.046 ns at the fast corner, +0.130 ns typical, +0.225 ns slow | r19 |
| Slew, capacitance and fanout limits | met at every corner; the SPI data pad is judged as a macro pin | r19 |
| Clock pin slew at most 150 ps at the typical corner | 61 ps at the worst of 6,652 clock pins | r19 |
| Core clock skew at most 0.6 ns, insertion at most 3.5 ns | **skew missed**: 0.761 ns with common path pessimism removed (`make clock-skew-final`); insertion 3.264 ns; SRAM local skew at most 0.429 ns against 0.5 | r19 |
| Flow timing within 30 ps of sign-off on one database | 0 ps in every mode and corner (`make timing-compare`) | r19 |
| Search ends within 24,000 cycles of the slot strobe (`bench_max_search_cycles`) | 23,446 cycles at D = 6, the slowest decimation allowed at 8 lanes | r19 bench |
| State swap at most 7 cycles (`bench_max_swap_cycles`) | 6 cycles in every swap | r19 bench |
| Utilization 53% at RTL freeze fixes the outline | 52.98% at the floorplan: core 1,815.0 um, die 2,535.0 um (`die_area_um2` 6,426,225 um2, within the limits) | r19 |
| About 33,000 cells (estimate, `LANES` set nearest) | 45,289 synthesized cells with `LANES = 8` | r19 |
| Coverage 90% of lines and branches | 98.5% and 97.1% | r19 |
| Mutants 85% of 30, 70% of 20 in control | **missed**: 80% (24 of 30); control 100%; five of the six survivors proved equivalent by `make mutant-proofs` | r19 |
| BIST on all nine SRAMs passes | passes on RTL and on the synthesized and final netlists (gatesim) | r19 |
| Scan shift through four balanced chains | chains of 1,663 flops each pass on the final netlist (`make scan-shift-final`) | r19 |
| Full-chip GDS with seal ring and fill, DRC and LVS clean | DRC clean (main rules and density), LVS clean, routing and antenna checks clean; signal wires on Metal2 to Metal5 only | r19 |

## What is closed and what is open

Closed at r19:

- the specification, interface, review tables, IR record and integration
  notes in `doc/` and `runs/`,
- the RTL at 8 lanes, frozen with the outline above, with one change after
  freeze (design review F1), the reference model and the testbench, whose
  runs pass on RTL and on both netlists,
- every sign-off check but `mutants`: setup and hold in every mode and
  corner, slew, capacitance and fanout (cleared by the ECO stage, which
  `make signoff` now runs), the clock pin slew, IR drop, DRC, LVS, routing,
  antennas, crossings, equivalence, power, placement, the grid and the
  record,
- the project's checks on the final database: IR map and IR at the clock
  cells, the floorplan, utilization and routing-layer check, the four-state
  reset check, scan shift, A_BIST_EN quiet cycles, the fill script's own
  check, the ECO check and the comparison of the flow's timing with
  sign-off's, each seen to fail on a bad input,
- the hand-off views, built and read back by `make handoff`.

Open (each stands in `signoff/pending` with its figure, cause and attempts):

- clock skew 0.761 ns against 0.6 (own script). The latest leaves are in
  the sequencer band between `u_state0` and the `u_state2`/`u_state3` pair,
  whose tree wires run round the pair. A floorplan with the state SRAMs on
  the core edges was tried at global route (run r18) and was worse on every
  figure, and the ECO's sizing of the latest clock branches gained 20 ps,
- mutants: 24 of 30 caught, 26 needed; five survivors proved equivalent by
  the project's own proof, survivor 26 neither caught nor proved.

Found by reading the RTL after freeze, not simulated and not fixed: a
search start and a search abort in the same cycle start the search. A BIST
hold raised in the cycle that the sequencer's start reaches the search
leaves a search running that the sequencer no longer follows, and the next
slot's search waits up to a whole search for it (see the known limits in
`doc/integration.rst`).

The IR record also notes a thin margin: over the virus's search window alone
(75.34 mW, against 55.84 mW over the whole run) the clock cells of r19 read
17.78 mV at 1.25 times the window's power, within 18 by 0.22 mV (run r13a,
before repair: 19.31 mV).

`runs/signoff.csv` holds the figures of r19's recorded run.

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
| `make eco` | the ECO stage on the final database, in passes: each extracts, repairs what its extraction shows and routes only the changed nets, until a pass finds nothing or after three; `make signoff` runs it before the GDS |
| `make gds` | seal ring and fill on the flow's GDS, with the fill script's own check |
| `make signoff` | every result from a clean checkout with the ECO stage, the whole `signoff run` (`SIGNOFF_RUN_FLAGS=--record` writes `runs/signoff.csv`) and the project's own checks on the final database |
| `make mutant-proofs` | equivalence proofs of five bench survivors by k-induction (SymbiYosys), outside CI, about 15 minutes; `make mutant-proofs-bad` shows a caught mutant's proof failing with its counterexample |
| `make handoff` | GDS, LEF, Liberty at each corner, netlists, SPEF, SDC, pinout and IR figures into `build/handoff` with a manifest, each view then read back in OpenROAD, OpenSTA or KLayout; `make handoff-bad` shows the reading check failing on a truncated Liberty |
| `make pinout-doc` | the pinout tables of `doc/integration.rst`, from the database's pad ring |

`.ci/run` installs what it needs and runs `make ci`.
