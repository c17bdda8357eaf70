# ilmenau-rdm

ilmenau-rdm is a TDMA satellite ground-modem chip that measures the round-trip
range and Doppler of up to 512 spacecraft sharing a coherent two-way link. It
takes complex baseband from an external ADC, swaps in each slot's loop state at
the slot strobe, searches the slot's 256-chip preamble over 64 half-chip code
offsets and four Doppler bins, tracks the rest of the slot with Costas and
delay-lock loops, and queues a 128-bit record per slot for the host to read over
SPI. It is built flat in IHP SG13G2 with its own 68-pad ring, nine SRAMs and a
120 MHz core clock, with 8 correlator lanes.

![Routed rdm_chip, Metal2 to TopMetal2](runs/images/r22_routed.png)

Routed chip of run r22 (releases 1.2 and 1.3), drawn without the fill shapes
(Metal2 blue, Metal3 green, Metal4 orange, Metal5 purple, the top metals of
the grid and pad ring red and grey). The reserved 300 um square at the
core's northeast corner carries only the top-metal grid. The routing
congestion of the same database is in `runs/images/r22_congestion.png`.

## Main and the releases

Main builds release 1.3's function from synthesis. The search start mask of
release 1.3's functional ECO is now part of `rtl/rdm_core.sv`, its bench run
`bist_search_abort` is the testbench's twelfth run, and the ECO's patches,
netlist edit, sign-off configuration and make targets are retired. The
testbench and its case files are those of the specification's lock. Both
releases are rebuilt by `make signoff` in a checkout of commit 602e942,
which builds release 1.2 as flow variant `base` and then release 1.3 as
flow variant `eco` on it.

## Releases 1.2 and 1.3

Both come from run r22 ([runs/r22_signoff.rst](runs/r22_signoff.rst)):
`make signoff SIGNOFF_RUN_FLAGS=--record` from a clean checkout of commit
602e942 in an empty build folder at 8 flow threads. Main holds the same tree
as d76b649. The run rebuilt the released design from synthesis to the filled
GDS, ran the whole `signoff run` and the project's own checks, then built
the functional ECO on that database and signed it off with
`signoff/rdm_chip_eco.toml`. Every step of `make signoff` passed.

- Release 1.2 is the released design (flow variant base). Its
  ECO stage now corrects the clock tree on the routed database, from an
  extracted latency map, before the repair passes: the core clock skew
  went from 0.781 to 0.517 ns. Its RTL is the frozen RTL of release 1.1.
- Release 1.3 is release 1.2's database with the functional
  ECO (flow variant eco, `build/flow/results/ihp-sg13g2/rdm_chip/eco`).
  Release 1.3 fixes a defect of release 1.2: a search start and a
  search abort in the same cycle started a search that no slot owned, which
  could delay the next slot's search past the 200 us limit after a slot
  strobe, or leave STATUS bit 3 set after a BIST. The abort now masks the
  start at the search's input, one gate on the routed database. The change is
  a patch in `eco/` that `make` applies to a copy of the frozen RTL.

**Neither release is signed off.** The sign-off command ends SIGNOFF OPEN on
both, open only on `mutants`:

- `mutants`: the testbench catches 24 of 30 mutants, 26 are needed.
  Sign-off's own proofs of the six survivors end at their CPU limits
  without a verdict, at a patience of 4 and of 16 alike (run r23). `make
  mutant-proofs` proves five of them (2, 3, 19, 29, 31) equivalent to the
  RTL by k-induction, with the SRAMs cut out, and stands in for them (the
  rows in `signoff/pending` start with `tool:`). On release 1.3's patched
  RTL `make mutant-proofs-eco` proves all six, survivor 26 included. On
  release 1.2's RTL survivor 26 is neither caught nor proved: 234
  port-level sequences showed no difference, and its proof fails there
  because it needs the start mask of release 1.3.

Everything else passes on both: setup and hold in every mode and corner
(+0.189 ns and +0.039 ns), slew, capacitance and fanout, static IR drop,
DRC, LVS, antennas, crossings, equivalence (for 1.3 against the
resynthesised patched RTL), the frozen placement, pins, outline and clock
tree of 1.3 against 1.2, and the testbench on RTL and both netlists. The
project's own checks pass as well, the clock skew script among them.

Commits eb05a90 and 2a087d0 add bench steps for the review cases SA3 to
SA6 and SA12 and for SLOT's reset value (SA13) to the existing runs. Run
r24 ran sign-off's function checks with them on both releases, with r22's
netlists
([runs/r24_function.rst](runs/r24_function.rst)). Bench, gate-level
simulation and coverage pass on both, and `mutants` reads as before.
The bench and proofs of commit 2a087d0 (unchanged since, apart from
records) stand behind releases 1.2 and 1.3.
There is no release 1.4, because `mutants` stays open on both
configurations, so the layouts and views of releases 1.2 and 1.3 are
unchanged. The steps found one error in the interface specification
and none in the RTL. The register map gave SLOT's reset value as 0, while
the RTL, as the rest of the specification requires, reads 0x1FF until the
first slot.

The releases contain the RTL at 8 lanes, the testbench and reference model,
the constraints of the modes func, bist and shift, the flow with its ECO
stage, the ECO's patches and netlist edit in `eco/`, and the hand-off views
that `make handoff` builds from r22's released database and reads back: GDS
with seal ring and fill, abstract LEF, Liberty at the slow, typical and fast
corners, the netlist with and without supply pins, SPEF at each corner, the
SDC of each mode, the pinout and the IR figures (see `doc/integration.rst`).
The same views of release 1.3's database were built and read back by `make
handoff FINAL_ODB=build/flow/results/ihp-sg13g2/rdm_chip/eco/6_final.odb
GDS_FINISHED=build/flow/results/ihp-sg13g2/rdm_chip/eco/6_final_filled.gds
SIGNOFF_OUT=build/signoff/rdm_chip-eco HANDOFF_DIR=build/handoff_eco` on
r22's build.

## Targets and results

Figures come from run r22, and those of the function checks from runs r23
and r24 (records in
[runs/r22_signoff.rst](runs/r22_signoff.rst),
[runs/r23_mutant_patience.rst](runs/r23_mutant_patience.rst),
[runs/r24_function.rst](runs/r24_function.rst) and
[runs/ir_record.rst](runs/ir_record.rst), runs table in
[runs/README.rst](runs/README.rst)); release 1.3 reads the same figures
unless its column says otherwise.

| Target (specification) | Measured | Run |
|---|---|---|
| Static IR drop at most 2% (24 mV) per rail at 1.25 times virus power | VDD 7.88 mV (0.66%), VSS 6.42 mV (0.53%) at 1.25 times 55.77 mW (typical corner); sign-off's `ir` passes | r22 |
| At most 1.5% (18 mV) at clock buffers and gates at 1.25 times | 14.26 mV (1.19%) at the worst of 2,499 clock cells (`make ir-clock-pins`); over the virus's search window 17.45 mV at 1.25 times 75.27 mW (`make ir-window`) | r22 |
| Setup met in func, bist and shift, slow corner, 5% OCV, 250 ps uncertainty | +0.189 ns in func and bist (a test input's maximum delay), +15.56 ns in shift | r22 |
| Hold met at every corner, 50 ps uncertainty | +0.039 ns at the fast corner, +0.108 ns typical, +0.217 ns slow | r22 |
| Slew, capacitance and fanout limits | met at every corner; the SPI data pad is judged as a macro pin | r22 |
| Clock pin slew at most 150 ps at the typical corner | 60 ps at the worst clock pin | r22 |
| Core clock skew at most 0.6 ns, insertion at most 3.5 ns | 0.517 ns with common path pessimism removed (`make clock-skew-final`); insertion 3.047 ns; SRAM local skew at most 0.335 ns against 0.5 | r22 |
| Search ends within 24,000 cycles of the slot strobe (`bench_max_search_cycles`) | 23,446 cycles at D = 6; in release 1.3 also after a slot strobe or a BIST start at the search's start edge (`bist_search_abort`) | r22, r24 bench |
| State swap at most 7 cycles (`bench_max_swap_cycles`) | 6 cycles in every swap | r22 bench |
| Utilization 53% at RTL freeze fixes the outline | core 1,815.0 um, die 2,535.0 um (`die_area_um2` 6,426,225 um2, within the limits) | r22 |
| About 33,000 cells (estimate, `LANES` set nearest) | 45,289 synthesized cells with `LANES = 8` (45,339 for the patched RTL) | r22 |
| Coverage 90% of lines and branches | 98.66% of lines, 97.42% of branches (`coverage`, both releases) | r24 |
| Mutants 85% of 30, 70% of 20 in control | **missed**: 80% (24 of 30), control 100%; all six survivors proved equivalent to the RTL with the start mask by `make mutant-proofs` | r25 |
| BIST on all nine SRAMs passes | passes on RTL and on the synthesized and final netlists (gatesim) | r22 |
| Full-chip GDS with seal ring and fill, DRC and LVS clean | DRC clean (main rules and density), LVS clean, routing and antenna checks clean | r22 |
| Release 1.3: fewest cells, every other cell in place | 1 cell added, none removed, resized or moved, 29 nets routed again (`frozen` and the ECO's goals) | r22 |

## What is closed and what is open

Closed at r22: the clock skew (0.517 ns by the project's script), every
sign-off check but `mutants` on both releases, the project's checks on the
final database (each seen to fail on a bad input), the search start and
abort defect (release 1.3, with its bench run failing on the frozen RTL and
passing on the patched one), and the hand-off views of both releases.
Closed at r24: the bench steps of the review cases SA3 to SA6, SA12 and
SA13, each seen to fail on a fault in a copy of the RTL (`make
bench-faults`), and the mutant proofs on release 1.3's patched RTL.

Open:

- mutants: 24 of 30 caught, 26 needed, on both releases. Sign-off's own
  proofs of the six survivors stay undecided at any patience. The
  project's proofs cover five survivors on release 1.2 and all six on
  release 1.3. Survivor 26 on release 1.2 is neither caught nor proved
  (three attempts in `signoff/pending`).

`runs/signoff.csv` holds the figures of r22's recorded runs of both
releases. r24's recorded function checks wrote the same bench figures.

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
| `make ci` | the test command of CI: model self-test, `signoff --only lock,design,bench,coverage,mutants`, the bench faults, the A_BIST_EN check and the four-state reset check with their failing cases, synthesis and placement, `signoff --early` on the placed database, the floorplan and scan shift checks with their failing cases |
| `make bench` | the testbench's twelve runs through `signoff` |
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
| `make clock-map-final` | latency map of the final database's clock tree on sign-off's slow extraction |
| `make ir-window` | power and drop over the virus's search window, and at the clock cells there |
| `make gds` | seal ring and fill on the flow's GDS, with the fill script's own check |
| `make signoff` | every result from a clean checkout with the ECO stage, the whole `signoff run` (`SIGNOFF_RUN_FLAGS=--record` writes `runs/signoff.csv`) and the project's own checks on the final database |
| `make mutant-proofs` | equivalence proofs of the six bench survivors by k-induction (SymbiYosys), outside CI, about 20 minutes; `make mutant-proofs-bad` shows a caught mutant's proof failing with its counterexample |
| `make bench-faults`, `make bench-faults-bad` | the bench on ten copies of the RTL with one fault each (`tests/bench_faults`), each of which must fail its run with the listed error, and a fault that changes nothing, which must be reported missed (both in CI) |
| `make handoff` | GDS, LEF, Liberty at each corner, netlists, SPEF, SDC, pinout and IR figures into `build/handoff` with a manifest, each view then read back in OpenROAD, OpenSTA or KLayout; `make handoff-bad` shows the reading check failing on a truncated Liberty |
| `make pinout-doc` | the pinout tables of `doc/integration.rst`, from the database's pad ring |

`.ci/run` installs what it needs and runs `make ci`.
