# Chital-MTT own checks
CHECKS_DIR ?= $(BUILD)/checks
ODB ?= $(BUILD)/flow/final.odb
NETLIST ?= $(BUILD)/flow/final.v
SIGNOFF_RUN ?= $(BUILD)/signoff/chital_mtt
RULES_REPORT ?= $(CHECKS_DIR)/rules_report.txt
TIMING_TOLERANCE_NS ?= 0.010

.PHONY: check-vt check-rules check-flat-timing check-vt-bad check-rules-bad check-flat-timing-bad clock-slew

# Run a check, keep its log and pass on its status
define run_check
	@mkdir -p $(CHECKS_DIR)
	@python3 $(1) 2>&1 | grep --line-buffered -v -e "ORD-0039" -e "ORD-0030" | tee $(CHECKS_DIR)/$(2).log; exit $${PIPESTATUS[0]}
endef

# Run a check on a bad input and require its failure and the listed findings
define run_bad_check
	@mkdir -p $(CHECKS_DIR)
	@echo "checks: $(2) must fail"
	@python3 $(1) > $(CHECKS_DIR)/$(2).log 2>&1; status=$$?; \
	  grep -e "FAIL" -e "MISS" $(CHECKS_DIR)/$(2).log; \
	  if [ $$status -ne 1 ]; then echo "checks: $(2) ended with $$status, not a plain failure"; exit 1; fi; \
	  for finding in $(3); do \
	    grep -q -e "$$finding" $(CHECKS_DIR)/$(2).log $(4) || { echo "checks: $(2) missed: $$finding"; exit 1; }; \
	  done; echo "checks: $(2) was caught"
endef

# SLVT share
check-vt:
	$(call run_check,scripts/check_vt.py --odb $(ODB),check_vt)

check-vt-bad:
	$(call run_bad_check,scripts/check_vt.py --odb $(ODB) --edit tests/cases/vt_bad.py,check_vt_bad,\
	  "SLVT share 40.0% .* is over 32%")

# Rules report
check-rules:
	$(call run_check,scripts/check_rules.py --odb $(ODB) --report $(RULES_REPORT),check_rules)

# The report is a hand-off view, so it is kept when a rule is missed (status 1, the report written); the
# miss still fails check-rules. Any other failure, or a missing report, fails here too.
$(RULES_REPORT): $(ODB) scripts/check_rules.py
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_rules.py --odb $(ODB) --report $@ 2>&1 | grep --line-buffered -v -e "ORD-0039" -e "ORD-0030" \
	  | tee $(CHECKS_DIR)/check_rules.log; status=$${PIPESTATUS[0]}; \
	  if [ $$status -eq 1 ] && [ -s $@ ]; then echo "checks: rules report kept with its misses; check-rules fails on them"; exit 0; fi; \
	  exit $$status

check-rules-bad:
	$(call run_bad_check,scripts/check_rules.py --odb $(ODB) --edit tests/cases/rules_bad.py \
	  --report $(CHECKS_DIR)/rules_bad_report.txt,check_rules_bad,\
	  "^clk M3 5.018 um" "^wire txreq_valid .* on the track" "^fill fill .* on the track" \
	  "^wire txreq_valid .* um from the track",$(CHECKS_DIR)/rules_bad_report.txt)

# Clock slew at TT on a flow database: a probe that measures and judges nothing
PROBE_STAGE ?= 5_2_route
PROBE_SPEF ?= $(wildcard $(BUILD)/flow/$(PROBE_STAGE).spef)
clock-slew:
	@mkdir -p $(CHECKS_DIR)
	@PROBE_ODB=$(BUILD)/flow/$(PROBE_STAGE).odb PROBE_SPEF="$(PROBE_SPEF)" SLEW_LIMIT_PS=60 \
	  openroad -no_init -no_splash -exit -threads 2 scripts/clock_slew.tcl > $(CHECKS_DIR)/clock_slew_$(PROBE_STAGE).log 2>&1; \
	  status=$$?; grep -e "^probe:" -e "^Error" $(CHECKS_DIR)/clock_slew_$(PROBE_STAGE).log; exit $$status

# Flat timing against the sign-off run
FLAT_TIMING_ARGUMENTS = --run $(SIGNOFF_RUN) --netlist $(NETLIST) --odb $(ODB) --tolerance $(TIMING_TOLERANCE_NS) \
	--out $(CHECKS_DIR)/flat_timing

check-flat-timing:
	$(call run_check,scripts/check_flat_timing.py $(FLAT_TIMING_ARGUMENTS),check_flat_timing)

check-flat-timing-bad:
	$(call run_bad_check,scripts/check_flat_timing.py $(FLAT_TIMING_ARGUMENTS) --reuse \
	  --edit tests/cases/flat_timing_bad.py,check_flat_timing_bad,"MISS func SS setup")

# Hand-off views
.PHONY: check-abstract-bad check-timing-model-bad
checks-bad: check-abstract-bad check-timing-model-bad

check-abstract-bad: $(VIEW_STEM).lef $(VIEW_STEM)_pins.csv
	$(call run_bad_check,scripts/check_abstract.py $(ABSTRACT_ARGUMENTS) --edit tests/cases/abstract_bad.py \
	  ,check_abstract_bad,"covers the reserved track" "is closer than 0.032 um to the reserved track" \
	  "pin txreq_valid is on M5 at the west edge" "supply pin VDD has a shape on M8" \
	  "pin evt_valid is in the abstract and not in the pin order")

check-timing-model-bad: $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).lib $(VIEW_FLAT_DIR)/flat_$(corner).txt)
	$(call run_bad_check,scripts/compare_model.py $(MODEL_PAIRS) --limit-ps $(MODEL_LIMIT_PS) \
	  --report $(CHECKS_DIR)/model_bad_report.txt --edit tests/cases/model_bad.py,check_timing_model_bad,\
	  "MISS ss setup_rising .* differs by 50.00 ps" "MISS tt model arc rising_edge .* has no flat counterpart" \
	  "MISS ff flat arc setup_rising ftin_data.0. from pclk. rise is missing from the model")
