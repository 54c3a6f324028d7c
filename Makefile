# Chital-MTT build
SHELL := /bin/bash
.DELETE_ON_ERROR:

CONFIG := signoff/chital_mtt.toml
BUILD := build
THREADS ?= 4
export THREADS

.PHONY: all test ci lint bench function early check-floorplan model-test clean signoff checks-bad check-final-floorplan

all: place

include flow/flow.mk
include flow/views.mk
include scripts/exceptions.mk
include scripts/pictures.mk
include scripts/checks.mk
include scripts/sims.mk
include protocol/model.mk

# Lint the RTL with the kit's SRAM and clock-gate models
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
lint:
	mkdir -p $(BUILD)/lint
	printf '`verilator_config\nlint_off -file "$(KIT_VERILOG)/*"\n' > $(BUILD)/lint/kit.vlt
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  --top-module chital_mtt $(BUILD)/lint/kit.vlt $(KIT_VERILOG)/fakeram7_256x32.v $(KIT_VERILOG)/fakeram7_256x34.v \
	  $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram_256x64.v \
	  $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v rtl/macros/*.sv $(RTL_FILES)

# Run the bench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

# Run bench, mutants and coverage
FUNCTION_THREADS ?= $(THREADS)
function:
	@start=$$(date +%s); \
	  signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(FUNCTION_THREADS) --out $(BUILD)/signoff/function; \
	  status=$$?; echo "function: took $$(( $$(date +%s) - start )) s with $(FUNCTION_THREADS) threads"; exit $$status

# Test the reference model
model-test:
	python3 model/test_mtt_model.py

# Judge constraints and taps on the placed database
early: $(BUILD)/flow/3_1_global.odb
	@start=$$(date +%s); \
	  signoff run $(CONFIG) --early $(BUILD)/flow/3_1_global.odb -j $(THREADS) --out $(BUILD)/signoff/early; \
	  status=$$?; echo "early: took $$(( $$(date +%s) - start )) s"; exit $$status

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(BUILD)/flow/3_1_global.odb
	python3 scripts/check_floorplan.py --odb $(BUILD)/flow/3_1_global.odb --settings flow/settings.mk

# Everything that CI runs
# The function checks run beside synthesis and placement, on at most six threads, so that with the
# eight of global placement they fit a fifteen-core machine. Each step's output is shown whole when
# it ends, and -k lets every step finish, so that one run shows every failure.
TEST_STEPS := model-test function global early check-floorplan check-floorplan-bad
TEST_FUNCTION_THREADS := $(if $(filter 1 2 3 4 5 6,$(THREADS)),$(THREADS),6)
test:
	@$(MAKE) -j 4 -k --output-sync=target --no-print-directory $(TEST_STEPS) FUNCTION_THREADS=$(TEST_FUNCTION_THREADS)

# Rebuild every stage to GDS, run the whole sign-off, the own checks and the hand-off views
# The own checks run even when sign-off fails, so that every miss is seen in one pass.
SIGNOFF_OUT := $(BUILD)/signoff/chital_mtt
OWN_CHECKS := check-final-floorplan check-vt check-rules check-flat-timing scan-sim reset-sim
signoff: final
	signoff run $(CONFIG) -D flow=$(BUILD)/flow -j $(THREADS) --out $(SIGNOFF_OUT) $(RECORD); status=$$?; \
	  $(MAKE) -k $(OWN_CHECKS) views; checks=$$?; \
	  echo "signoff: the command ended with $$status, the own checks and views with $$checks"; \
	  test $$status -eq 0 -a $$checks -eq 0

# Show that each own check fails on a bad input
checks-bad: check-floorplan-bad check-vt-bad check-rules-bad check-flat-timing-bad scan-sim-bad reset-sim-bad

# Hold the final layout to the floorplan and scan targets
check-final-floorplan: $(BUILD)/flow/final.odb
	python3 scripts/check_floorplan.py --odb $(BUILD)/flow/final.odb --settings flow/settings.mk

ci: test

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model $(BUILD)/views $(BUILD)/checks $(BUILD)/sims
