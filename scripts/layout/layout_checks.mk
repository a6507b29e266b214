# Our own layout checks beside sign-off, and their bad inputs

# stage checked, for both levels or one (LAYOUT_CHECK_STAGE_cfe_top=3_place),
# from the level's results or another folder (LAYOUT_CHECK_RESULTS_cfe_top=DIR)
LAYOUT_CHECK_STAGE ?= 6_final
LAYOUT_CHECK_THREADS ?= 2
CHECKS = $(BUILD)/layout_checks

.PHONY: layout-checks layout-utilization layout-vt layout-ir layout-checks-bad \
  layout-utilization-bad layout-vt-bad layout-ir-bad layout-bank-vias-bad layout-unreadable-bad layout-buffers-bad \
  $(LEVELS:%=layout-buffers-%) $(LEVELS:%=layout-utilization-%) $(LEVELS:%=layout-vt-%) $(LEVELS:%=layout-ir-%) $(LEVELS:%=layout-ir-measure-%)

layout-checks: layout-utilization layout-vt layout-ir
# Every level is measured, also when an earlier one fails.
layout-utilization:
	@status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory layout-utilization-$$level || status=1; \
	done; exit $$status
layout-vt: $(LEVELS:%=layout-vt-%)

# Each check runs in the layout flow's make of its level, for the
# platform's settings, with its own folder build/layout_checks/NAME.
# $(call layout_check,NAME,TARGET,SETTINGS)
layout_check = $(call layout_flow,layout_checks/$1,-f $(CURDIR)/scripts/layout/flow.mk NUM_CORES=$(LAYOUT_CHECK_THREADS) $3 $2)
$(foreach level,$(LEVELS),$(eval CONFIG_layout_checks/$(level) = flow/$(level)/config.mk))
check_stage = $(or $(LAYOUT_CHECK_STAGE_$1),$(LAYOUT_CHECK_STAGE))
check_results = $(or $(LAYOUT_CHECK_RESULTS_$1),$(CURDIR)/$(call final_results,$1))
stage_file = $(call check_results,$1)/$(call check_stage,$1).$2

$(LEVELS:%=layout-utilization-%): layout-utilization-%:
	$(call layout_check,$*,do-check-utilization,LAYOUT_DB=$(call stage_file,$*,odb))

$(LEVELS:%=layout-vt-%): layout-vt-%:
	$(call layout_check,$*,do-check-vt,LAYOUT_DB=$(call stage_file,$*,odb))

# Inserted buffers by cause, on a routed stage with its SDC and SPEF. The
# top's timing reads the partition's views from PARTITION_VIEWS, which must
# be those of the partition that the top was built with.
$(LEVELS:%=layout-buffers-%): layout-buffers-%:
	$(call layout_check,$*,do-count-buffers,LAYOUT_DB=$(call stage_file,$*,odb) LAYOUT_SDC=$(call stage_file,$*,sdc) \
	  LAYOUT_SPEF=$(call stage_file,$*,spef))

# Static IR drop. A routed stage must come with its extracted parasitics,
# and an earlier one is estimated from placement. The partition is measured
# first, because the top charges each partition with the partition's own
# power.
ir_figures = $(CURDIR)/$(CHECKS)/$1/results/ir_figures.txt
stage_spef = $(if $(filter 6_final,$(call check_stage,$1)),$(call stage_file,$1,spef))
ir_settings = LAYOUT_DB=$(call stage_file,$1,odb) LAYOUT_SDC=$(call stage_file,$1,sdc) LAYOUT_SPEF=$(call stage_spef,$1)

layout-ir-measure-cfe_part:
	$(call layout_check,cfe_part,do-measure-ir,$(call ir_settings,cfe_part))

