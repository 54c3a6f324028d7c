# Chital-MTT build
SHELL := /bin/bash
.DELETE_ON_ERROR:

CONFIG := signoff/chital_mtt.toml
BUILD := build
THREADS ?= 4
export THREADS

.PHONY: all test ci lint bench function model early check-floorplan model-test signoff clean

all: place

include flow/flow.mk
include protocol/model.mk

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module chital_mtt $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  rtl/macros/*.sv

# Run the bench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

# Run bench, mutants and coverage
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# Test the reference model
model-test:
	python3 model/test_mtt_model.py

# Judge constraints and taps on the placed database
early: $(BUILD)/flow/3_place.odb
	signoff run $(CONFIG) --early $(BUILD)/flow/3_place.odb -j $(THREADS) --out $(BUILD)/signoff/early

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(BUILD)/flow/3_place.odb
	python3 scripts/check_floorplan.py --odb $(BUILD)/flow/3_place.odb --settings flow/settings.mk

# Everything that CI runs
test: model-test function place early check-floorplan check-floorplan-bad

ci: test

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model
