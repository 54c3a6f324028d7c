# Chital-MTT flow rules
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

include flow/settings.mk

export FLOW_DIR := $(BUILD)/flow
export RUN_LIB_DIR := $(FLOW_DIR)/lib
export DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
export SYNTH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FUNC := constraints/chital_mtt_func.sdc
export SDC_FUNC_SCAN := constraints/chital_mtt_func_scan.sdc
export SDC_SCAN := constraints/chital_mtt_scan_shift.sdc
export TOOL_THREADS := $(if $(filter-out 1 2 3 4,$(THREADS)),4,$(THREADS))
# Global placement and the stages from the clock tree on run with eight threads, detailed routing with
# fourteen and the ECO stages with six, pinned so that their results repeat
export LATE_THREADS := 8
export ROUTE_THREADS := 14
export ECO_THREADS := 6

export QT_QPA_PLATFORM := offscreen
OPENROAD := openroad -no_init -no_splash -exit -threads $(TOOL_THREADS)
LOGS := $(FLOW_DIR)/logs

.PHONY: synth floorplan global place cts scan repair route final check-floorplan-bad flow-clean FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_5_rules.odb
global: $(FLOW_DIR)/3_1_global.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_1_cts.odb
scan: $(FLOW_DIR)/4_2_scan.odb
repair: $(FLOW_DIR)/4_3_repair.odb
route: $(FLOW_DIR)/5_4_reroute.odb
final: $(FLOW_DIR)/final.odb

# Record the content of a stage's inputs; the stamp changes only when that content does
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Unpack the slow- and fast-corner libraries at run time
LIB_CORNERS := SS FF
LIB_SOURCES := $(foreach vt,LVT RVT SLVT,$(foreach corner,$(LIB_CORNERS),$(foreach group,$(CELL_LIB_GROUPS),\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst VT_CORNER,$(vt)_$(corner),$(group)).lib*))))
LIB_TARGETS := $(patsubst %.gz,%,$(addprefix $(RUN_LIB_DIR)/,$(notdir $(LIB_SOURCES))))

$(RUN_LIB_DIR)/%.lib: | $(RUN_LIB_DIR)
	@src=$(PLATFORM_DIR)/lib/NLDM/$*.lib; if [ -f $$src.gz ]; then gzip -dc $$src.gz > $@; else cp $$src $@; fi

$(RUN_LIB_DIR):
	@mkdir -p $@

# Synthesis
SYNTH_VARS := DESIGN_TOP SYNTH_FILES NUM_WALKS SYNTH_VT ABC_DELAY_PS ABC_LOAD_FF DONT_USE_CELLS TIE_HI TIE_LO MACRO_LIBS

$(FLOW_DIR)/1_synth.stamp: FORCE
	$(call stamp,flow/synth.tcl $(SYNTH_FILES),$(SYNTH_VARS))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp $(LIB_TARGETS)
	@echo "flow: synthesis"
	@start=$$(date +%s); YOSYS_MAX_THREADS=1 setarch -R yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl || exit 1; \
	  echo "flow: synthesis took $$(( $$(date +%s) - start )) s"
	@tail -n 40 $(FLOW_DIR)/reports/synth_stat.txt | grep -E "cells|Chip area" | head -4

