# Power breakdown of the final database under sign-off's virus activity
POWER_ODB  ?= $(FINAL_ODB)
POWER_SIGNOFF_DIR ?= $(SIGNOFF_OUT)
POWER_OUT  ?= $(BUILD)/power_breakdown
POWER_BAD  ?= $(BUILD)/power_breakdown_bad
# POWER_SPEF=placement reads placement estimates, for a database before routing
POWER_SPEF ?=
POWER_RUN   = $(if $(POWER_SPEF),POWER_SPEF=$(POWER_SPEF)) POWER_ODB=$(POWER_ODB) \
              openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/power_breakdown.tcl

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	mkdir -p $(POWER_OUT)
	@if ! POWER_SIGNOFF_DIR=$(POWER_SIGNOFF_DIR) POWER_OUT=$(POWER_OUT) $(POWER_RUN) > $(POWER_OUT)/power_breakdown.log 2>&1; then \
	  tail -3 $(POWER_OUT)/power_breakdown.log; exit 1; fi
	@grep -h '^activity\|^power_breakdown' $(POWER_OUT)/power_breakdown.log
	python3 scripts/power_breakdown.py $(POWER_OUT)

# The breakdown must fail on an activity file cut short, which annotates
# almost no pin and would otherwise give the timer's default activity.
power-breakdown-bad:
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/signoff/activity $(POWER_BAD)/out
	ln -s $(wildcard $(abspath $(POWER_SIGNOFF_DIR))/power $(abspath $(POWER_SIGNOFF_DIR))/parasitics $(abspath $(POWER_SIGNOFF_DIR))/layout) $(POWER_BAD)/signoff/
	head -n 1000 $(POWER_SIGNOFF_DIR)/activity/activity.tcl > $(POWER_BAD)/signoff/activity/activity.tcl
	@if POWER_SIGNOFF_DIR=$(POWER_BAD)/signoff POWER_OUT=$(POWER_BAD)/out $(POWER_RUN) > $(POWER_BAD)/power_breakdown.log 2>&1; then \
	  echo "power_breakdown passed an activity file cut short"; exit 1; \
	elif grep -q '^FAIL activity annotates only' $(POWER_BAD)/power_breakdown.log; then \
	  grep -h '^FAIL' $(POWER_BAD)/power_breakdown.log; echo "power_breakdown failed on the activity file cut short, as it must"; \
	else \
	  tail -3 $(POWER_BAD)/power_breakdown.log; echo "power_breakdown failed on the activity file cut short, but not on its activity"; exit 1; \
	fi
