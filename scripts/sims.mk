# Netlist simulations
NETLIST ?= $(BUILD)/flow/final.v
SCAN_CHAINS ?= $(BUILD)/flow/reports/scan_chains.txt
SIMS_DIR := $(BUILD)/sims
SIMS_THREADS := $(if $(filter 1 2 3 4,$(THREADS)),$(THREADS),4)

.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad reset-sim-rtl

# Shift a pattern through every scan chain
scan-sim:
	python3 scripts/run_scan_sim.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) --out $(SIMS_DIR)/scan \
	    --threads $(SIMS_THREADS)

# Look for unknown handshakes after reset, on the netlist or on the RTL
reset-sim:
	python3 scripts/run_reset_sim.py --netlist $(NETLIST) --out $(SIMS_DIR)/reset

reset-sim-rtl:
	python3 scripts/run_reset_sim.py --rtl --out $(SIMS_DIR)/reset_rtl

# Show that the scan simulation fails on a skipped flop and on a clock gate closed in shift
scan-sim-bad:
	@mkdir -p $(SIMS_DIR)
	@echo "sims: scan simulation with tests/cases/scan_chain_bad.py must fail"
	@python3 scripts/run_scan_sim.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) --out $(SIMS_DIR)/scan_bad \
	    --threads $(SIMS_THREADS) --edit tests/cases/scan_chain_bad.py > $(SIMS_DIR)/scan_bad.log 2>&1; status=$$?; \
	  grep -E "^case:|MISS" $(SIMS_DIR)/scan_bad.log; \
	  if [ $$status -ne 1 ]; then echo "sims: the check ended with $$status, not a plain failure"; exit 1; fi; \
	  for fault in "scan: MISS chain 3 traces" "scan: chain 3 MISS" "scan: chain 8 MISS"; do \
	    grep -q "$$fault" $(SIMS_DIR)/scan_bad.log || { echo "sims: the check missed: $$fault"; exit 1; }; \
	  done; echo "sims: the bad scan netlist was caught"

# Show that the reset simulation fails on a response valid flop without its reset
reset-sim-bad:
	@mkdir -p $(SIMS_DIR)
	@echo "sims: reset simulation with tests/cases/reset_x_bad.py must fail"
	@python3 scripts/run_reset_sim.py --netlist $(NETLIST) --out $(SIMS_DIR)/reset_bad \
	    --edit tests/cases/reset_x_bad.py > $(SIMS_DIR)/reset_bad.log 2>&1; status=$$?; \
	  grep -E "^case:|MISS" $(SIMS_DIR)/reset_bad.log; \
	  if [ $$status -ne 1 ]; then echo "sims: the check ended with $$status, not a plain failure"; exit 1; fi; \
	  grep -q "control rxrsp_valid MISS" $(SIMS_DIR)/reset_bad.log || { echo "sims: the check missed rxrsp_valid"; exit 1; }; \
	  echo "sims: the bad reset netlist was caught"
