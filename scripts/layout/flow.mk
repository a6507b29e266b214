# Layout checks as targets of the layout flow's make, for its platform settings

LAYOUT_CHECK_SCRIPTS = $(PROJECT_DIR)/scripts/layout
LAYOUT_SDC ?=
LAYOUT_SPEF ?=
SUPPLY_SOURCES ?=
LEVEL_REPORTS ?=

# $(call run_check,SCRIPT,SETTINGS): the script's report, or the end of its
# log where it stopped before writing one
define run_check
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@rm -f $(REPORTS_DIR)/$(notdir $(basename $1)).txt
	@$2 DESIGN_NAME=$(DESIGN_NAME) REPORT=$(REPORTS_DIR)/$(notdir $(basename $1)).txt \
	  $(OPENROAD_CMD) $1 > $(LOG_DIR)/$(notdir $(basename $1)).log 2>&1; status=$$?; \
	  if [ -f $(REPORTS_DIR)/$(notdir $(basename $1)).txt ]; then cat $(REPORTS_DIR)/$(notdir $(basename $1)).txt; \
	  else tail -20 $(LOG_DIR)/$(notdir $(basename $1)).log; status=1; fi; \
	  exit $$status
endef

.PHONY: do-check-utilization do-check-vt do-measure-ir do-count-buffers do-bad-case do-eco-check
do-check-utilization:
	$(call run_check,$(LAYOUT_CHECK_SCRIPTS)/utilization.tcl,LAYOUT_DB=$(LAYOUT_DB))

do-check-vt:
	$(call run_check,$(LAYOUT_CHECK_SCRIPTS)/vt_share.tcl,LAYOUT_DB=$(LAYOUT_DB))

do-measure-ir:
	$(call run_check,$(LAYOUT_CHECK_SCRIPTS)/ir_drop.tcl,LAYOUT_DB=$(LAYOUT_DB) LAYOUT_SDC=$(LAYOUT_SDC) \
	  LAYOUT_SPEF=$(LAYOUT_SPEF) SUPPLY_SOURCES=$(SUPPLY_SOURCES) LEVEL_REPORTS="$(LEVEL_REPORTS)" \
	  TYPICAL_LIBS="$(TYPICAL_LIB_FILES)" SET_RC_TCL=$(SET_RC_TCL) SUPPLY_VOLTAGE=$(TC_VOLTAGE) WORK_DIR=$(RESULTS_DIR))

# Inserted cells by step and hold cells by the paths they pad, timed in
# both modes at both corners on the stage's extracted wires
do-count-buffers:
	$(call run_check,$(LAYOUT_CHECK_SCRIPTS)/hold_buffers.tcl,LAYOUT_DB=$(LAYOUT_DB) LAYOUT_SDC=$(LAYOUT_SDC) \
	  SHIFT_SDC=$(SHIFT_SDC_FILE) LAYOUT_SPEF=$(LAYOUT_SPEF) SLOW_LIBS="$(SLOW_LIB_FILES)" FAST_LIBS="$(FAST_LIB_FILES)" \
	  HOLD_MARGIN=$(HOLD_SLACK_MARGIN) ENDPOINT_LIST=$(REPORTS_DIR)/hold_ends.txt)

# a bad input written by a script of tests/layout from a good database
do-bad-case:
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR)
	@SOURCE_DB=$(SOURCE_DB) BAD_DB=$(RESULTS_DIR)/bad.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD_CMD) $(CASE_SCRIPT) > $(LOG_DIR)/bad_case.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/bad_case.log; exit 1; }
	@grep -h '^planted' $(LOG_DIR)/bad_case.log

# The top ECO's routing stop alone, on a saved database of the level
# (ECO_CHECK_STAGE in its results)
ECO_CHECK_STAGE ?= 5_route
eco_check_log = $(LOG_DIR)/5_4_eco_check_$(ECO_CHECK_STAGE).log

do-eco-check:
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@ECO_MODE=check ECO_STAGE=$(ECO_CHECK_STAGE) $(OPENROAD_CMD) $(ECO_TCL) > $(eco_check_log) 2>&1 \
	  || { tail -30 $(eco_check_log); exit 1; }
	@grep '^ECO routing check' $(eco_check_log)