layout-ir-measure-cfe_top: layout-ir-measure-cfe_part
	@mkdir -p $(CHECKS)/cfe_top
	python3 scripts/layout/bumps.py signoff/cfe_top.toml > $(CHECKS)/cfe_top/supply_sources.txt
	$(call layout_check,cfe_top,do-measure-ir,$(call ir_settings,cfe_top) \
	  SUPPLY_SOURCES=$(CURDIR)/$(CHECKS)/cfe_top/supply_sources.txt LEVEL_REPORTS=$(call ir_figures,cfe_part))

layout-ir: $(LEVELS:%=layout-ir-measure-%)
	tclsh scripts/layout/ir_split.tcl $(CHECKS)/ir_split.txt $(foreach level,$(LEVELS),$(call ir_figures,$(level)))

$(LEVELS:%=layout-ir-%): layout-ir-%: layout-ir-measure-%
	tclsh scripts/layout/ir_split.tcl $(CHECKS)/$*/reports/ir_split.txt $(call ir_figures,$*)

# Bad inputs
# Each script in tests/layout plants faults in a copy of the partition's
# checked database. The check must fail and name every line of the
# script's .expected file.
BAD_CASE_STAGE ?= $(call check_stage,cfe_part)
BAD_CASE_DB ?= $(CURDIR)/$(call results,cfe_part)/$(BAD_CASE_STAGE).odb
BAD_CASE_IR = LAYOUT_SDC=$(CURDIR)/$(call results,cfe_part)/$(BAD_CASE_STAGE).sdc \
  LAYOUT_SPEF=$(if $(filter 6_final,$(BAD_CASE_STAGE)),$(CURDIR)/$(call results,cfe_part)/$(BAD_CASE_STAGE).spef)
$(foreach case,cut_rows slvt_cells thin_straps unreadable buffers,$(eval CONFIG_layout_checks/bad_$(case) = flow/cfe_part/config.mk))
bad_db = $(CURDIR)/$(CHECKS)/bad_$1/results/bad.odb

# $(call expect_failure,LOG,COMMAND,TEXT): COMMAND must fail with a FAIL line holding TEXT
define expect_failure
	@if ( $2 ) > $1 2>&1; then cat $1; echo "the check passed, see $1"; exit 1; fi
	@grep -F FAIL $1 | grep -qF "$3" || { cat $1; echo "the check missed: $3"; exit 1; }
	@grep -F FAIL $1 | grep -F "$3"
endef

# $(call bad_case,CASE,CHECK COMMAND)
define bad_case
	@$(call layout_check,bad_$1,do-bad-case,SOURCE_DB=$(BAD_CASE_DB) CASE_SCRIPT=$(CURDIR)/tests/layout/$1.tcl)
	@if ( $2 ) > $(CHECKS)/bad_$1/check.log 2>&1; then \
	  cat $(CHECKS)/bad_$1/check.log; echo "the check passed tests/layout/$1"; exit 1; fi
	@while read -r fault; do \
	  grep -F "FAIL" $(CHECKS)/bad_$1/check.log | grep -qF "$$fault" \
	    || { cat $(CHECKS)/bad_$1/check.log; echo "the check missed: $$fault"; exit 1; }; \
	done < tests/layout/$1.expected
	@grep -F FAIL $(CHECKS)/bad_$1/check.log
	@echo "the check fails on tests/layout/$1 and names each fault in $1.expected"
endef

layout-checks-bad: layout-utilization-bad layout-vt-bad layout-ir-bad layout-bumps-bad layout-bank-vias-bad layout-unreadable-bad layout-buffers-bad

layout-utilization-bad:
	$(call bad_case,cut_rows,$(call layout_check,bad_cut_rows,do-check-utilization,LAYOUT_DB=$(call bad_db,cut_rows)))

layout-vt-bad:
	$(call bad_case,slvt_cells,$(call layout_check,bad_slvt_cells,do-check-vt,LAYOUT_DB=$(call bad_db,slvt_cells)))

layout-ir-bad:
	$(call bad_case,thin_straps,$(call layout_check,bad_thin_straps,do-measure-ir,LAYOUT_DB=$(call bad_db,thin_straps) \
	  $(BAD_CASE_IR)) && tclsh scripts/layout/ir_split.tcl $(CHECKS)/bad_thin_straps/reports/ir_split.txt \
	  $(call ir_figures,bad_thin_straps))

