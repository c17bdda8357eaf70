# ilmenau-rdm build
SHELL := /bin/bash
BUILD ?= build
JOBS ?= 8
SIGNOFF_CFG := signoff/rdm_chip.toml

.PHONY: all model cases bench function ci clean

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

include flow/Makefile.inc

# What CI runs on every landing
ci: model function flow-ci

clean:
	rm -rf $(BUILD)/*
