# ilmenau-rdm

ilmenau-rdm is a TDMA satellite ground-modem chip that measures the round-trip
range and Doppler of up to 512 spacecraft sharing a coherent two-way link. It
takes complex baseband from an external ADC, swaps in each slot's loop state at
the slot strobe, searches the slot's 256-chip preamble over 64 half-chip code
offsets and four Doppler bins, tracks the rest of the slot with Costas and
delay-lock loops, and queues a 128-bit record per slot for the host to read over
SPI. It is built flat in IHP SG13G2 with its own 68-pad ring, nine SRAMs and a
120 MHz core clock, with 8 correlator lanes.

![Routed rdm_chip, Metal2 to TopMetal2](runs/images/r56_routed.png)

Routed and filled gated chip of run r56 (main), drawn without the fill
shapes by `scripts/gds_picture.py` (Metal2 blue, Metal3 green, Metal4
orange, Metal5 purple, the top metals of the grid and pad ring red and
grey). The reserved 300 um square at the core's northeast corner carries
only the top-metal grid. The releases' pictures (runs r29, r35, r37 and
r39) and of runs r44, r48 and r50 are in `runs/images/`.

## Release 1.4.2

Branch `rel-1.4.2` holds release 1.4.1 with three repairs of the RTL. Each
was found with its failing case, and each is now covered by a testbench
trial that fails on release 1.4.1:

- Slot strobes whose marks waited for one kept ADC sample (two or more
  strobes while `adc_valid` was low) made one marked entry that took one
  strobe verdict, so marks and verdicts went out of step and a later slot
  got no window. The saturating count of owed marks and the four-deep
  verdict queue also lost the last slot's window when four or more accepted
  strobes were owed at once, and the queue's 255-cycle drop lost it for a
  strobe followed by no kept sample for 2.1 us. Marks now pair with strobes
  by number: every FIFO entry carries the adc_clk side's count of strobe
  rises, the clk side numbers the rises that the sequencer sees in the same
  way, and only the first marked entry at or past the number of the strobe
  accepted last restarts decimation (run `strobes`, trials with two to six
  strobes in one gap, bursts of accepted strobes and long gaps).
- CTRL.dp_reset written at edge 0 or 1 of a swap cleared the tracking state
  before the sequencer stopped, so the swap wrote back, and could record,
  zeros (review row SM4). The tracking unit's loop state is now cleared by
  `rst_n` alone, and a datapath stop first seen before edge 1 lets that
  swap write back and record the frozen state (run `resets`, a sweep of the
  write across the ending strobe).
