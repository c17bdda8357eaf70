# ilmenau-rdm

ilmenau-rdm is a TDMA satellite ground-modem chip that measures the round-trip
range and Doppler of up to 512 spacecraft sharing a coherent two-way link. It
takes complex baseband from an external ADC, swaps in each slot's loop state at
the slot strobe, searches the slot's 256-chip preamble over 64 half-chip code
offsets and four Doppler bins, tracks the rest of the slot with Costas and
delay-lock loops, and queues a 128-bit record per slot for the host to read over
SPI. It is built flat in IHP SG13G2 with its own 68-pad ring, nine SRAMs and a
120 MHz core clock, with 8 correlator lanes.

![Routed rdm_chip, Metal2 to TopMetal2](runs/images/r29_routed.png)

Routed chip of run r29 (release 1.4), drawn without the fill shapes (Metal2
blue, Metal3 green, Metal4 orange, Metal5 purple, the top metals of the grid
and pad ring red and grey). The reserved 300 um square at the core's
northeast corner carries only the top-metal grid. The routing congestion of
the same database is in `runs/images/r29_congestion.png` and its IR map in
`runs/images/ir_r29_virus.png`.

## Toward release 1.5

Main now holds the next change, clock gates on the registers that hold
their value, together with release 1.4.1's repairs (merged from branch
`rel-1.4.1`), and it is not released. Release 1.4.1 (section below) is the
latest release, and the targets table below is release 1.4.1's.

A breakdown of release 1.4's power by register group and trunk net
(`make power-breakdown`, run r30,
[runs/r30_gate_breakdown.rst](runs/r30_gate_breakdown.rst)) found 102
groups of 16 or more flops that hold in most cycles. The RTL gates them
through 66 new clock gates, 74 in all, each on its registers' own load
conditions, so that no register's value changes in any cycle. Three proof
scripts show every changed unit equal to release 1.4 from reset (`make
gate-proofs`), the locked testbench passes, and `scan_en` is now every
gate's test enable. The plan, its estimates and its review are in
`doc/spec.rst` (Power reductions) and `doc/design_review.rst` (rows CG1
to CG6).

