# ilmenau-rdm

ilmenau-rdm is a TDMA satellite ground-modem chip that measures the round-trip
range and Doppler of up to 512 spacecraft sharing a coherent two-way link. It
takes complex baseband from an external ADC, swaps in each slot's loop state at
the slot strobe, searches the slot's 256-chip preamble over 64 half-chip code
offsets and four Doppler bins, tracks the rest of the slot with Costas and
delay-lock loops, and queues a 128-bit record per slot for the host to read over
SPI. It is built flat in IHP SG13G2 with its own 68-pad ring, nine SRAMs and a
120 MHz core clock, with 8 correlator lanes.

![Placed rdm_chip, cells coloured by unit](runs/images/RUN_placed.png)

Placed design of run RUN (lanes red, search pink, tracking dark green, NCO
light green, sequencer purple, SPI lilac, front end magenta, ring olive, SRAMs
blue). The reserved 300 um square at the core's northeast corner is empty.

## Targets and results

Figures come from commit COMMIT and the runs named; the runs table is in
[runs/README.rst](runs/README.rst). The design is **not signed off**: the flow
stops after placement, so nothing that needs a clock tree, routing or a GDS has
been measured yet.

TABLE

## What is closed and what is open

CLOSED_OPEN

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
| `make ci` | the test command of CI: model self-test, `signoff --only lock,design,bench,coverage,mutants`, the A_BIST_EN check and its failing case, synthesis and placement, `signoff --early` on the placed database, the floorplan check and its failing case |
| `make bench` | the testbench's eleven runs through `signoff` |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make early` | `signoff --early` on the placed database |
| `make check-floorplan` | the floorplan and scan check on the placed database |

`.ci/run` installs what it needs and runs `make ci`.