- `code_start` followed only the code loop's correction and not the phase
  that the code-rate term moves, so it could stay a chip off while the loop
  tracked the spacecraft. At each block end `code_start` now takes the
  loop's own phase referred back to window sample 0, `code_start + corr -
  N x (e_d >>> kr)`, in the RTL, the model and the testbench package, and
  the three cases' expected files come from the model (run `track_slots`,
  `code_start` against the code's true phase). The tracking unit gains a
  two-stage multiplier for the product.

Release 1.4.2 is run r39 ([runs/r39_release.rst](runs/r39_release.rst)),
`make signoff SIGNOFF_RUN_FLAGS=--record` at 8 threads into an empty build
folder. Synthesis, floorplan and placement ran on a clean checkout of
commit 7168cb9, and the flow went on from the clock tree on 69f4bcd, which
changes no file that those stages read. Its sign-off failed only on
`crossings`, whose configuration did not list the new synchronizer of the
strobe rise count. Commit 92833df adds that entry, and `make signoff-run
SIGNOFF_RUN_FLAGS=--record` there, on r39's database, ended `SIGNOFF
OPEN rdm_chip (not signed off): 28 passed; open: mutants`. Every target of
the specification is met but `mutants` and the kit's recommended rule
TM2.bR, which its core ring breaks twice and its sign-off does not show
(table below), as in release 1.4.1, so release 1.4.2 is not signed off.

The first layout of the repairs, run r37
([runs/r37_repairs.rst](runs/r37_repairs.rst), commit d9bedd8), had missed
the die area and power goals and the core clock skew. Three changes closed
them. The floorplan keeps the outline frozen at RTL freeze (commit 7d62782,
1,815 um core), the tree step hangs the tracking unit's gated code register
branch and the other branch heads where their branches end level with the
registers (commit 84ab72b in 0ad9b8e), and every SRAM's clock pins get a
head buffer of their own (commit 69f4bcd). The ECO's clock passes then
moved four heads and added no buffers, where in r37 they had added 1,089.

Release 1.4.2 is a new layout from synthesis, not an ECO of release 1.4.1's
database, so it has no ECO script or metal patch of its own.

Release 1.4.2 carries one fault of the front end that main has since
mended (review row MK6). A slot strobe that rises just after the clk side
leaves a front-end reset and falls before the adc_clk side does is counted
on the clk side only, so the next strobe's mark, 120 to 250 ns later, is
taken as a plain sample and that slot gets no window. No release carries
the mend yet.

## Release 1.4.1

Release 1.4.1 (run r35, [runs/r35_release.rst](runs/r35_release.rst),
tag `v1.4.1` on commit 21646ef) is release 1.4 with four repairs of the
slot marks, the swap stop and the code loop's block rule, and the strobe
spread check (`make strobe-spread`). Sign-off in r35 ended `SIGNOFF OPEN
rdm_chip (not signed off): 28 passed; open: mutants`. With the checkout at
21646ef and r35's `runs/signoff.csv`, `signoff run --release` passed 29
checks, `record` among them, and failed only `mutants`, since the release
bars allow nothing open, and `make handoff-bad` wrote the 17 hand-off views
with their manifest, read each back and saw the reading check fail on a
truncated Liberty. It lives on
branch `rel-1.4.1`, whose commits main has merged.

## Toward release 1.5

Main now holds the next change, clock gates on the registers that hold
their value, together with the repairs of releases 1.4.1 and 1.4.2 (merged
from branches `rel-1.4.1` and `rel-1.4.2`), and it is not released. The
gate proofs compare main's RTL with branch `rel-1.4.2`'s (commit 9acd7f7, the slot-mark pairing by rise number), whose front end takes main's mend of review row MK6 for the proof.
Release 1.4.2 (section above) is the latest layout of the release line,
and the targets table below sets main's gated chip (run r56) beside it.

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
sinks instead of moving branch heads. The pass stopped on a NULL instance. Its record put that down to the copy of a clock gate that the tree builder made, under a name that no parasitics reader resolves. Run r35 later met the same message in release 1.4.1's second clock pass, where an own buffer took a name that the first pass had already given (fixed in commit c90e36b), and r32's second pass followed a first pass that had made 963 own buffers, so the name may have been the cause there too. The gate copy's name is still open.

`make signoff` of main at commit 72fedbc stopped in its first global route
with `GRT-0116` (run r43, [runs/r44_gated_route.rst](runs/r44_gated_route.rst)):
two routing cells over `u_state1` stayed in overflow, pushed there from the
channel between `u_state1`'s pin edge and `u_state2`/`u_state3`, where the
tracking unit sits. The global router now reserves 60% of Metal2 and 45% of
Metal3 instead of 65% and 50% (commit 4441831), and with that run r44
routed the gated chip with no overflow at global route and no violation
after detailed routing. The post-route repair then stopped three times, on
a net whose global route its tree could not follow and on the overflow
that the route after the repair and the antenna repair kept over
`u_state1`, and each cause was mended (commits d411eb6, d62db3b, 2f0ee86
and 2925792 for the ECO stage). The routed tree's skew is 1.804 ns and its
latest sink 3.892 ns after the pad (first ECO clock pass's map, limits 0.6
and 3.5 ns), because about 270 registers of the sequencer's host read words
and other late gated branches arrive up to 1 ns after the rest. The ECO's
clock plan could not bring it under 1.475 ns even with 1,016 buffers of its
own, so r44 ran its ECO stage without clock passes. Its sign-off ended
`SIGNOFF OPEN` with only `mutants` open, the virus draws 19.09 mW against
the 36.5 mW goal, and beside mutants the core clock's skew and insertion
are the only targets of the specification that the gated chip misses
(table below). No GDS, DRC or LVS
result of the gated chip existed before r44.

Main then mended the front end's count of strobe rises after a reset
(review row MK6, commit 1e4fb7a). The clk side now numbers no rise until
the first entry after the reset is popped and then takes the count that
this entry carries. The testbench's run `strobes` gained 32 strobe pairs
at the front-end release, of which 23 failed before the mend and none
after, and the stopped-search trial moved into the testbench. The ECO
runs no clock pass by default any more (commit 66d22a0), since on the gated
tree the plan can only buffer early sinks. `make signoff` of clean
checkouts then met two stops
([runs/r48_clean_signoff.rst](runs/r48_clean_signoff.rst)). Run r47 hung in
the clock tree step, where a gated branch level whose buffers all lay over
140 um apart was halved for ever, and commit de62950 mends that. Run r48,
`make signoff SIGNOFF_RUN_FLAGS=--record` of a clean checkout of de62950
into an empty build folder with the flow's defaults, ran to its end. Its
ECO repair pass stopped on `GRT-0228` in the incremental global route
before it changed anything, so the route database went to sign-off with
the violations that the pass had found, and sign-off ended `SIGNOFF FAIL`
on `slack` (-0.553 ns) and `electrical` (26 slew and 10 capacitance pins),
with `mutants` open and every other check passing, DRC and LVS among them,
though r48's core ring broke the kit's recommended rule TM2.bR twice, which
sign-off's run of the kit's deck does not show.
A fallback for that stop (commit 307474b) got the repair pass through it
on r48's route database (run r48e), but the route after its first antenna
repair read 51,186 violations, so it was reverted (commit 50494a9), and the
ECO stop stayed open until the mend below.

Main's power grid now draws the core ring's VDD and VSS lines 5 um apart
(commit 4ad20f4), the space that rule TM2.bR asks beside a TopMetal2 line
wider than 5 um over a run of more than 50 um, and sign-off runs the
design's own deck for that rule (`signoff/rules/tm2_wide_space.drc`,
commit 2fae49b), which finds two facing wide lines where the kit's deck
does not. Run r50 ([runs/r50_ring_spacing.rst](runs/r50_ring_spacing.rst)),
`make signoff SIGNOFF_RUN_FLAGS=--record` of a clean checkout of 2fae49b
into an empty build folder, was main's run before the ECO's mend. Its
ECO stage stopped on `GRT-0228` as r48's did, and its route database
missed hold (-0.285 ns) where r48's met it.

The ECO's repair passes now estimate the nets that they change by
placement and hold the resizer to those estimates, `repair_timing`
included, while every other net keeps its extracted wires, and the
incremental global route routes the changed nets once, at the pass's end
(commits 43c9d0f, dc36dd6, 9dbcfc7). On the routed chip the global router
routes no net that has wires, so a global-route estimate read the routes
stored with the database, whose usage the router never counted, and the
first change took an edge's usage below zero. A hold endpoint whose worst
path a pass left with the same cells and nets keeps its extracted slack,
whatever the estimates read after the resizer's trial moves, and now gets
a delay cell before its pin (commit 1a6db3c). `eco-check-bad` checks the
database before the ECO on the first repair pass's extraction and passes
only when the check fails on violations (commit 41928a5). Run r56
([runs/r56_eco_repair.rst](runs/r56_eco_repair.rst)), `make signoff
SIGNOFF_RUN_FLAGS=--record` of a clean checkout of commit 8caf71c into an
empty build folder with the flow's defaults, is the run of main's flow.
Its ECO stage ended clean after one repair pass (122 cells changed): the
next extraction read setup +0.052 ns, hold +0.006 ns at the fast corner,
and no slew, capacitance or fanout violation. Sign-off ended `SIGNOFF OPEN
rdm_chip (not signed off): 28 passed; open: mutants`, with `slack` and
`electrical` passing, and `make eco-check` passed. Main's later commits
change documents and the run records only.

No script or patch of an earlier ECO or metal change stands outside the
flow. The ECO's clock passes (`scripts/clock_plan.py` and the clock step
of `flow/eco.tcl`) stay in it, off by default and run with
`CLOCK_ECO_PASSES` above 0. Release 1.4.2 ran one at commit 69f4bcd (run
r39), and `make clock-map-final` still prints the plan that a pass would
make.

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
passing. Their core ring breaks the kit's recommended rule TM2.bR, as every
release's does (see What is closed and what is open).

## Targets and results

Main's gated chip comes from run r56, `make signoff` of a clean checkout of
commit 8caf71c with the flow's defaults (record in
[runs/r56_eco_repair.rst](runs/r56_eco_repair.rst)), and
`runs/signoff.csv` holds the figures that its sign-off recorded. Release 1.4.2's
figures (run r39, commits 7168cb9, 69f4bcd and 92833df, record in
[runs/r39_release.rst](runs/r39_release.rst)) stand beside them. The runs
table is in [runs/README.rst](runs/README.rst).

| Target (specification) | Main, gated chip (r56) | Release 1.4.2 (r39) |
|---|---|---|
| Static IR drop at most 2% (24 mV) per rail at 1.25 times virus power | VDD 3.00 mV (0.25%), VSS 2.38 mV (0.20%) at 1.25 times 18.96 mW; sign-off's `ir` passes (2.40 and 1.91 mV at virus power) | VDD 6.69 mV (0.56%), VSS 5.51 mV (0.46%) at 1.25 times 46.39 mW |
| At most 1.5% (18 mV) at clock buffers and gates at 1.25 times | 5.38 mV at the worst clock cell (`make ir-clock-pins`); search window 7.68 mV at 1.25 times 29.30 mW (goal 16.2 mV, `make ir-window`) | 12.01 mV at the worst of 2,762 clock cells; search window 14.74 mV at 1.25 times 63.26 mW (goal 16.2 mV, `make ir-window`) |
| Virus power (goal 36.5 mW for the gated chip, 47.4 mW for release 1.4.2) | 18.96 mW (`power_mw`), 7.61 mW of it in the clock network | 46.40 mW |
| Setup met in func, bist and shift, slow corner, 5% OCV, 250 ps uncertainty | +0.053 ns in func and bist (the tracking unit's `code_phase`), +15.5 ns in shift | +0.253 ns |
| Hold met at every corner, 50 ps uncertainty | +0.006 ns fast (`u_state1`'s output register to a sequencer restore register), +0.037 ns typical, +0.084 ns slow, in every mode | +0.045 ns |
| Slew, capacitance and fanout limits | met (sign-off's `electrical`, 28 of 28) | met |
| Clock pin slew at most 150 ps at the typical corner | 112 ps | 89 ps |
| Core clock skew at most 0.6 ns, insertion at most 3.5 ns | **missed**: 1.225 ns (`make clock-skew-final`), insertion 3.281 ns (met); SRAM local skew 0.708 and 0.536 ns at `u_state0` and `u_state2` against 0.5 | 0.555 ns, insertion 2.890 ns, SRAM local skew at most 0.268 ns |
| Frame and epoch strobes within 0.3 ns of the slot strobe at their synchronizers (`make strobe-spread`) | -0.746 ns slow, -0.318 ns fast (they lead) | -0.240 ns slow, -0.032 ns fast |
| Search ends within 24,000 cycles (`bench_max_search_cycles`) | 23,447 cycles at D = 6 | 23,446 |
| State swap at most 7 cycles (`bench_max_swap_cycles`) | 6 cycles | 6 |
| Utilization 53% at RTL freeze fixes the outline | the frozen outline: core 1,815.0 um, die 2,535.0 um (`die_area_um2` 6,426,225 um2) | the same |
| About 33,000 cells (estimate, `LANES` set nearest) | 50,869 synthesized cells with `LANES = 8` | 50,339 |
| Coverage 90% of lines and branches | 98.76% of lines, 95.98% of branches | 98.73%, 97.70% |
| Mutants 85% of 30, 70% of 20 in control | **missed**: 77% (23 of 30, 1 more proved equivalent by sign-off), control 20 of 20; `make mutant-proofs` proves 5 of the 7 survivors equivalent | **missed**: 83% (25 of 30, 2 more proved equivalent by sign-off) |
| BIST on all nine SRAMs passes | passes on RTL and on the synthesized and final netlists (gatesim) | passes |
| Full-chip GDS with seal ring and fill, DRC and LVS clean | DRC clean (the kit's main and recommended rules, density, and the own deck for rule TM2.bR), LVS clean, routing and antenna checks clean | **missed**: the kit's recommended rule TM2.bR, 2 markers along the core ring (`rdm_chip:drc:rule/TM2.bR`, from the same power grid script and outline; see the integration notes' known limits), which its sign-off did not show; main rules and density clean, LVS, routing and antenna checks clean |

Sign-off inside r56's `make signoff` ended `SIGNOFF OPEN rdm_chip (not
signed off): 28 passed; open: mutants`. Its `slack` (60 of 60) and
`electrical` (28 of 28) checks passed, and its `drc` check ran the own
deck for rule TM2.bR (0 markers) beside the kit's deck (591 rules and
density, 0 markers counted). `make signoff` exited 2 on `clock-skew-final`
alone, whose row stands in `signoff/pending`; `make eco-check` passed, and
every other project check in `make signoff` passed, each beside its bad
input. `make timing-compare` found the flow's final timing within 0 ps of
sign-off's in every mode and corner. The IR figures at 1.25 times come
from `make ir-clock-pins`, and the window's from `make ir-window`. The
fast-corner and `test_mode` loads were not measured.

## What is closed and what is open

Closed: release 1.4.1 (branch `rel-1.4.1`, run r35) with the four RTL
repairs and their bench checks, the strobe spread check and the document
corrections, meeting every target of the specification but mutants and
rule TM2.bR (below); release
1.4.2 (branch `rel-1.4.2`, run r39) with the repairs of the slot-mark
pairing (now by rise number, which also mends four or more accepted strobes
owed at once and a strobe followed by a long `adc_valid` gap), of the
datapath stop (review row SM4) and of `code_start`, each with its bench
trials, the model and expected files and the documents, and a layout that
meets every target but mutants and rule TM2.bR; the statements of `code_start`'s accuracy
and of the code loop's settling in the specification and the interface; and
on main, the same repairs merged into the gated RTL with the gate proofs
passing against the release 1.4.2 line's RTL (9acd7f7, `make gate-proofs`
and `make gate-proofs-bad`), the power breakdowns with their plans and
reviews (r26, r30), the clock gates in the RTL with their equivalence
proofs, the review of the gates (CG1 to CG4 fixed), the trunk sizing at the
tree step (r31), review rows PW1 to PW3 at the tree step and PW8 in the
ECO's clock step, and the power goal on the routed gated chip before its
ECO (17.94 mW against 36.5, run r32); on main, `make signoff` of the gated
chip through global and detailed routing, the post-route repair, the ECO
stage, the GDS and sign-off (run r44), with virus power 19.09 mW against
the 36.5 mW goal; the bench trial of a search after a stopped search
(review row TB1, bench fault F11), now part of the testbench; the front
end's rise count after a reset (review row MK6) with its bench check, the
specification's Slot marks and the gate proof of the front end against the
release's copy with the same change; the ECO's clock passes off by default;
the clock tree step's endless halving of a gated branch level (r47); and
`make signoff` of a clean checkout of main's flow (de62950) with its
defaults, run to its end (r48); and the core ring's nets 5 um apart for the
kit's recommended rule TM2.bR, with the design's own deck for that rule in
sign-off and its drawn cases (`make drc-own-cases` and `make
drc-own-cases-bad`, in CI), in `make signoff` of a clean checkout (r50),
whose DRC is clean with the own deck; and the ECO stage's repair passes
on the routed chip (placement estimates for the changed nets, the timing
repairs held to them, a delay cell before a hold endpoint whose path a
pass left unchanged, `eco-check-bad` on the first repair pass's
extraction), with which `make signoff` of a clean checkout (r56) ends its
ECO clean and meets setup, hold and the slew, capacitance and fanout
limits in every mode and at every corner. `signoff run` on r56's database
from a checkout of 78e3b77, into an output folder of its own, ended
`SIGNOFF OPEN rdm_chip (not signed off): 29 passed; open: mutants`, its
`record` check holding r56's figures in `runs/signoff.csv` (19 of 19). CI
(`.ci/run`, empty HOME) passed on main's commit 78e3b77 in 19 minutes on 7
of the machine's 15 cores beside that sign-off run, and on 8caf71c, the
run's commit, in 21 minutes; the commit after 78e3b77 changes this README
and the run record only. The README's figures for main come from run r56
(commit 8caf71c).

Open:

- mutants: release 1.4.2's draw reads 25 of 30 caught in r39's sign-off
  runs and 24 of 30 in `make function` (26 needed), and `make
  mutant-proofs` on that line proves all six survivors (2, 3, 19, 23, 26
  and 29) equivalent. The gated RTL's draw reads 23 of 30 (`make function`
  on 0d81e4b); `make mutant-proofs` proves survivors 3, 13, 20, 26 and 29
  equivalent, survivor 14 is a real fault that the testbench misses (CG5),
  and 21 is unresolved (CG6). Sign-off's own proofs of the survivors stay
  undecided (rows in `signoff/pending` with `tool:`), and no SIGNOFF PASS
  is possible while the rows stand.
- release 1.4.2's release bars: `signoff run --release` was not run on
  r39, so it has no release run and no tag; `make handoff-bad` on 92833df
  with r39's database wrote and read back the 17 hand-off views. The
  fast-corner and `test_mode` IR loads were not measured again.
- release 1.5 itself: the gated chip's core clock skew (1.225 ns, limit
  0.6) and the local skew of state SRAMs `u_state0` and `u_state2` (0.708
  and 0.536 ns, limit 0.5) on run r56, in `signoff/pending` as
  `clock_skew_insertion`; insertion (3.281 ns) is within its 3.5 ns limit.
  The gated tree step lacks the release line's tree-step changes of r39
  (branch-head moves, SRAM head buffers), and the ECO's clock plan, off by
  default now, buffers early sinks rather than moving gated branch heads.
  Not run on r56: `signoff run --release`, `make handoff`, and the
  fast-corner and `test_mode` IR loads.
- release 1.4.2 carries the front-end fault of review row MK6, which main
  mends; no release with the mend has been made.
- known issue of every release up to 1.4.2: `rdm_chip:drc:rule/TM2.bR`,
  the kit's recommended rule, broken twice along the core ring's south and
  north sides, where the 10 um VDD and VSS lines of TopMetal2 run 3 um
  apart (rule: 5 um) over the whole side; on release 1.4.2's outline the
  markers lie at (1,267.44, 345.38) and (1,267.44, 2,191.00) um. The
  releases' sign-off did not show it. Main's grid mends it, and no release
  carries the mend (integration notes, Known limits).
- in release 1.4.1 only (mended in release 1.4.2 and on main): merged and
  owed slot marks, review row SM4 and the `code_start` rule.
- weaknesses: PW3, PW4 and PW8 of the review, the tree step's skew estimate
  is 0.32 ns short of the routed map on the gated chip (r32), the first
  search after power-up is not checked with the lanes' sum registers at
  random values (review row TB1), a copy of the tracking unit's sample
  clock gate, made during placement in r48, r50 and r56
  (`clone_1_u_core/u_track/u_sample_gate/u_gate`, 32 registers) has a
  name that the flow's parasitics reader does not resolve (STA-1650 in the
  post-route repair and the ECO), so those steps time its branch without
  wire parasitics, while sign-off extracts the layout itself, the routed
  gated chip keeps up to 4
  routing cells in overflow over `u_state1` in the global routes after the
  post-route repair, which the detailed router routes round (r44), and `make
  power-breakdown` with `POWER_SPEF=placement` cannot read a tree-step
  database whose netlist differs from sign-off's, and the kit's deck gives
  no marker of rule TM2.bR for two facing lines that are both wider than
  5 um (drawn case `ring_3um`), so the design's own deck stands in for
  that rule; the own deck checks TM2.bR alone, and the kit's other
  recommended rules rest on the kit's deck; the ECO's incremental global
  route routes the changed nets without the usage of the nets that keep
  their wires, which the router counts nowhere on the routed chip, so
  their guides can cross crowded routing cells, and only the detailed
  route and sign-off judge them (r56: 0 violations); the ECO's timing
  repairs keep placement estimates by replacing, for the length of each
  `repair_timing` call, the estimate source that the resizer would set on
  a routed design (`repair_timing_on_placement` in `flow/eco.tcl`), a
  shim that a new OpenROAD may break; the ECO's delay cell step covers
  only endpoints whose worst path a pass left unchanged, so an endpoint
  whose changed path the estimates read met and the extraction does not
  is left to the next pass; the post-route repair's own global route on
  the detailed route routes no net either, so the estimates of the nets
  that it changes come from the stored guides as the ECO's did, which was
  not examined further, since every net is routed again after it; and
  hold at the fast corner is met by 0.006 ns on r56

The level is flat, so there is no separate flat-timing script.

At 8 lanes the specification allows one decimation, D = 6 (10 MS/s from a
60 MS/s ADC), because the search takes 32 passes; see the decimation bounds in
`doc/spec.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rdm_chip` is the top, `rdm_pkg` holds `LANES` |
| `tb/` | self-checking testbench (`rdm_chip_tb`) and the A_BIST_EN checker |
| `tests/` | case files (`cases/`, from the model) and bench faults (`bench_faults/`) |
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
| `make ci` | the test command of CI: model self-test, `signoff --only lock,design,bench,coverage,mutants`, the TM2.bR deck's drawn cases, the bench faults, the A_BIST_EN check and the four-state reset check with their failing cases, synthesis and placement, `signoff --early` on the placed database, the floorplan and scan shift checks with their failing cases |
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
| `make eco` | the ECO stage on the final database, in passes: each extracts, repairs what its extraction shows and routes only the changed nets, until a pass finds nothing or after three; `make signoff` runs it before the GDS. Clock passes ahead of them run only with `CLOCK_ECO_PASSES` above 0 (default 0) |
| `make strobe-spread`, `make strobe-spread-bad` | the slot, frame and epoch strobes' arrivals at their synchronizer flops, less each flop's clock arrival, at the slow and fast corners on sign-off's extraction, against the 0.3 ns spread that keeps the interface's 8 ns coincidence figure; the second target must see the check fail at -1 ns (both in `make signoff`) |
| `make clock-map-final` | latency map of the final database's clock tree on sign-off's slow extraction |
| `make ir-window`, `make ir-window-bad` | power and drop over the virus's search window, and at the clock cells there against the 16.2 mV goal; the second target must see the goal fail at 1 mV |
| `make power-breakdown`, `make power-breakdown-bad` | the virus power by class, unit, clock domain, gate, tree level and register group, from sign-off's activity and extraction and checked against sign-off's total; the second target must see it fail on a cut activity file (both in `make signoff`) |
| `make gds` | seal ring and fill on the flow's GDS, with the fill script's own check |
| `make drc-own-cases`, `make drc-own-cases-bad` | the design's own DRC deck for the kit's recommended rule TM2.bR (`signoff/rules/tm2_wide_space.drc`, which sign-off runs on the GDS) on 15 drawn cases with known marker counts; the second target must see the cases fail on a copy of the deck that misses two facing wide lines (both in CI) |
| `make signoff` | every result from a clean checkout with the ECO stage, the whole `signoff run` (`SIGNOFF_RUN_FLAGS=--record` writes `runs/signoff.csv`) and the project's own checks on the final database |
| `make mutant-proofs` | equivalence proofs of the bench's surviving mutants by k-induction (SymbiYosys), outside CI, about 15 minutes; it fails while a survivor has no proof, and `--unresolved` cases print their counterexample; `make mutant-proofs-bad` shows a caught mutant's proof failing with its counterexample |
| `make gate-proofs`, `make gate-proofs-bad` | proofs that every unit with clock gates equals the release 1.4.2 line's (commit 9acd7f7) from reset, the front end with main's mend of its rise count (review row MK6) applied to the release copy (`formal/gates_seq.py`, `formal/search_gates.py`, `formal/gate_proofs.py`), outside CI, about 10 minutes; the second target must see each script's faulty enables refuted |
| `make clock-loads-bad` | the check that no clock buffer or inverter drives nothing (part of the ECO stage's verdict) must fail on a copy of the final database with one leaf buffer's loads cut off |
| `make bench-trials` | sign-off's design and bench groups on `rtl/` with the bench's trials (`tests/bench_trials`, patches that the testbench does not hold yet) applied to a copy of `tb/`; every run of that extended bench must pass (in CI). With no trial left, as now, it reports that and runs nothing |
| `make bench-faults`, `make bench-faults-bad` | the bench, with any trials, on eleven copies of the RTL with one fault each (`tests/bench_faults`), each of which must fail its run with the listed error, and a fault that changes nothing, which must be reported missed (both in CI) |
| `make handoff` | GDS, LEF, Liberty at each corner, netlists, SPEF, SDC, pinout and IR figures into `build/handoff` with a manifest, each view then read back in OpenROAD, OpenSTA or KLayout; `make handoff-bad` shows the reading check failing on a truncated Liberty |
| `make pinout-doc` | the pinout tables of `doc/integration.rst`, from the database's pad ring |

`.ci/run` installs what it needs and runs `make ci`.