# Floorplan stages, each from the previous checkpoint
FLOORPLAN_VARS := TECH_LEF CELL_LEFS MACRO_LEFS SITE DIE_WIDTH DIE_HEIGHT CORE_MARGIN
MACRO_VARS := MACRO_HALO MACRO_ROW_HALO_Y MACRO_STACK_GAP
PINS_VARS :=
RULES_VARS :=
PDN_VARS := M5_STRAP_PITCH M6_STRAP_PITCH M7_STRAP_PITCH M8_STRAP_PITCH M9_STRAP_PITCH
PLACE_VARS := TIE_LO TIE_HI PLACE_DONT_USE_CELLS PLACE_DENSITY TAP_DISTANCE SETUP_MARGIN_PS MACRO_LIBS
CTS_VARS := CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_LEAF_SLEW_PS CTS_LEAF_REACH_UM CTS_SPLIT_BUFFER CTS_MACRO_BUFFER CTS_MACRO_LEAD_PS CTS_MACRO_TOLERANCE_PS CTS_MACRO_BRANCHES CTS_MACRO_BRANCH_BUFFER CTS_PORT_WINDOW_PS CTS_PORT_DELAY_BUFFER
REPAIR_VARS := SETUP_MARGIN_PS HOLD_MARGIN_PS SLEW_MARGIN_PERCENT MAX_FANOUT
GRT_VARS := TRUNK_PIN_SPACING_UM TRUNK_STRAP_CLEARANCE_UM GRT_GATE_SLEW_PS GRT_ADJUSTMENT GRT_ITERATIONS GRT_SETUP_MARGIN_PS GRT_HOLD_MARGIN_PS SLEW_MARGIN_PERCENT MAX_FANOUT
ECO_VARS := GRT_ADJUSTMENT GRT_ITERATIONS ECO_SETUP_MARGIN_PS ECO_WIRE_SCALE ECO_HOLD_MARGIN_PS ECO_REPAIR ECO_SLEW_MARGIN_PERCENT ECO_CLOCK_SLEW_PS ECO_LEAF_SPLIT_BUFFER ECO_TRUNK_SLEW_PS ECO_TRUNK_SPLIT_BUFFER ECO_PORT_WINDOW_PS CTS_PORT_DELAY_BUFFER
ROUTE_VARS := ROUTE_END_ITERATION
FINAL_VARS := FILL_CELLS GDS_FILES KLAYOUT_TECH

$(FLOW_DIR)/2_1_floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,flow/floorplan.tcl $<,$(FLOORPLAN_VARS))
$(FLOW_DIR)/2_2_macros.stamp: $(FLOW_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,flow/macros.tcl $<,$(MACRO_VARS))
$(FLOW_DIR)/2_3_pins.stamp: $(FLOW_DIR)/2_2_macros.odb FORCE
	$(call stamp,flow/pins.tcl $<,$(PINS_VARS))
$(FLOW_DIR)/2_4_pdn.stamp: $(FLOW_DIR)/2_3_pins.odb FORCE
	$(call stamp,flow/pdn.tcl $<,$(PDN_VARS))
$(FLOW_DIR)/2_5_rules.stamp: $(FLOW_DIR)/2_4_pdn.odb FORCE
	$(call stamp,flow/rules.tcl $<,$(RULES_VARS))
$(FLOW_DIR)/3_1_global.stamp: $(FLOW_DIR)/2_5_rules.odb FORCE $(LIB_TARGETS)
	$(call stamp,flow/global.tcl flow/rules.tcl $(SDC_FUNC) $<,$(PLACE_VARS))
$(FLOW_DIR)/3_place.stamp: $(FLOW_DIR)/3_1_global.odb FORCE $(LIB_TARGETS)
	$(call stamp,flow/place.tcl flow/rules.tcl $(SDC_FUNC) $<,$(PLACE_VARS) GATE_AND)

$(FLOW_DIR)/4_1_cts.stamp: $(FLOW_DIR)/3_place.odb FORCE $(LIB_TARGETS)
	$(call stamp,flow/cts.tcl flow/clock_tune.tcl flow/rules.tcl $(SDC_FUNC) $(SDC_FUNC_SCAN) $<,$(PLACE_VARS) $(CTS_VARS))
$(FLOW_DIR)/4_2_scan.stamp: $(FLOW_DIR)/4_1_cts.odb FORCE $(LIB_TARGETS)
	$(call stamp,flow/scan.tcl flow/rules.tcl $(SDC_FUNC) $(SDC_FUNC_SCAN) $<,$(PLACE_VARS))
