# Chital-MTT timing exceptions
EXCEPTIONS_ODB ?= $(FLOW_DIR)/final.odb
EXCEPTIONS_DIR ?= $(BUILD)/exceptions
EXCEPTIONS_SDC_func := $(SDC_FUNC) $(SDC_FUNC_SCAN)
EXCEPTIONS_SDC_scan_shift := $(SDC_SCAN)

.PHONY: exceptions

# Count the endpoints of every exception in each mode, one session a mode
# The database is not a prerequisite, so that a count never starts the flow. A placed database needs
# CLOCK_TREE_BUILT=0.
exceptions:
	@test -f $(EXCEPTIONS_ODB) || { echo "exceptions: $(EXCEPTIONS_ODB) does not exist"; exit 1; }
	@mkdir -p $(EXCEPTIONS_DIR)
	@for mode in func scan_shift; do \
	  echo "exceptions: mode $$mode on $(EXCEPTIONS_ODB)"; \
	  case $$mode in func) sdc="$(EXCEPTIONS_SDC_func)";; *) sdc="$(EXCEPTIONS_SDC_scan_shift)";; esac; \
	  FINAL_ODB=$(EXCEPTIONS_ODB) VIEWS_CORNER=ss EXCEPTIONS_MODE=$$mode EXCEPTIONS_SDC="$$sdc" \
	    EXCEPTIONS_REPORT=$(EXCEPTIONS_DIR)/endpoints_$$mode.txt \
	    $(OPENROAD) flow/exceptions.tcl > $(EXCEPTIONS_DIR)/exceptions_$$mode.log 2>&1 \
	    || { tail -n 20 $(EXCEPTIONS_DIR)/exceptions_$$mode.log; exit 1; }; \
	  grep -h "^exceptions:" $(EXCEPTIONS_DIR)/exceptions_$$mode.log; \
	done
	@echo "exceptions: endpoint lists in $(EXCEPTIONS_DIR)"
