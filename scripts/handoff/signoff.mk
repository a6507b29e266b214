# Sign-off of both levels built afresh, the own checks beside it, and one summary of their verdicts

SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_REPORTS ?= $(SIGNOFF_DIR)
SIGNOFF_OWN ?= $(SIGNOFF_DIR)/own
SIGNOFF_PENDING ?= signoff/pending
SIGNOFF_SUMMARY ?= $(SIGNOFF_DIR)/summary.txt

# the levels signed off, the partition first
SIGNOFF_LEVELS ?= cfe_part cfe_top

# Own checks, each as its key in the pending list and its make target
SIGNOFF_OWN_CHECKS = flat_timing:timing-flat lane_report:timing-lanes core_clock:timing-core-clock \
  capture_paths:timing-capture eco_stop:eco-bad \
  utilization:layout-utilization vt_share:layout-vt ir_split:layout-ir \
  scan_shift:gate-scan x_checks:gate-x icg_check:gate-icg

.PHONY: signoff signoff-runs signoff-own signoff-summary signoff-summary-bad

signoff:
	@rm -f $(SIGNOFF_SUMMARY)
	$(MAKE) --no-print-directory cfe_part-views THREADS=$(THREADS)
	$(MAKE) --no-print-directory cfe_top-final THREADS=$(THREADS)
	$(MAKE) --no-print-directory signoff-runs
	$(MAKE) --no-print-directory signoff-own THREADS=$(THREADS)
	$(MAKE) --no-print-directory signoff-summary

# The partition runs first, because the top's levels check reads its
# report. A run that fails still leaves its report, and the summary decides.
signoff-runs:
	@mkdir -p $(SIGNOFF_DIR)
	@for level in $(SIGNOFF_LEVELS); do \
	  echo "sign-off run of $$level, log in $(SIGNOFF_DIR)/$$level.log"; \
	  $(call signoff_run,$$level,$(SIGNOFF_DIR)/$$level,$(SIGNOFF_DIR)/$$level.log) \
	    || echo "the sign-off run of $$level ended with exit $$?"; \
	  tail -1 $(SIGNOFF_DIR)/$$level.log; \
	done

# Each own check runs to its end, and its exit status is kept for the summary.
signoff-own:
	@rm -rf $(SIGNOFF_OWN)
	@mkdir -p $(SIGNOFF_OWN)
	@for check in $(SIGNOFF_OWN_CHECKS); do \
	  name=$${check%%:*}; target=$${check#*:}; \
	  $(MAKE) --no-print-directory $$target THREADS=$(THREADS) > $(SIGNOFF_OWN)/$$name.log 2>&1; \
	  status=$$?; \
	  echo "$$target exit $$status" > $(SIGNOFF_OWN)/$$name.status; \
	  echo "$$name: make $$target, exit $$status"; \
	done

summary_command = python3 $(HANDOFF_SCRIPTS)/signoff_summary.py --levels $(SIGNOFF_LEVELS) --checks $(SIGNOFF_OWN_CHECKS)

# The reports of another folder can be summed up, for example those of a
# run made elsewhere:  make signoff-summary SIGNOFF_REPORTS=FOLDER
signoff-summary:
	$(summary_command) --reports $(SIGNOFF_REPORTS) --own $(SIGNOFF_OWN) --pending $(SIGNOFF_PENDING) --out $(SIGNOFF_SUMMARY)

# Bad inputs
# The summary must fail on a pending list without one of its rows, on a
# level without its report and on an own check without its exit status,
# and name each, where it does not fail that line on the good inputs.
SIGNOFF_BAD = $(SIGNOFF_DIR)/bad
SIGNOFF_BAD_ROW ?= cfe_part:slack
SIGNOFF_BAD_CHECK ?= x_checks
signoff_bad_level = $(firstword $(subst :, ,$(SIGNOFF_BAD_ROW)))
summary_inputs = --reports $(SIGNOFF_REPORTS) --own $(SIGNOFF_OWN) --pending $(SIGNOFF_PENDING)

# $(call summary_must_fail,CASE,INPUTS,LINE)
define summary_must_fail
	@if $(summary_command) $2 --out $(SIGNOFF_BAD)/$1.txt > $(SIGNOFF_BAD)/$1.log 2>&1; then \
	  cat $(SIGNOFF_BAD)/$1.log; echo "the summary passed the case $1"; exit 1; fi
	@grep -E '$(strip $3)' $(SIGNOFF_BAD)/$1.txt || { cat $(SIGNOFF_BAD)/$1.txt; echo "the summary did not name the case $1"; exit 1; }
endef

bad_row_line = ^$(signoff_bad_level) +FAIL .*no longer in the pending list: $(lastword $(subst :, ,$(SIGNOFF_BAD_ROW))) \(
bad_report_line = ^$(signoff_bad_level) +FAIL +no sign-off report
bad_status_line = ^$(SIGNOFF_BAD_CHECK) +FAIL +make [a-z-]+ left no exit status

signoff-summary-bad:
	@rm -rf $(SIGNOFF_BAD)
	@mkdir -p $(SIGNOFF_BAD)/reports $(SIGNOFF_BAD)/own
	@$(summary_command) $(summary_inputs) --out $(SIGNOFF_BAD)/good.txt > /dev/null || true
	@for line in $(signoff_bad_level) $(SIGNOFF_BAD_CHECK); do \
	  grep -qE "^$$line +(PASS|OPEN) " $(SIGNOFF_BAD)/good.txt \
	    || { cat $(SIGNOFF_BAD)/good.txt; echo "the line $$line fails already on the good inputs"; exit 1; }; \
	done
	@grep -q '^$(SIGNOFF_BAD_ROW) ' $(SIGNOFF_PENDING) || { echo "$(SIGNOFF_PENDING) has no row $(SIGNOFF_BAD_ROW) to leave out"; exit 1; }
	@grep -v '^$(SIGNOFF_BAD_ROW) ' $(SIGNOFF_PENDING) > $(SIGNOFF_BAD)/pending
	$(call summary_must_fail,pending_row,--reports $(SIGNOFF_REPORTS) --own $(SIGNOFF_OWN) --pending $(SIGNOFF_BAD)/pending,$(bad_row_line))
	@ln -s $(foreach level,$(filter-out $(signoff_bad_level),$(SIGNOFF_LEVELS)),$(abspath $(SIGNOFF_REPORTS))/$(level)) $(SIGNOFF_BAD)/reports/
	$(call summary_must_fail,no_report,--reports $(SIGNOFF_BAD)/reports --own $(SIGNOFF_OWN) --pending $(SIGNOFF_PENDING),$(bad_report_line))
	@cp $(SIGNOFF_OWN)/*.status $(SIGNOFF_BAD)/own/
	@rm $(SIGNOFF_BAD)/own/$(SIGNOFF_BAD_CHECK).status
	$(call summary_must_fail,no_status,--reports $(SIGNOFF_REPORTS) --own $(SIGNOFF_BAD)/own --pending $(SIGNOFF_PENDING),$(bad_status_line))
	@echo "the summary fails without the row $(SIGNOFF_BAD_ROW), without the report of $(signoff_bad_level) and without the exit status of $(SIGNOFF_BAD_CHECK), and names each"
