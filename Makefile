# ilmenau-rdm build
SHELL := /bin/bash
BUILD ?= build
JOBS ?= 8
SIGNOFF_CFG := signoff/rdm_chip.toml

.PHONY: all model cases bench function drc-own-cases drc-own-cases-bad sim-bist-enable sim-bist-enable-bad x-check x-check-bad scan-shift scan-shift-bad ci clean

all: ci

# Reference model
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py tests/cases

# Testbench through sign-off's function group
bench:
	signoff run $(SIGNOFF_CFG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	signoff run $(SIGNOFF_CFG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Equivalence proofs of the mutants that the bench cannot catch, outside CI.
# The first target fails while a survivor of the draw has no proof. The -bad
# target passes only when the proof of a mutant that the bench catches fails
# with a counterexample, which it prints.
.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	python3 formal/mutant_proofs.py

mutant-proofs-bad:
	python3 formal/mutant_proofs.py --bad

# Equivalence of the clock-gated units with release 1.4 from reset, outside
# CI. A proof that fails or stays undecided fails the first target. The
# second runs each enable with one term dropped and passes only when every
# one is refuted.
GATE_PROOF_SCRIPTS := gates_seq search_gates gate_proofs
GATE_BAD_INPUTS := gates_seq:sram_no_bist gates_seq:queue_no_select gates_seq:sequencer_no_issue \
  gates_seq:ring_no_write search_gates:lane_prime_short search_gates:lane_no_abs_flag \
  search_gates:walk_no_past gate_proofs:track gate_proofs:nco gate_proofs:frontend

.PHONY: gate-proofs gate-proofs-bad

gate-proofs:
	@failed=""; \
	for script in $(GATE_PROOF_SCRIPTS); do \
	  python3 formal/$$script.py || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "gate proofs not passed by:$$failed"; exit 1; fi; \
	echo "gate proofs: every unit proved equivalent"

gate-proofs-bad:
	@refuted=""; missed=""; \
	for input in $(GATE_BAD_INPUTS); do \
	  if python3 formal/$${input%%:*}.py --bad $${input#*:}; then \
	    refuted="$$refuted $$input"; else missed="$$missed $$input"; fi; \
	done; \
	echo "refuted:$$refuted"; \
	if [ -n "$$missed" ]; then echo "NOT refuted:$$missed"; exit 1; fi; \
	echo "gate proofs: every bad input refuted"

# The bench's trials that the testbench does not hold yet
# (tests/bench_trials, patches to a copy of tb/, none at present), run on
# rtl/: every run of the extended bench must pass. The faults below run on
# the same extended bench, so a trial's bad input is its fault there.
.PHONY: bench-trials

bench-trials:
	scripts/bench_trials.sh $(BUILD)/bench_trials $(JOBS)

# The bench, with its trials, on copies of the RTL with one fault each, every
# one of which must make its run fail with the listed error; the second
# target must see the script report a fault that changes nothing as missed
FAULT_JOBS ?= 4

.PHONY: bench-faults bench-faults-bad

bench-faults:
	scripts/bench_faults.sh tests/bench_faults/faults.txt $(BUILD)/bench_faults $(FAULT_JOBS)

bench-faults-bad:
	@if scripts/bench_faults.sh tests/bench_faults/null.txt $(BUILD)/bench_faults_bad 1; then \
	  echo "bench faults: a fault that changes nothing was reported caught"; exit 1; \
	else echo "bench faults: the null fault was reported missed, as it must"; fi

# A_BIST_EN quiet cycles (review item R7) on RTL, with a checker bound into
# rdm_core; the second target must see the check fail on a wrong expectation
sim-bist-enable:
	scripts/sim_bist_enable.sh

sim-bist-enable-bad: sim-bist-enable
	@if BIST_ENABLE_QUIET_AFTER=2 BUILD=$(BUILD)/bad scripts/sim_bist_enable.sh; then \
	  echo "the A_BIST_EN check passed a wrong expectation"; exit 1; \
	else \
	  echo "the A_BIST_EN check failed on a wrong expectation, as it must"; \
	fi

# Four-state reset check in Icarus on the placed netlist; the second target
# must see it fail when the reset is never asserted
x-check: place
	X_CHECK_ODB=$(PLACED_ODB) scripts/x_check.sh

x-check-bad: x-check
	@if BUILD=$(BUILD)/bad X_CHECK_ODB=$(PLACED_ODB) scripts/x_check.sh +skip_reset; then \
	  echo "the four-state check passed without a reset"; exit 1; \
	else \
	  echo "the four-state check failed without a reset, as it must"; \
	fi

include flow/Makefile.inc
include flow/gds.mk
include flow/power.mk

# Scan shift through the four chains of the placed netlist; the second target
# must see it fail with scan_en low
scan-shift: place
	SCAN_ODB=$(PLACED_ODB) scripts/scan_shift.sh

scan-shift-bad: scan-shift
	@if REUSE_BUILD=1 SCAN_ODB=$(PLACED_ODB) scripts/scan_shift.sh +no_scan_enable; then \
	  echo "the scan shift check passed with scan_en low"; exit 1; \
	else \
	  echo "the scan shift check failed with scan_en low, as it must"; \
	fi

# The four-state and A_BIST_EN checks on the routed netlist. Each -bad target
# must see its check fail.
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb

.PHONY: x-check-final x-check-final-bad sim-bist-enable-final sim-bist-enable-final-bad check-floorplan-final check-floorplan-final-bad

x-check-final:
	BUILD=$(BUILD) X_CHECK_ODB=$(FINAL_ODB) scripts/x_check.sh

x-check-final-bad: x-check-final
	@if BUILD=$(BUILD)/bad X_CHECK_ODB=$(FINAL_ODB) scripts/x_check.sh +skip_reset; then \
	  echo "the four-state check on the netlist passed without a reset"; exit 1; \
	else \
	  echo "the four-state check on the netlist failed without a reset, as it must"; \
	fi

sim-bist-enable-final:
	BUILD=$(BUILD) BIST_ENABLE_ODB=$(FINAL_ODB) scripts/sim_bist_enable.sh

sim-bist-enable-final-bad: sim-bist-enable-final
	@if REUSE_BUILD=1 BUILD=$(BUILD) BIST_ENABLE_QUIET_AFTER=2 BIST_ENABLE_ODB=$(FINAL_ODB) scripts/sim_bist_enable.sh; then \
	  echo "the A_BIST_EN check on the netlist passed a wrong expectation"; exit 1; \
	else \
	  echo "the A_BIST_EN check on the netlist failed on a wrong expectation, as it must"; \
	fi

# Scan shift through the four chains of the routed netlist
scan-shift-final:
	SCAN_ODB=$(FINAL_ODB) scripts/scan_shift.sh

scan-shift-final-bad: scan-shift-final
	@if REUSE_BUILD=1 SCAN_ODB=$(FINAL_ODB) scripts/scan_shift.sh +no_scan_enable; then \
	  echo "the scan shift check on the netlist passed with scan_en low"; exit 1; \
	else \
	  echo "the scan shift check on the netlist failed with scan_en low, as it must"; \
	fi

# Utilization over the whole core and the other floorplan targets, on the
# routed database, whose die must keep the area of the die_area_um2 goal.
# The second target must see the check fail on another area.
FREEZE_DIE_UM2 := $(shell sed -n '/figure = "die_area_um2"/,/max/s/^max *= *//p' signoff/rdm_chip.limits.toml)

check-floorplan-final:
	CHECK_ODB=$(FINAL_ODB) FLOW_CONFIG=$(CURDIR)/flow/config.mk CHECK_FREEZE_DIE_UM2=$(FREEZE_DIE_UM2) \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

check-floorplan-final-bad:
	@if CHECK_ODB=$(FINAL_ODB) FLOW_CONFIG=$(CURDIR)/flow/config.mk CHECK_FREEZE_DIE_UM2=6400000 \
	  openroad -exit -no_splash scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a die of another area"; exit 1; \
	else \
	  echo "check_floorplan failed on a die of another area, as it must"; \
	fi
	CHECK_ODB=$(FINAL_ODB) BAD_ODB=$(FLOW_WORK)/routing_layer_bad.odb \
	  openroad -exit -no_splash tests/cases/routing_layer_bad.tcl
	@if CHECK_ODB=$(FLOW_WORK)/routing_layer_bad.odb FLOW_CONFIG=$(CURDIR)/flow/config.mk CHECK_FREEZE_DIE_UM2=$(FREEZE_DIE_UM2) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a signal wire on TopMetal1"; exit 1; \
	else \
	  echo "check_floorplan failed on a signal wire on TopMetal1, as it must"; \
	fi

# The design's own DRC deck for the kit's recommended rule TM2.bR, which
# sign-off runs on the GDS (decks.own), on drawn cases with known marker
# counts. The second target must see the cases fail on a copy of the deck
# without its transparent mode, in which a wide line's own edges shield it
# from a facing wide line.
drc-own-cases:
	scripts/drc_own_cases.sh $(BUILD)/drc_own_cases

drc-own-cases-bad:
	@mkdir -p $(BUILD)/bad
	sed 's/projection, transparent,/projection,/' signoff/rules/tm2_wide_space.drc > $(BUILD)/bad/tm2_wide_space_shielded.drc
	@if cmp -s signoff/rules/tm2_wide_space.drc $(BUILD)/bad/tm2_wide_space_shielded.drc; then \
	  echo "the shielded copy of the deck is the deck itself"; exit 1; \
	fi
	@if TM2_DECK=$(abspath $(BUILD))/bad/tm2_wide_space_shielded.drc scripts/drc_own_cases.sh $(BUILD)/bad/drc_own_cases; then \
	  echo "the TM2.bR cases passed a deck that misses two wide lines"; exit 1; \
	else \
	  echo "the TM2.bR cases failed on a deck that misses two wide lines, as they must"; \
	fi

# What CI runs on every landing
ci: model function drc-own-cases drc-own-cases-bad bench-trials bench-faults bench-faults-bad sim-bist-enable sim-bist-enable-bad x-check x-check-bad flow-ci scan-shift scan-shift-bad

clean:
	rm -rf $(BUILD)/*