# The top with the first feed point of its first VDD bump moved 3.2 um east,
# half the M9 pitch, onto the ground strap beside it
CONFIG_layout_checks/bad_bumps = flow/cfe_top/config.mk
BAD_BUMPS = $(CHECKS)/bad_bumps

layout-bumps-bad: layout-ir-measure-cfe_part
	@mkdir -p $(BAD_BUMPS)
	@python3 scripts/layout/bumps.py signoff/cfe_top.toml > $(BAD_BUMPS)/good_sources.txt
	@set -- $$(grep -m1 '^source VDD ' $(BAD_BUMPS)/good_sources.txt) && test $$# -eq 5 \
	  || { echo "no VDD feed point to move"; exit 1; }; \
	  moved=$$(awk -v x=$$4 'BEGIN { printf "%.1f", x + 3.2 }'); \
	  sed "0,/^source VDD $$3 $$4 $$5$$/s//source VDD $$3 $$moved $$5/" $(BAD_BUMPS)/good_sources.txt > $(BAD_BUMPS)/supply_sources.txt; \
	  echo "VDD source $$3 ($$moved, $$5) is on no VDD strap" > $(BAD_BUMPS)/planted.txt
	@! cmp -s $(BAD_BUMPS)/good_sources.txt $(BAD_BUMPS)/supply_sources.txt || { echo "the VDD feed point was not moved"; exit 1; }
	$(call expect_failure,$(BAD_BUMPS)/check.log,$(call layout_check,bad_bumps,do-measure-ir,$(call ir_settings,cfe_top) \
	  SUPPLY_SOURCES=$(CURDIR)/$(BAD_BUMPS)/supply_sources.txt LEVEL_REPORTS=$(call ir_figures,cfe_part)),$$(cat $(BAD_BUMPS)/planted.txt))

# The top with the vias from the banks' M7 straps into M8 removed, the fault
# of run 009. The check read this layout at 1.9% on VDD while it charged each
# bank 4 mW in place of its library power.
CONFIG_layout_checks/bad_bank_vias = flow/cfe_top/config.mk
BANK_VIAS = $(CHECKS)/bad_bank_vias

layout-bank-vias-bad: layout-ir-measure-cfe_part
	@mkdir -p $(BANK_VIAS)
	@python3 scripts/layout/bumps.py signoff/cfe_top.toml > $(BANK_VIAS)/supply_sources.txt
	@$(call layout_check,bad_bank_vias,do-bad-case,SOURCE_DB=$(call stage_file,cfe_top,odb) \
	  CASE_SCRIPT=$(CURDIR)/scripts/layout/cut_bank_vias.tcl)
	$(call expect_failure,$(BANK_VIAS)/check.log,$(call layout_check,bad_bank_vias,do-measure-ir,LAYOUT_DB=$(call bad_db,bank_vias) \
	  LAYOUT_SDC=$(call stage_file,cfe_top,sdc) LAYOUT_SPEF=$(call stage_spef,cfe_top) \
	  SUPPLY_SOURCES=$(CURDIR)/$(BANK_VIAS)/supply_sources.txt LEVEL_REPORTS=$(call ir_figures,cfe_part)) \
	  && tclsh scripts/layout/ir_split.tcl $(BANK_VIAS)/reports/ir_split.txt $(call ir_figures,bad_bank_vias),cfe_top VDD drop)
	@grep -F "FAIL cfe_top VDD drop" $(BANK_VIAS)/check.log | grep -qF "at u_bank" \
	  || { echo "the check failed the top but named no bank"; exit 1; }
	@echo "the check fails the top without its bank vias and names a bank"

# Every check must fail on a database that is missing and on one cut short,
# and the split on figures that lack a rail or hold a line it cannot read.
UNREADABLE = $(CHECKS)/bad_unreadable

layout-unreadable-bad:
	@mkdir -p $(UNREADABLE)
	@rm -f $(UNREADABLE)/missing.odb
	@head -c 65536 $(BAD_CASE_DB) > $(UNREADABLE)/damaged.odb
	@for check in check-utilization check-vt measure-ir; do for db in missing damaged; do \
	  log=$(UNREADABLE)/$${check}_$$db.log; \
	  if $(call layout_check,bad_unreadable,do-$$check,LAYOUT_DB=$(CURDIR)/$(UNREADABLE)/$$db.odb $(BAD_CASE_IR)) \
	    > $$log 2>&1; then cat $$log; echo "do-$$check passed the $$db database"; exit 1; fi; \
	  grep -F FAIL $$log | grep -F "cannot read $(CURDIR)/$(UNREADABLE)/$$db.odb" \
	    || { cat $$log; echo "do-$$check failed without naming the $$db database"; exit 1; }; \
	done; done
	@printf 'level cfe_part\ndrop VDD all 1.0 0.1 cell 0 0\n' > $(UNREADABLE)/no_vss.txt
	$(call expect_failure,$(UNREADABLE)/split_no_vss.log,tclsh scripts/layout/ir_split.tcl $(UNREADABLE)/split_no_vss.txt $(UNREADABLE)/no_vss.txt,no VSS drop)
	@printf 'level cfe_part\ndrop VDD all 1.0 0.1 cell 0 0\ndrop VSS all 1.0 0.1 cell 0 0\nworst VSS 2.0\n' > $(UNREADABLE)/extra_line.txt
	$(call expect_failure,$(UNREADABLE)/split_extra_line.log,tclsh scripts/layout/ir_split.tcl $(UNREADABLE)/split_extra_line.txt $(UNREADABLE)/extra_line.txt,unknown line)
	$(call expect_failure,$(UNREADABLE)/bumps.log,python3 scripts/layout/bumps.py signoff/cfe_part.toml,no [power] sources)
	@echo "the checks fail on missing and damaged databases, on incomplete IR figures and on a level without bumps"

# The buffer report must fail on a database that is missing or cut short,
# and on a routed stage whose parasitics are missing, rather than count
# nothing.
BAD_BUFFERS = $(CHECKS)/bad_buffers
bad_buffers_timing = LAYOUT_SDC=$(call stage_file,cfe_part,sdc) LAYOUT_SPEF=$(call stage_file,cfe_part,spef)

layout-buffers-bad:
	@mkdir -p $(BAD_BUFFERS)
	@rm -f $(BAD_BUFFERS)/missing.odb $(BAD_BUFFERS)/missing.spef
	@head -c 65536 $(BAD_CASE_DB) > $(BAD_BUFFERS)/damaged.odb
	$(call expect_failure,$(BAD_BUFFERS)/missing.log,$(call layout_check,bad_buffers,do-count-buffers,\
	  LAYOUT_DB=$(CURDIR)/$(BAD_BUFFERS)/missing.odb $(bad_buffers_timing)),cannot read $(CURDIR)/$(BAD_BUFFERS)/missing.odb)
	$(call expect_failure,$(BAD_BUFFERS)/damaged.log,$(call layout_check,bad_buffers,do-count-buffers,\
	  LAYOUT_DB=$(CURDIR)/$(BAD_BUFFERS)/damaged.odb $(bad_buffers_timing)),cannot read $(CURDIR)/$(BAD_BUFFERS)/damaged.odb)
	$(call expect_failure,$(BAD_BUFFERS)/no_spef.log,$(call layout_check,bad_buffers,do-count-buffers,\
	  LAYOUT_DB=$(BAD_CASE_DB) LAYOUT_SDC=$(call stage_file,cfe_part,sdc) LAYOUT_SPEF=$(CURDIR)/$(BAD_BUFFERS)/missing.spef),\
	  cannot read the parasitics $(CURDIR)/$(BAD_BUFFERS)/missing.spef)
	@echo "the buffer report fails on a missing and a damaged database and on missing parasitics"