$(FLOW_DIR)/4_3_repair.stamp: $(FLOW_DIR)/4_2_scan.odb FORCE $(LIB_TARGETS)
	$(call stamp,flow/repair.tcl flow/rules.tcl $(SDC_FUNC) $(SDC_FUNC_SCAN) $<,$(PLACE_VARS) $(REPAIR_VARS))
$(FLOW_DIR)/5_0_space.stamp: $(FLOW_DIR)/4_3_repair.odb FORCE $(LIB_TARGETS)
	$(call stamp,flow/space.tcl flow/trunk_spacing.tcl flow/clock_tune.tcl flow/rules.tcl $(SDC_FUNC) $(SDC_FUNC_SCAN) $<,$(PLACE_VARS) $(GRT_VARS) CTS_PORT_WINDOW_PS CTS_PORT_DELAY_BUFFER)
$(FLOW_DIR)/5_1_grt.stamp: $(FLOW_DIR)/5_0_space.odb FORCE $(LIB_TARGETS)
	$(call stamp,flow/grt.tcl flow/rules.tcl $(SDC_FUNC) $(SDC_FUNC_SCAN) $<,$(PLACE_VARS) $(GRT_VARS))
$(FLOW_DIR)/5_2_route.stamp: $(FLOW_DIR)/5_1_grt.odb FORCE
	$(call stamp,flow/route.tcl flow/rules.tcl $<,$(ROUTE_VARS))
$(FLOW_DIR)/5_3_eco.stamp: $(FLOW_DIR)/5_2_route.odb FORCE $(LIB_TARGETS)
	$(call stamp,flow/eco.tcl flow/clock_tune.tcl flow/eco_setup.tcl flow/extract.tcl flow/rules.tcl $(SDC_FUNC) $(SDC_FUNC_SCAN) $<,$(PLACE_VARS) $(ECO_VARS))
$(FLOW_DIR)/5_4_reroute.stamp: $(FLOW_DIR)/5_3_eco.odb FORCE $(LIB_TARGETS)
	$(call stamp,flow/reroute.tcl flow/eco_setup.tcl flow/extract.tcl flow/rules.tcl $(SDC_FUNC) $(SDC_FUNC_SCAN) $<,$(PLACE_VARS) $(ROUTE_VARS) REROUTE_ATTEMPTS)
$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/5_4_reroute.odb FORCE
	$(call stamp,flow/final.tcl flow/stream.py $<,$(FINAL_VARS))

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.stamp
$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/2_2_macros.stamp
$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/2_3_pins.stamp
$(FLOW_DIR)/2_4_pdn.odb: $(FLOW_DIR)/2_4_pdn.stamp
$(FLOW_DIR)/2_5_rules.odb: $(FLOW_DIR)/2_5_rules.stamp
$(FLOW_DIR)/3_1_global.odb: $(FLOW_DIR)/3_1_global.stamp
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.stamp
$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/4_1_cts.stamp
$(FLOW_DIR)/4_2_scan.odb: $(FLOW_DIR)/4_2_scan.stamp
$(FLOW_DIR)/4_3_repair.odb: $(FLOW_DIR)/4_3_repair.stamp
$(FLOW_DIR)/5_0_space.odb: $(FLOW_DIR)/5_0_space.stamp
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.stamp
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.stamp
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.stamp
$(FLOW_DIR)/5_4_reroute.odb: $(FLOW_DIR)/5_4_reroute.stamp
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v: $(FLOW_DIR)/6_final.odb

# Finish, then stream the GDS with the kit's layer map
# Fakeram views in the kit have no layout, so their cells stay empty in the GDS.
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.stamp
	@echo "flow: 6_final"
	@start=$$(date +%s); $(OPENROAD_STAGE) flow/final.tcl > $(LOGS)/6_final.log 2>&1 \
	  || { tail -n 30 $(LOGS)/6_final.log; exit 1; }; \
	  $(PYTHON_EXE) flow/stream.py --def $(FLOW_DIR)/final.def --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(GDS_FILES) --top $(DESIGN_TOP) --allow-empty 'fake.*' --out $(FLOW_DIR)/final.gds >> $(LOGS)/6_final.log 2>&1 \
	  || { tail -n 30 $(LOGS)/6_final.log; exit 1; }; \
	  echo "flow: 6_final took $$(( $$(date +%s) - start )) s"

# Route the ECO's nets, in a new session for each pin that loses its access point (flow/reroute.tcl); the
# last of REROUTE_ATTEMPTS routes every signal net again from its guides, with the routing stage's threads
$(FLOW_DIR)/5_4_reroute.odb: $(FLOW_DIR)/5_4_reroute.stamp
	@echo "flow: 5_4_reroute"
	@rm -f $(FLOW_DIR)/5_4_reroute_pins.txt; start=$$(date +%s); attempt=1; \
	  while true; do \
	    if [ $$attempt -ge $(REROUTE_ATTEMPTS) ]; then all=1; threads=$(ROUTE_THREADS); else all=0; threads=$(ECO_THREADS); fi; \
	    REROUTE_ALL=$$all openroad -no_init -no_splash -exit -threads $$threads flow/reroute.tcl > $(LOGS)/5_4_reroute.log 2>&1 && break; \
	    cp $(LOGS)/5_4_reroute.log $(LOGS)/5_4_reroute_attempt$$attempt.log; \
	    if ! grep -q "^flow: retry:" $(LOGS)/5_4_reroute.log || [ $$attempt -ge $(REROUTE_ATTEMPTS) ]; then tail -n 30 $(LOGS)/5_4_reroute.log; exit 1; fi; \
	    grep "^flow: retry:" $(LOGS)/5_4_reroute.log; attempt=$$((attempt + 1)); \
	  done; \
	  echo "flow: 5_4_reroute took $$(( $$(date +%s) - start )) s in $$attempt attempts"
	@grep -h "^flow:" $(LOGS)/5_4_reroute.log || true

stage_script = flow/$(lastword $(subst _, ,$(basename $(@F)))).tcl
stage_number = $(firstword $(subst _, ,$(@F)))
OPENROAD_STAGE = openroad -no_init -no_splash -exit -threads $(if $(filter 1 2 3,$(stage_number)),$(if $(filter 3_1_global.odb,$(@F)),$(LATE_THREADS),$(TOOL_THREADS)),$(if $(filter 5_2_route.odb,$(@F)),$(ROUTE_THREADS),$(if $(filter 5_3_eco.odb 5_4_reroute.odb,$(@F)),$(ECO_THREADS),$(LATE_THREADS))))

$(FLOW_DIR)/%.odb:
	@echo "flow: $*"
	@start=$$(date +%s); $(OPENROAD_STAGE) $(stage_script) > $(LOGS)/$*.log 2>&1 \
	  || { tail -n 30 $(LOGS)/$*.log; exit 1; }; \
	  echo "flow: $* took $$(( $$(date +%s) - start )) s"
	@grep -h "^flow:" $(LOGS)/$*.log || true

# Show that the floorplan check fails on a bad database, for the faults put in
check-floorplan-bad: $(FLOW_DIR)/3_1_global.odb
	@echo "flow: floorplan check with tests/cases/floorplan_bad.py must fail"
	@python3 scripts/check_floorplan.py --odb $(FLOW_DIR)/3_1_global.odb --settings flow/settings.mk \
	    --edit tests/cases/floorplan_bad.py > $(LOGS)/check_floorplan_bad.log 2>&1; status=$$?; \
	  grep "MISS" $(LOGS)/check_floorplan_bad.log; \
	  if [ $$status -ne 1 ]; then echo "flow: the check ended with $$status, not a plain failure"; exit 1; fi; \
	  for fault in "not flipped about x" "not in the south row" "txreq_valid on M4"; do \
	    grep -q "MISS.*$$fault" $(LOGS)/check_floorplan_bad.log || { echo "flow: the check missed: $$fault"; exit 1; }; \
	  done; echo "flow: the bad floorplan was caught"

flow-clean:
	rm -rf $(FLOW_DIR)

.DELETE_ON_ERROR:
