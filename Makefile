# Draa-CFE build: synthesis and layout of the partition and the top, checks and CI

include tools/tools.mk

LEVELS = cfe_part cfe_top
STAGES = synth floorplan place cts route final
BUILD = build

# Levels with an ECO stage between routing and the final stage. The ECO
# script is an input of that stage alone, so a change to it reruns only the
# ECO and the final stage.
ECO_LEVELS = cfe_top
ECO_SCRIPT = flow/cfe_top/eco.tcl
stages = $(if $(filter $(ECO_LEVELS),$1),$(filter-out final,$(STAGES)) eco final,$(STAGES))

RTL = rtl/cfe_pkg.sv $(filter-out rtl/cfe_pkg.sv,$(wildcard rtl/*.sv))
CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)
TOOL_FILES = tools/tools.mk tools/layout.mk tools/synth.tcl tools/repair_settings.tcl
FLOW_FILES = flow/common.mk $(wildcard flow/*.tcl)
level_files = flow/$1/config.mk $(filter-out $(ECO_SCRIPT),$(wildcard flow/$1/*.tcl))
results = $(BUILD)/$1/results

# the final database of each level, which the own checks, the hand-off and
# sign-off read
TOP_FINAL ?= $(BUILD)/cfe_top/results
final_results = $(if $(filter cfe_top,$1),$(TOP_FINAL),$(call results,$1))

.PHONY: all synth floorplan place views images ci ci-pending-bad ci-bench equivalence mutant-equivalence early check-floorplan check-floorplan-top check-floorplan-bad clean flow FORCE
all: place

include model/murphi/model.mk
include tb/bench.mk
include tb/gate.mk
include scripts/timing/timing.mk
include scripts/layout/layout_checks.mk
include scripts/phy/phy.mk
include scripts/handoff/handoff.mk
include scripts/handoff/signoff.mk

synth: $(LEVELS:%=%-synth)
floorplan: $(LEVELS:%=%-floorplan)
place: $(LEVELS:%=%-place)
views: cfe_part-views
images: doc/images/cfe_part_placed.png doc/images/cfe_top_placed.png doc/images/cfe_top_congestion.png

# Digests
# A stage runs again when the content of its inputs changes, not their
# dates. Its digest file is rewritten only when the sha256 of the inputs
# differs, and the stage's stamp depends on that file alone.
define digest
	@mkdir -p $(@D)
	@sha256sum $(sort $1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# inputs of each stage
# The constraints are inputs of every stage: the shift constraints are read
# after the tree and by the ECO, and the clock targets by the final stage.
synth_inputs = $(RTL) $(CONSTRAINTS) $(TOOL_FILES) $(FLOW_FILES) $(call level_files,$1) \
  $(if $(filter cfe_top,$1),$(foreach view,cfe_part.lef cfe_part_slow.lib cfe_part_typical.lib cfe_part_fast.lib,$(call results,cfe_part)/$(view)))
floorplan_inputs = $(call results,$1)/1_synth.odb $(call results,$1)/1_synth.sdc $(TOOL_FILES) $(FLOW_FILES) $(call level_files,$1) $(CONSTRAINTS)
place_inputs = $(call results,$1)/2_floorplan.odb $(call results,$1)/2_floorplan.sdc $(TOOL_FILES) $(FLOW_FILES) $(call level_files,$1) $(CONSTRAINTS)
cts_inputs = $(call results,$1)/3_place.odb $(call results,$1)/3_place.sdc $(TOOL_FILES) $(FLOW_FILES) $(call level_files,$1) $(CONSTRAINTS)
route_inputs = $(call results,$1)/4_cts.odb $(call results,$1)/4_cts.sdc $(TOOL_FILES) $(FLOW_FILES) $(call level_files,$1) $(CONSTRAINTS)
eco_inputs = $(call results,$1)/5_3_fillcell.odb $(call results,$1)/5_1_grt.sdc $(CONSTRAINTS) $(TOOL_FILES) $(FLOW_FILES) $(call level_files,$1) $(ECO_SCRIPT)
final_inputs = $(call results,$1)/5_route.odb $(call results,$1)/5_route.sdc $(TOOL_FILES) $(FLOW_FILES) $(call level_files,$1) $(CONSTRAINTS)
views_inputs = $(foreach file,6_final.odb 6_final.sdc 6_final.spef,$(call results,$1)/$(file)) $(TOOL_FILES) $(FLOW_FILES) $(call level_files,$1)
global_place_inputs = $(place_inputs)

# stage before each stage
previous_synth = $(if $(filter cfe_top,$1),$(BUILD)/cfe_part/views.done)
previous_floorplan = $(BUILD)/$1/synth.done
previous_place = $(BUILD)/$1/floorplan.done
previous_cts = $(BUILD)/$1/place.done
previous_route = $(BUILD)/$1/cts.done
previous_eco = $(BUILD)/$1/route.done
previous_final = $(BUILD)/$1/$(if $(filter $(ECO_LEVELS),$1),eco,route).done
previous_views = $(BUILD)/$1/final.done
previous_global_place = $(BUILD)/$1/floorplan.done

# One rule set for each level and stage: LEVEL-STAGE runs the stage from
# the previous stage's saved database, which the layout flow keeps in
# build/LEVEL/results (1_synth.odb, 2_floorplan.odb and 3_place.odb, with a
# DEF beside the last two).
define stage_rules
.PHONY: $1-$2
$1-$2: $(BUILD)/$1/$2.done

$(BUILD)/$1/$2.inputs: $(call previous_$2,$1) FORCE
	$$(call digest,$$(call $2_inputs,$1))

$(BUILD)/$1/$2.done: $(BUILD)/$1/$2.inputs
	$$(call $2_command,$1)
	touch $$@
endef

$(foreach level,$(LEVELS),$(foreach stage,$(call stages,$(level)),$(eval $(call stage_rules,$(level),$(stage)))))
$(eval $(call stage_rules,cfe_part,views))
$(eval $(call stage_rules,cfe_part,global_place))

# Equivalence of the partition's netlist after global placement, scan
# stitched, against its RTL
equivalence: $(BUILD)/cfe_part/global_place.done
	$(call equivalence_command,cfe_part)

# Sign-off's surviving mutants that no input can show, each applied to a
# scratch copy of rtl/ and its unit proved equal to the design's from reset
# (NUMBER:UNIT:CLOCKS:RESETS:HELD:FILES, lists joined by commas, HELD the
# inputs held at 0 or -)
MUTANT_PROOFS = 8:cfe_deskew_control:clk:rst_n:-:cfe_pkg.sv,cfe_deskew_control.sv

mutant-equivalence:
	@for entry in $(MUTANT_PROOFS); do \
	  set -- $$(echo $$entry | tr ':' ' '); \
	  folder=$$(realpath -m $(BUILD))/mutants/$$1; \
	  PYTHONDONTWRITEBYTECODE=1 python3 tb/mutants.py $$1 $$folder/rtl || exit 1; \
	  $(call layout_flow,cfe_part,MUTANT_DIR=$$folder MUTANT_RTL=$$folder/rtl MUTANT_TOP=$$2 \
	    MUTANT_CLOCKS="$$(echo $$3 | tr , ' ')" MUTANT_RESETS="$$(echo $$4 | tr , ' ')" \
	    MUTANT_CONSTANTS="$$(echo $$5 | tr , ' ' | tr -d -)" MUTANT_FILES="$$(echo $$6 | tr , ' ')" \
	    do-mutant-eqcheck) || exit 1; \
	done

# Sign-off's early checks: the partition's DEF after global placement, and
# the top's synthesized netlist, which CI does not place
early: $(BUILD)/cfe_part/global_place.done $(BUILD)/cfe_top/synth.done
	$(SIGNOFF) run signoff/cfe_part.toml --early $(call results,cfe_part)/3_3_place_gp.def
	$(SIGNOFF) run signoff/cfe_top.toml --early $(call results,cfe_top)/1_2_yosys.v

# Floorplan and scan targets on the placed partition after global
# placement (and on a placed top), and the same check seen to fail on a
# partition with planted faults, each of which it must name
check-floorplan: $(BUILD)/cfe_part/global_place.done
	$(call layout_flow,cfe_part,CHECK_DEF=$(CURDIR)/$(call results,cfe_part)/3_3_place_gp.def do-check-floorplan)

check-floorplan-top: $(BUILD)/cfe_top/place.done
	$(call layout_flow,cfe_top,CHECK_DEF=$(CURDIR)/$(call results,cfe_top)/3_place.def do-check-floorplan)

CONFIG_bad_floorplan = tests/cases/bad_floorplan/config.mk
check-floorplan-bad:
	@mkdir -p $(BUILD)/bad_floorplan
	@if $(call layout_flow,bad_floorplan,CHECK_DEF=$(CURDIR)/tests/cases/bad_floorplan/placed.def do-check-floorplan) \
	  > $(BUILD)/bad_floorplan/check.log 2>&1; then \
	  echo "the floorplan check passed tests/cases/bad_floorplan"; exit 1; fi
	@while read -r fault; do \
	  grep -F "FAIL" $(BUILD)/bad_floorplan/check.log | grep -qF "$$fault" \
	    || { echo "the floorplan check missed: $$fault"; exit 1; }; \
	done < tests/cases/bad_floorplan/expected.txt
	@echo "the floorplan check fails tests/cases/bad_floorplan on each of its $$(wc -l < tests/cases/bad_floorplan/expected.txt) planted faults"

# The ECO's routing stop, run alone on the routed top and on two copies of
# it, one with a net cut open and one with a short between two nets. It
# must pass the first and stop on each copy, naming every planted net.
ECO_BAD_CASES = eco_open eco_short
$(foreach case,$(ECO_BAD_CASES),$(eval CONFIG_layout_checks/bad_$(case) = flow/cfe_top/config.mk))

define eco_bad_case
	@$(call layout_check,bad_$1,do-bad-case,SOURCE_DB=$(CURDIR)/$(call results,cfe_top)/5_route.odb CASE_SCRIPT=$(CURDIR)/tests/layout/$1.tcl)
	@test -s $(CHECKS)/bad_$1/results/bad.faults || { echo "tests/layout/$1.tcl named no planted net"; exit 1; }
	@if $(call layout_check,bad_$1,ECO_CHECK_STAGE=bad do-eco-check) > $(CHECKS)/bad_$1/check.log 2>&1; then \
	  cat $(CHECKS)/bad_$1/check.log; echo "the ECO's routing stop passed tests/layout/$1"; exit 1; fi
	@while read -r net; do \
	  grep -F "ECO: routing left" $(CHECKS)/bad_$1/check.log | grep -qF -- "$$net" \
	    || { cat $(CHECKS)/bad_$1/check.log; echo "the ECO's routing stop did not name $$net"; exit 1; }; \
	done < $(CHECKS)/bad_$1/results/bad.faults
	@grep -F "ECO: routing left" $(CHECKS)/bad_$1/check.log
endef

.PHONY: eco-bad
eco-bad: $(BUILD)/cfe_top/eco.done
	@$(call layout_flow,cfe_top,-f $(CURDIR)/scripts/layout/flow.mk do-eco-check)
	$(call eco_bad_case,eco_open)
	$(call eco_bad_case,eco_short)
	@echo "the ECO's routing stop passes the routed top and stops on each of its $(words $(ECO_BAD_CASES)) bad copies, naming the planted nets"

# One or more of the layout flow's own targets on a level, without the
# digests, for work on a single stage:
#   make flow LEVEL=cfe_part FLOW_TARGETS=do-cts
LEVEL ?= cfe_part
flow:
	$(call layout_flow,$(LEVEL),$(FLOW_TARGETS))

# global-route congestion of a placed level
congestion-%: $(BUILD)/%/place.done
	$(call layout_flow,$*,do-congestion)

# layout pictures
doc/images/%_placed.png: $(BUILD)/%/place.done
	@mkdir -p $(@D)
	$(call layout_flow,$*,IMAGE_FILE=$(CURDIR)/$@ do-image)

doc/images/%_routed.png: $(BUILD)/%/final.done
	@mkdir -p $(@D)
	$(call layout_flow,$*,IMAGE_STAGE=6_final IMAGE_FILE=$(CURDIR)/$@ do-image)

doc/images/%_congestion.png: $(BUILD)/%/place.done
	@mkdir -p $(@D)
	$(call layout_flow,$*,do-congestion)
	$(call layout_flow,$*,IMAGE_FILE=$(CURDIR)/$@ do-congestion-image)

# CI: every step runs, and the last line counts them
CI_STEPS = tools-present ci-bench cfe_part-global_place equivalence early check-floorplan check-floorplan-bad \
  coverage coverage-bad bench-bad depth8 depth24 model-selftest-bad assertions assertions-bad mutant-equivalence \
  cfe_part-final gate-icg gate-scan-part gate-x-part gate-icg-bad gate-scan-bad gate-x-bad \
  timing-lanes-part timing-core-clock-part timing-lanes-part-bad timing-core-clock-part-bad \
  layout-utilization-cfe_part layout-vt-cfe_part layout-ir-measure-cfe_part \
  layout-utilization-bad layout-vt-bad layout-ir-bad layout-unreadable-bad \
  layout-buffers-cfe_part layout-buffers-bad pin-order-bad handoff-bad ci-pending-bad

# Steps that fail under a row of the pending list, each as STEP:KEY:TEXT,
# where TEXT (a + for each space) starts every FAIL line that the row
# allows. While the row stands, such a step must run its check to the end
# and fail on those lines alone. Without the row it is an ordinary step.
CI_PENDING =
LISTED_MISS = python3 scripts/ci/listed_miss.py

ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  key=; text=; \
	  for entry in $(CI_PENDING); do \
	    if [ "$${entry%%:*}" = $$step ]; then rest=$${entry#*:}; key=$${rest%%:*}; text=$$(echo "$${rest#*:}" | tr + ' '); fi; \
	  done; \
	  if [ -n "$$key" ] && grep -q "^$$key[[:space:]]" $(SIGNOFF_PENDING); then \
	    $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; status=$$?; \
	    cat $(BUILD)/ci/$$step.log; \
	    if $(LISTED_MISS) --step $$step --key $$key --text "$$text" --status $$status --log $(BUILD)/ci/$$step.log; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	  elif $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The judgement of a pending step, seen to refuse a step that passed, one
# that failed on another rule too and one that stopped before its count
LISTED_CASES = tests/cases/listed_miss
ci-pending-bad:
	@$(LISTED_MISS) --step good --key row --text "utilization " --status 1 --log $(LISTED_CASES)/listed.log
	@for case in passed:0:listed other:1:other cut:1:cut; do \
	  name=$${case%%:*}; rest=$${case#*:}; status=$${rest%%:*}; log=$(LISTED_CASES)/$${rest#*:}.log; \
	  if $(LISTED_MISS) --step $$name --key row --text "utilization " --status $$status --log $$log; then \
	    echo "the pending step judgement took the $$name case as listed"; exit 1; fi; \
	done
	@echo "the pending step judgement refuses each of its 3 bad cases"

ci-bench:
	$(SIGNOFF) run signoff/cfe_top.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/ci-bench

clean:
	rm -rf $(BUILD)/cfe_part $(BUILD)/cfe_top

FORCE:
