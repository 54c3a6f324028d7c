# Chital-MTT hand-off views
FINAL_ODB ?= $(FLOW_DIR)/final.odb
FINAL_GDS ?= $(FLOW_DIR)/final.gds
RULES_REPORT ?= $(BUILD)/checks/rules_report.txt
VIEWS_DIR ?= $(BUILD)/views

# A database from before the tree needs CLOCK_TREE_BUILT=0, so that its clocks stay ideal
CLOCK_TREE_BUILT ?= 1
export FINAL_ODB VIEWS_DIR CLOCK_TREE_BUILT

VIEW_CORNERS := ss tt ff
VIEW_STEM := $(VIEWS_DIR)/$(DESIGN_TOP)
export VIEWS_SPEF := $(VIEW_STEM).spef
VIEW_FILES := $(VIEW_STEM).gds $(VIEW_STEM).lef $(VIEW_STEM).v $(VIEW_STEM)_lvs.v $(VIEWS_SPEF) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).lib) \
	$(VIEWS_DIR)/$(notdir $(SDC_FUNC)) $(VIEWS_DIR)/$(notdir $(SDC_FUNC_SCAN)) $(VIEWS_DIR)/$(notdir $(SDC_SCAN)) \
	$(VIEW_STEM)_func_standalone.sdc $(VIEW_STEM)_scan_shift_standalone.sdc \
	$(VIEW_STEM)_pins.csv $(VIEWS_DIR)/rules_report.txt

.PHONY: views check-abstract check-timing-model

views: $(VIEW_FILES) check-abstract check-timing-model
	@echo "views: done in $(VIEWS_DIR)"
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEW_FILES) $(MODEL_REPORT)) | awk '{printf "views: %12d  %s\n", $$5, $$9}'

# Run one OpenROAD session and show its progress lines
define views_session
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(2)"
	@start=$$(date +%s); $(3) $(OPENROAD) $(1) > $(VIEWS_DIR)/logs/$(2).log 2>&1 \
	  || { grep -h "^views:" $(VIEWS_DIR)/logs/$(2).log; grep -v "^views:" $(VIEWS_DIR)/logs/$(2).log | tail -n 20; exit 1; }; \
	  grep -h "^views:" $(VIEWS_DIR)/logs/$(2).log; \
	  echo "views: $(2) took $$(( $$(date +%s) - start )) s"
endef

# Copy a file that another stage made
define views_copy
	@mkdir -p $(@D)
	@echo "views: copying $< to $@"
	@cp $< $@
endef

# Layout
$(VIEW_STEM).gds: $(FINAL_GDS)
	$(views_copy)

# Abstract
$(VIEW_STEM).lef: $(FINAL_ODB) flow/views_abstract.tcl
	$(call views_session,flow/views_abstract.tcl,abstract)

# Netlists
$(VIEW_STEM).v $(VIEW_STEM)_lvs.v &: $(FINAL_ODB) flow/views_netlist.tcl
	$(call views_session,flow/views_netlist.tcl,netlist)

# Parasitics, shared by every corner
$(VIEWS_SPEF): $(FINAL_ODB) flow/views_parasitics.tcl flow/views_load.tcl flow/rules.tcl
	$(call views_session,flow/views_parasitics.tcl,parasitics,VIEWS_CORNER=ss)

# Timing models in mode func, one session a corner
$(VIEW_STEM)_%.lib: $(FINAL_ODB) $(VIEWS_SPEF) $(SDC_FUNC) $(SDC_FUNC_SCAN) flow/views_model.tcl flow/views_constraints.tcl \
	flow/views_load.tcl
	$(call views_session,flow/views_model.tcl,model_$*,VIEWS_CORNER=$* VIEWS_SDC_SOURCES="$(SDC_FUNC) $(SDC_FUNC_SCAN)")

# Port timing of the flat netlist under the same constraints, one session a corner
VIEW_FLAT_DIR := $(VIEWS_DIR)/checks
$(VIEW_FLAT_DIR)/flat_%.txt: $(FINAL_ODB) $(VIEWS_SPEF) $(SDC_FUNC) $(SDC_FUNC_SCAN) flow/views_flat.tcl \
	flow/views_constraints.tcl flow/views_load.tcl
	@mkdir -p $(@D)
	$(call views_session,flow/views_flat.tcl,flat_$*,VIEWS_CORNER=$* VIEWS_SDC_SOURCES="$(SDC_FUNC) $(SDC_FUNC_SCAN)" VIEWS_FLAT=$@)

# Model arcs against the flat timing
MODEL_REPORT := $(VIEWS_DIR)/model_report.txt
MODEL_LIMIT_PS ?= 5
MODEL_PAIRS = $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEW_STEM)_$(corner).lib $(VIEW_FLAT_DIR)/flat_$(corner).txt)
check-timing-model: $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).lib $(VIEW_FLAT_DIR)/flat_$(corner).txt) \
	scripts/compare_model.py
	@python3 scripts/compare_model.py $(MODEL_PAIRS) --limit-ps $(MODEL_LIMIT_PS) --report $(MODEL_REPORT)

# Constraints as committed
$(VIEWS_DIR)/$(notdir $(SDC_FUNC)): $(SDC_FUNC)
	$(views_copy)
$(VIEWS_DIR)/$(notdir $(SDC_FUNC_SCAN)): $(SDC_FUNC_SCAN)
	$(views_copy)
$(VIEWS_DIR)/$(notdir $(SDC_SCAN)): $(SDC_SCAN)
	$(views_copy)

# Constraints written out at the slow corner, without the sign-off helper
$(VIEW_STEM)_func_standalone.sdc: $(SDC_FUNC) $(SDC_FUNC_SCAN) $(FINAL_ODB) $(VIEWS_SPEF) flow/views_sdc.tcl flow/views_load.tcl
	$(call views_session,flow/views_sdc.tcl,sdc_func,VIEWS_CORNER=ss VIEWS_SDC_SOURCES="$(SDC_FUNC) $(SDC_FUNC_SCAN)" VIEWS_SDC=$@)
$(VIEW_STEM)_scan_shift_standalone.sdc: $(SDC_SCAN) $(FINAL_ODB) $(VIEWS_SPEF) flow/views_sdc.tcl flow/views_load.tcl
	$(call views_session,flow/views_sdc.tcl,sdc_scan_shift,VIEWS_CORNER=ss VIEWS_SDC_SOURCES="$(SDC_SCAN)" VIEWS_SDC=$@)

# Pin order
$(VIEW_STEM)_pins.csv: $(FINAL_ODB) scripts/pin_order.py
	@mkdir -p $(@D)
	@python3 scripts/pin_order.py --odb $< --out $@

# Abstract against the reserved tracks and the pin order
ABSTRACT_ARGUMENTS = --lef $(VIEW_STEM).lef --pins $(VIEW_STEM)_pins.csv --tech-lef $(TECH_LEF) \
	--tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl
check-abstract: $(VIEW_STEM).lef $(VIEW_STEM)_pins.csv scripts/check_abstract.py
	@python3 scripts/check_abstract.py $(ABSTRACT_ARGUMENTS)

# Rules report and its list of trunk nets, only from the database of these views
$(VIEWS_DIR)/rules_report.txt: $(RULES_REPORT)
	@grep -qxF "Database: $(FINAL_ODB)" $< || { echo "views: MISS, $< was not made from $(FINAL_ODB)"; exit 1; }
	$(views_copy)
	@cp $(basename $<)_trunk_nets.txt $(@D)/