The clock tree needed new steps for the gated branches: gates placed at
their registers, each gated branch rebuilt from sized buffers, the gates
as sinks of the register tree, and a branch balancing that predicts the
reach buffers ([runs/r31_gated_tree.rst](runs/r31_gated_tree.rst)). At the
tree step the skew fell from 1.942 to 0.751 ns in eight variants (release
1.4's tree step: 0.731 ns). Run r32, `make signoff` of commit 1773ee8 from
a clean checkout ([runs/r32_gated_candidate.rst](runs/r32_gated_candidate.rst)),
routed the chip: before its ECO stage the virus draws 17.94 mW against
release 1.4's 42.99 mW and the new 36.5 mW goal, with setup +0.228 ns and
hold +0.045 ns. The ECO stage then stopped in its second clock pass. The
routed skew read 1.074 ns, and the ECO's clock passes, built for a tree
whose few gated branches sit on a dense register tree, buffered 963 early
sinks instead of moving branch heads. The pass stopped on a NULL instance. Its record put that down to the copy of a clock gate that the tree builder made, under a name that no parasitics reader resolves. Run r35 later met the same message in release 1.4.1's second clock pass, where an own buffer took a name that the first pass had already given (fixed in commit c90e36b), and r32's second pass followed a first pass that had made 963 own buffers, so the name may have been the cause there too. The gate copy's name is still open. No GDS, DRC, LVS or whole
sign-off exists for the gated chip yet.

## Release 1.4

Release 1.4 lowers the chip's power at its cause. A power breakdown of the
virus workload (`make power-breakdown`) showed that the clock network drew
nine tenths of release 1.3's 55.8 mW: 31.6 mW in clock buffers, almost all
of them sixteen-fold buffers that the tree builder had put at every level,
leaves of at most 8 flops included, and 18.6 mW in the registers' clock
pins. The clock tree now has four-fold leaf buffers and repeaters every
150 um ([runs/r27_clock_sizing.rst](runs/r27_clock_sizing.rst)), with no
change to the RTL, and the ECO stage drives slow pins from beside them and
keeps every clock net within the fanout limit. The plan, its savings and
its review (rows PW1 to PW8) are in `doc/spec.rst` (Power reductions) and
`doc/design_review.rst`.

Release 1.4 is run r29 ([runs/r29_release.rst](runs/r29_release.rst)):
`make signoff SIGNOFF_RUN_FLAGS=--record` from a clean checkout of commit
cf1814e into an empty build folder, at 8 threads. Its virus power is
42.99 mW against the 47.4 mW goal (release 1.3: 55.77 mW), and it meets
every limit and goal of the specification that sign-off or the project's
checks measure, but one: `mutants`, 24 of 30 caught against 26, whose six
survivors the project's proofs show equivalent to the RTL. Release 1.4 is
therefore not signed off.

Sign-off in r29 ended SIGNOFF FAIL on `electrical` as well, though it met
every slew, capacitance and fanout limit there: the checkout still listed
the pending row that run r28's seven pins had needed, and sign-off fails a
pending row that no longer covers a failure. Commit 1b4f249 removed that row and the
project's `eco_check` row, and changed nothing else that the build reads.
On that commit, with r29's database, `signoff run signoff/rdm_chip.toml
--release` passed 29 checks, `record` among them (r29's figures reproduced),
and failed only `mutants`, since the release bars allow nothing open; and
`make handoff-bad` wrote the 17 hand-off views with their manifest, read
each back and saw the reading check fail on a truncated Liberty. The tag
`v1.4` is commit 1b4f249. `make signoff` was not run at that commit
itself; no file that the flow reads differs there from cf1814e, and r29's
flow repeated r28's database byte for byte up to the ECO stage, so it
should rebuild r29's database. Run r28, the
candidate before, had failed on seven electrical pins, which commit 0cffedf
fixed in the ECO stage.

## Earlier releases

Releases 1.2 and 1.3 come from run r22
([runs/r22_signoff.rst](runs/r22_signoff.rst)), `make signoff` from a clean
checkout of commit 602e942, which builds release 1.2 as flow variant `base`
and then release 1.3 as flow variant `eco` on it. Release 1.3 added one
gate to release 1.2's routed database so that a search abort masks a search
start of the same cycle, which could otherwise start a search that no slot
owned. Main now builds that function from synthesis: the mask is part of
`rtl/rdm_core.sv`, the bench run `bist_search_abort` is the testbench's
twelfth run, and the ECO's patches, netlist edit, sign-off configuration and
make targets are retired. The testbench and its case files are those of the
specification's lock. Neither release was signed off, being open on
`mutants` only, with every other sign-off check and every project check
passing.

## Targets and results

Figures come from run r29, release 1.4 (commit cf1814e, records in
[runs/r29_release.rst](runs/r29_release.rst),
[runs/r26_baseline_breakdown.rst](runs/r26_baseline_breakdown.rst) and
[runs/ir_record.rst](runs/ir_record.rst)), those of the mutant proofs from
run r25 ([runs/r25_merged_function.rst](runs/r25_merged_function.rst)),
and the runs table is in [runs/README.rst](runs/README.rst).
`runs/signoff.csv` holds r29's recorded figures. Release 1.3's figures (run
r22) stand beside them.

| Target (specification) | Release 1.4 (r29) | Release 1.3 (r22) |
|---|---|---|
| Static IR drop at most 2% (24 mV) per rail at 1.25 times virus power | VDD 6.06 mV (0.51%), VSS 5.31 mV (0.44%) at 1.25 times 42.99 mW; sign-off's `ir` passes | VDD 7.88, VSS 6.42 mV |
| At most 1.5% (18 mV) at clock buffers and gates at 1.25 times | 11.27 mV at the worst of 2,503 clock cells; search window 13.92 mV at 1.25 times 58.97 mW (goal 16.2 mV) | 14.26 mV; window 17.45 mV |
| Virus power at most 47.4 mW (goal, 15% below r22) | 42.99 mW (`power_mw`), of which 18.74 mW clock cells (`clock_power_mw`) | 55.77 mW |
| Setup met in func, bist and shift, slow corner, 5% OCV, 250 ps uncertainty | +0.349 ns in func and bist, +15.57 ns in shift | +0.189 ns |
| Hold met at every corner, 50 ps uncertainty | +0.054 ns fast, +0.113 ns typical, +0.221 ns slow | +0.039 ns fast |
| Slew, capacitance and fanout limits | met in every mode and corner | met |
| Clock pin slew at most 150 ps at the typical corner | 100 ps | 60 ps |
| Core clock skew at most 0.6 ns, insertion at most 3.5 ns | 0.573 ns (`make clock-skew-final`), insertion 2.986 ns, SRAM local skew at most 0.365 ns against 0.5 | 0.517 ns, 3.047 ns |
| Search ends within 24,000 cycles (`bench_max_search_cycles`) | 23,447 cycles at D = 6 | 23,446 |
| State swap at most 7 cycles (`bench_max_swap_cycles`) | 6 cycles | 6 |
| Utilization 53% at RTL freeze fixes the outline | core 1,815.0 um, die 2,535.0 um (`die_area_um2` 6,426,225 um2) | same |
| About 33,000 cells (estimate, `LANES` set nearest) | 45,339 synthesized cells with `LANES = 8` | 45,289 (45,339 patched) |
| Coverage 90% of lines and branches | 98.66% of lines, 97.42% of branches | same |
| Mutants 85% of 30, 70% of 20 in control | **missed**: 80% (24 of 30), control 100%; all six survivors proved equivalent by `make mutant-proofs` (r25) | same draw |
| BIST on all nine SRAMs passes | passes on RTL and on the synthesized and final netlists (gatesim) | passes |
| Full-chip GDS with seal ring and fill, DRC and LVS clean | DRC clean (main rules and density), LVS clean, routing and antenna checks clean | clean |

Other loads at 1.25 times their own power (r29, sign-off's power and IR
items with the corner or workload changed, configurations outside the
repository): the fast corner's whole run 52.73 mW and 12.45 mV at the worst
clock cell, `test_mode`'s search 74.94 mW and 17.24 mV.

## What is closed and what is open

Closed on main: release 1.3's function built from synthesis with the locked
testbench (r25), the power breakdowns with their plans and reviews (r26,
r30), release 1.4 from a clean checkout (r29) with its hand-off views and
every target of the specification but mutants, and for release 1.5 the
clock gates in the RTL with their equivalence proofs, the review of the
gates (CG1 to CG4 fixed), the trunk sizing at the tree step (r31), review
rows PW1 to PW3 at the tree step and PW8 in the ECO's clock step (both
judged on r29's database), and the power goal on the routed gated chip
before its ECO (17.94 mW against 36.5, run r32).

Open:

- release 1.5 itself: the routed clock tree of the gated chip (1.074 ns of
  skew on r32's first map, limit 0.6 ns) and an ECO clock step that moves
  gated branch heads rather than buffering single sinks, and the tree
  builder's copy of a clock gate (r32), whose name no parasitics reader
  resolves; then the ECO to
  its end, the GDS, sign-off, the IR figures (search window, fast corner,
  `test_mode`) and the hand-off views of the gated chip.
- mutants: the gated RTL's draw reads 23 of 30 caught (26 needed) because
  sign-off's own proofs of its survivors stay undecided (row in
  `signoff/pending` with `tool:`). `make mutant-proofs` proves survivors
  3, 13, 20, 26 and 29 equivalent, survivor 14 is a real fault that the locked
  testbench misses (CG5), and 21 is unresolved (CG6). No SIGNOFF PASS is
  possible while the row stands.
- weaknesses: the clock plan over-predicts what upsizing a four-fold leaf
  saves (PW4), the tree step's skew estimate is 0.32 ns short of the routed
  map on the gated chip (r32), and `make power-breakdown` with
  `POWER_SPEF=placement` cannot read a tree-step database whose netlist
  differs from sign-off's.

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
| `make strobe-spread`, `make strobe-spread-bad` | the slot, frame and epoch strobes' arrivals at their synchronizer flops, less each flop's clock arrival, at the slow and fast corners on sign-off's extraction, against the 0.3 ns spread that keeps the interface's 8 ns coincidence figure; the second target must see the check fail at -1 ns (both in `make signoff`) |
| `make clock-map-final` | latency map of the final database's clock tree on sign-off's slow extraction |
| `make ir-window`, `make ir-window-bad` | power and drop over the virus's search window, and at the clock cells there against the 16.2 mV goal; the second target must see the goal fail at 1 mV |
| `make power-breakdown`, `make power-breakdown-bad` | the virus power by class, unit, clock domain, gate, tree level and register group, from sign-off's activity and extraction and checked against sign-off's total; the second target must see it fail on a cut activity file (both in `make signoff`) |
| `make gds` | seal ring and fill on the flow's GDS, with the fill script's own check |
| `make signoff` | every result from a clean checkout with the ECO stage, the whole `signoff run` (`SIGNOFF_RUN_FLAGS=--record` writes `runs/signoff.csv`) and the project's own checks on the final database |
| `make mutant-proofs` | equivalence proofs of the bench's surviving mutants by k-induction (SymbiYosys), outside CI, about 15 minutes; it fails while a survivor has no proof, and `--unresolved` cases print their counterexample; `make mutant-proofs-bad` shows a caught mutant's proof failing with its counterexample |
| `make gate-proofs`, `make gate-proofs-bad` | proofs that every unit with clock gates equals release 1.4's from reset (`formal/gates_seq.py`, `formal/search_gates.py`, `formal/gate_proofs.py`), outside CI, about 7 minutes; the second target must see each script's faulty enables refuted |
| `make clock-loads-bad` | the check that no clock buffer or inverter drives nothing (part of the ECO stage's verdict) must fail on a copy of the final database with one leaf buffer's loads cut off |
| `make bench-faults`, `make bench-faults-bad` | the bench on ten copies of the RTL with one fault each (`tests/bench_faults`), each of which must fail its run with the listed error, and a fault that changes nothing, which must be reported missed (both in CI) |
| `make handoff` | GDS, LEF, Liberty at each corner, netlists, SPEF, SDC, pinout and IR figures into `build/handoff` with a manifest, each view then read back in OpenROAD, OpenSTA or KLayout; `make handoff-bad` shows the reading check failing on a truncated Liberty |
| `make pinout-doc` | the pinout tables of `doc/integration.rst`, from the database's pad ring |

`.ci/run` installs what it needs and runs `make ci`.
