# Functional ECO on the released database, included from the top Makefile.
# rtl/ and tb/ stay frozen, so that the released database can still be
# rebuilt: the change lives in eco/ as patches for copies of them and as a
# netlist edit of the routed database. Its results form the flow variant
# "eco", with sign-off by signoff/rdm_chip_eco.toml.
ECO_SRC          = $(CURDIR)/build/eco/src
ECO_RESULTS      = $(FLOW_WORK)/results/ihp-sg13g2/rdm_chip/eco
ECO_FUNC_WORK    = $(FLOW_WORK)/eco_function
ECO_FUNC_STAMP   = $(ECO_RESULTS)/6_eco.status
ECO_FUNC_PASSES  = 3
ECO_ORFS_MAKE    = $(ORFS_MAKE) FLOW_VARIANT=eco RTL_DIR=$(ECO_SRC)/rtl
ECO_SIGNOFF_OUT  = $(CURDIR)/build/signoff/rdm_chip-eco
ECO_GDS          = $(ECO_RESULTS)/6_final_filled.gds

.PHONY: eco-src eco-synth eco-function eco-function-check eco-gds eco-signoff-run eco-bench eco-bench-frozen signoff-eco

# Patched copies of the RTL and the bench
$(ECO_SRC)/applied: eco/rtl.patch eco/bench.patch $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/bench.patch
	touch $@

eco-src: $(ECO_SRC)/applied

# The patched RTL synthesised again, for the equivalence check
$(ECO_RESULTS)/1_2_yosys.v: $(ECO_SRC)/applied
	$(ECO_ORFS_MAKE) synth

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

# The netlist edit on the released database, only its nets routed again, then
# the repair passes that the change needs and the flow's report and GDS steps
$(ECO_FUNC_STAMP): $(ECO_STAMP) $(ECO_RESULTS)/1_2_yosys.v eco/search_start_gate.tcl flow/eco.tcl scripts/eco_passes.sh
	rm -rf $(ECO_FUNC_WORK)
	mkdir -p $(ECO_FUNC_WORK)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_FUNC_WORK)/start.odb
	ECO_STEP=extract ECO_ODB=$(ECO_FUNC_WORK)/start.odb ECO_SPEF=$(ECO_FUNC_WORK)/start \
	  ECO_SDC=$(FLOW_RESULTS)/6_1_fill.sdc openroad -exit -no_splash -threads $(FLOW_THREADS) flow/eco.tcl \
	  > $(ECO_FUNC_WORK)/start_extract.log 2>&1 || { tail -5 $(ECO_FUNC_WORK)/start_extract.log; exit 1; }
	ECO_STEP=function ECO_ODB=$(ECO_FUNC_WORK)/start.odb ECO_SPEF=$(ECO_FUNC_WORK)/start \
	  ECO_EDIT=eco/search_start_gate.tcl ECO_OUT=$(ECO_FUNC_WORK)/function.odb \
	  ECO_SDC=$(FLOW_RESULTS)/6_1_fill.sdc openroad -exit -no_splash -threads $(FLOW_THREADS) flow/eco.tcl \
	  > $(ECO_FUNC_WORK)/function.log 2>&1 || { tail -5 $(ECO_FUNC_WORK)/function.log; exit 1; }
	grep -h '^ECO function\|FLW-0851' $(ECO_FUNC_WORK)/function.log
	ECO_SDC=$(FLOW_RESULTS)/6_1_fill.sdc FLOW_THREADS=$(FLOW_THREADS) \
	  scripts/eco_passes.sh $(ECO_FUNC_WORK) $(ECO_FUNC_WORK)/function.odb 0 $(ECO_FUNC_PASSES)
	cp $$(cat $(ECO_FUNC_WORK)/final.odb.path) $(ECO_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS_MAKE) do-6_report do-gds
	cp $(ECO_FUNC_WORK)/status $@

eco-function: $(ECO_FUNC_STAMP)

eco-function-check: $(ECO_FUNC_STAMP)
	@if [ "$$(cat $<)" = clean ]; then echo "eco function: no violation left"; else \
	  echo "eco function: violations remain after $(ECO_FUNC_PASSES) passes"; exit 1; fi

eco-gds: $(ECO_FUNC_STAMP)
	$(MAKE) gds FLOW_RESULTS=$(ECO_RESULTS) GDS_WORK=$(FLOW_WORK)/gds_eco

eco-signoff-run:
	signoff run signoff/rdm_chip_eco.toml -j 8 --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_RUN_FLAGS)

# The ECO's bench run on the patched RTL, and on the frozen RTL, where it must fail
ECO_BENCH_OUT = $(CURDIR)/build/signoff/eco_bench

eco-bench: $(ECO_SRC)/applied
	signoff run signoff/rdm_chip_eco.toml -j $(JOBS) --only lock,design,bench --out $(ECO_BENCH_OUT)

eco-bench-frozen: $(ECO_SRC)/applied
	rm -rf $(ECO_SRC).frozen
	mkdir -p $(ECO_SRC).frozen
	cp -r rtl $(ECO_SRC).frozen/
	cp -r $(ECO_SRC)/tb $(ECO_SRC).frozen/
	sed 's|build/eco/src/|build/eco/src.frozen/|' eco/design.json > $(ECO_SRC).frozen/design.json
	@if signoff run signoff/rdm_chip_eco.toml -D design=build/eco/src.frozen/design.json -j $(JOBS) \
	    --only lock,design,bench --out $(ECO_BENCH_OUT)_frozen > $(ECO_BENCH_OUT)_frozen.log 2>&1; then \
	  echo "the ECO's bench passed the frozen RTL"; exit 1; \
	elif grep -h 'bist_search_abort' $(ECO_BENCH_OUT)_frozen.log | grep -q 'FAIL'; then \
	  grep -h 'bist_search_abort' $(ECO_BENCH_OUT)_frozen.log; \
	  echo "the ECO's bench failed on the frozen RTL, as it must"; \
	else \
	  tail -20 $(ECO_BENCH_OUT)_frozen.log; echo "the ECO's bench failed on the frozen RTL, but not in bist_search_abort"; exit 1; \
	fi

# The released design's sign-off, then the ECO on it and the ECO's own
signoff-eco: eco-function
	@status=0; \
	$(MAKE) eco-gds || exit 1; \
	$(MAKE) eco-signoff-run || status=1; \
	$(MAKE) -k eco-function-check eco-bench-frozen || status=1; \
	exit $$status
