# ilmenau-rdm build
SHELL := /bin/bash
BUILD ?= build
JOBS ?= 8
SIGNOFF_CFG := signoff/rdm_chip.toml
RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all model cases bench mutants ci signoff clean

all: ci

# Reference model
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py tests/cases

# Testbench through sign-off's function group
bench:
	signoff run $(SIGNOFF_CFG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CFG) -j $(JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

include flow/Makefile.inc

clean:
	rm -rf $(BUILD)/*
