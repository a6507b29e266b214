# Timing checks beside sign-off, on the routed levels

include tools/timing.mk

TIMING = $(BUILD)/timing
TIMING_SCRIPTS = scripts/timing
TIMING_TARGETS = constraints/cfe_clock_targets.tcl
TIMING_PARTS = 0 1 2 3 4 5 6 7

.PHONY: timing timing-flat timing-lanes timing-lanes-part timing-core-clock timing-core-clock-part \
  timing-capture timing-capture-bad timing-parasitics timing-flat-bad timing-lanes-bad timing-lanes-part-bad timing-core-clock-bad timing-core-clock-part-bad
timing: timing-flat timing-lanes timing-core-clock timing-capture

# routed inputs
# The flow's own netlist and SPEF are taken where it wrote them. Otherwise
# 'make timing-parasitics' writes both from a saved stage into
# $(TIMING)/views, and the variables below can name them.
TIMING_PART_DB ?= $(call results,cfe_part)/6_final.odb
TIMING_PART_NETLIST ?= $(call results,cfe_part)/6_final.v
TIMING_PART_SPEF ?= $(call results,cfe_part)/6_final.spef
TIMING_TOP_NETLIST ?= $(call final_results,cfe_top)/6_final.v
TIMING_TOP_SPEF ?= $(call final_results,cfe_top)/6_final.spef

# Library settings come from the layout flow's platform, one corner a
# session. The flat design reads the partition's netlist, not its views.
timing_flow_setting = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$1/config.mk print-$2 2>/dev/null | sed -n 's/^$2: //p')
timing_corner_libs = $(filter-out %/cfe_part_$2.lib,$(call timing_flow_setting,$1,$(if $(filter slow,$2),SLOW,FAST)_LIB_FILES))

timing_part_spef = $(if $(filter none,$1),none,{} $1)
timing_flat_spef = $(if $(filter none,$(TIMING_TOP_SPEF)),,{} $(TIMING_TOP_SPEF)) $(foreach part,$(TIMING_PARTS),u_part$(part) $(if $(filter $(part),$(TIMING_BAD_PART)),$(TIMING_BAD_SPEF),$(TIMING_PART_SPEF)))

# One session writes one report. A session that stops before its report
# leaves a FAIL line naming its log, so a crash never reads as a pass. The
# tool's error lines and its warnings on the constraints are added to the
# report, since the script only sees error codes and never sees warnings.
define timing_run
	@mkdir -p $(@D)
	@rm -f $@
	@$1 TIMING_TARGETS=$(TIMING_TARGETS) TIMING_REPORT=$@ \
	  $(call timing_session,$(TIMING_SCRIPTS)/$2,$(@:.txt=.log)) || true
	@test -f $@ || echo "FAIL could not complete, see $(@:.txt=.log)" > $@
	@grep -h -E '^\[ERROR|^\[WARNING.*\.sdc' $(@:.txt=.log) >> $@ || true
endef

timing_part_settings = TIMING_SCOPE=part TIMING_TOP=cfe_part TIMING_CORNER=$1 \
  TIMING_LIBS="$(call timing_corner_libs,cfe_part,$1)" TIMING_DB=$(TIMING_PART_DB) TIMING_SPEF="$(call timing_part_spef,$(TIMING_PART_SPEF))" \
  TIMING_RC=$(call timing_flow_setting,cfe_part,SET_RC_TCL) TIMING_SDC=constraints/cfe_part.func.sdc

timing_flat_settings = TIMING_SCOPE=flat TIMING_TOP=cfe_top TIMING_CORNER=$1 \
  TIMING_LIBS="$(call timing_corner_libs,cfe_top,$1)" TIMING_NETLISTS="$(TIMING_TOP_NETLIST) $(TIMING_PART_NETLIST)" \
  TIMING_SPEF="$(timing_flat_spef)" TIMING_SDC=constraints/cfe_top.$(or $2,func).sdc \
  TIMING_PART_SDC=constraints/cfe_part.$(or $2,func).sdc TIMING_MODE=$(or $2,func)

# sessions
$(TIMING)/sessions/flat.%.txt: FORCE
	$(call timing_run,$(call timing_flat_settings,$(word 2,$(subst ., ,$*)),$(word 1,$(subst ., ,$*))),flat_timing.tcl)

# The capture-cycle report takes each register's domain from one
# functional session, and times the shift mode at both corners.
$(TIMING)/domains.txt: FORCE
	$(call timing_run,$(call timing_flat_settings,slow,func) TIMING_DOMAINS=$(TIMING)/domains.list,capture_domains.tcl)

$(TIMING)/sessions/capture.%.txt: $(TIMING)/domains.txt FORCE
	$(call timing_run,$(call timing_flat_settings,$*,shift) TIMING_DOMAINS=$(TIMING)/domains.list $(TIMING_CAPTURE_SDC),capture_paths.tcl)

$(TIMING)/sessions/lanes.%.txt: FORCE
	$(call timing_run,$(call timing_flat_settings,$*),lane_report.tcl)

$(TIMING)/sessions/lanes_part.%.txt: FORCE
	$(call timing_run,$(call timing_part_settings,$*),lane_report.tcl)

$(TIMING)/sessions/core_clock.%.txt: FORCE
	$(call timing_run,$(call timing_flat_settings,$*),core_clock.tcl)

$(TIMING)/sessions/core_clock_part.%.txt: FORCE
	$(call timing_run,$(call timing_part_settings,$*),core_clock.tcl)

# A check's report is its sessions' reports one after another, and it
# passes only if every session ends with 'result PASS'.
define timing_collect
	@cat $^ > $@.new && mv $@.new $@
	@grep -h -E '^(FAIL|result)' $^ || true
	@failed=$$(grep -L '^result PASS' $^ | wc -l); \
	  echo "$@: $$(($(words $^) - failed)) of $(words $^) sessions pass"; \
	  test $$failed -eq 0
endef

$(TIMING)/flat.txt: $(foreach mode,func shift,$(foreach corner,slow fast,$(TIMING)/sessions/flat.$(mode).$(corner).txt))
	$(timing_collect)

$(TIMING)/capture.txt: $(TIMING)/domains.txt $(TIMING)/sessions/capture.slow.txt $(TIMING)/sessions/capture.fast.txt
	$(timing_collect)

$(TIMING)/lanes.txt: $(TIMING)/sessions/lanes.slow.txt $(TIMING)/sessions/lanes.fast.txt
	$(timing_collect)

$(TIMING)/lanes_part.txt: $(TIMING)/sessions/lanes_part.slow.txt $(TIMING)/sessions/lanes_part.fast.txt
	$(timing_collect)

$(TIMING)/core_clock.txt: $(TIMING)/sessions/core_clock.slow.txt $(TIMING)/sessions/core_clock.fast.txt
	$(timing_collect)

$(TIMING)/core_clock_part.txt: $(TIMING)/sessions/core_clock_part.slow.txt $(TIMING)/sessions/core_clock_part.fast.txt
	$(timing_collect)

timing-flat: $(TIMING)/flat.txt
timing-capture: $(TIMING)/capture.txt
timing-lanes: $(TIMING)/lanes.txt
timing-lanes-part: $(TIMING)/lanes_part.txt
timing-core-clock: $(TIMING)/core_clock.txt
timing-core-clock-part: $(TIMING)/core_clock_part.txt

# netlist and SPEF of a saved stage, where the flow wrote none
# Another stage of the top can be timed flat before it is routed:
#   make timing-parasitics TIMING_VIEW_LEVELS=cfe_top TIMING_VIEW_STAGE=4_cts
#   make timing-flat TIMING_TOP_NETLIST=build/timing/views/cfe_top.4_cts.v \
#     TIMING_TOP_SPEF=build/timing/views/cfe_top.4_cts.spef
TIMING_VIEW_LEVELS ?= cfe_part cfe_top
TIMING_VIEW_STAGE ?= 6_final
timing-parasitics: $(foreach level,$(TIMING_VIEW_LEVELS),$(TIMING)/views/$(level).$(TIMING_VIEW_STAGE).spef)

$(TIMING)/views/%.$(TIMING_VIEW_STAGE).spef: $(BUILD)/%/results/$(TIMING_VIEW_STAGE).odb
	@mkdir -p $(@D)
	@TIMING_LIBS="$(call timing_corner_libs,$*,slow)" TIMING_DB=$< TIMING_RC=$(call timing_flow_setting,$*,SET_RC_TCL) \
	  TIMING_RCX_RULES=$(call timing_flow_setting,$*,RCX_RULES) TIMING_SPEF_OUT=$@ TIMING_NETLIST_OUT=$(@:.spef=.v) \
	  $(call timing_session,$(TIMING_SCRIPTS)/write_parasitics.tcl,$(@:.spef=.log)) \
	  || { tail -20 $(@:.spef=.log); exit 1; }
	@grep -h '^parasitics:' $(@:.spef=.log)

# Bad inputs
# Each check is seen to fail on parasitics that break it, made from the
# good SPEF by tests/timing/bad_spef.py, and on a SPEF cut short. A bad
# target passes only if the check fails with the line that names the fault.
TIMING_BAD = $(TIMING)/bad
timing_bad_spef = python3 tests/timing/bad_spef.py
timing_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
timing_expect_line = grep -q -E '$2' $1 || { echo "$1 lacks a line like: $2"; exit 1; }

$(TIMING_BAD)/part_cut.spef: $(TIMING_PART_SPEF)
	@mkdir -p $(@D)
	$(timing_bad_spef) cut $< $@

$(TIMING_BAD)/lane0_branch.spef: $(TIMING_PART_SPEF)
	@mkdir -p $(@D)
	$(timing_bad_spef) load $< $@ 'u_lane0\.u_capture\.[^:]*:CLK$$' 16

$(TIMING_BAD)/fec_share_clock.spef: $(TIMING_PART_SPEF)
	@mkdir -p $(@D)
	$(timing_bad_spef) load $< $@ 'u_fec_share\.[^:]*:CLK$$' 12

$(TIMING_BAD)/every_net_loaded.spef: $(TIMING_PART_SPEF)
	@mkdir -p $(@D)
	$(timing_bad_spef) load $< $@ '.' 3

# A lane line lists every lane that misses, as "lanes 0 (163.2), 6 (171.0)".
timing_lane_miss = ^FAIL $1 .*: lanes ([0-9]+ \([-0-9.]+\), )*$2 \(

# the capture branch of local lane 0 loaded
timing-lanes-part-bad: $(TIMING_BAD)/lane0_branch.spef $(TIMING_BAD)/part_cut.spef
	@$(timing_make) $(TIMING_BAD)/lanes_part/sessions/lanes_part.slow.txt TIMING=$(TIMING_BAD)/lanes_part TIMING_PART_SPEF=$(TIMING_BAD)/lane0_branch.spef
	@$(call timing_expect_line,$(TIMING_BAD)/lanes_part/sessions/lanes_part.slow.txt,$(call timing_lane_miss,capture branch at most,0))
	@$(call timing_expect_line,$(TIMING_BAD)/lanes_part/sessions/lanes_part.slow.txt,$(call timing_lane_miss,data-minus-clock spread,0))
	@$(call timing_expect_line,$(TIMING_BAD)/lanes_part/sessions/lanes_part.slow.txt,^result FAIL)
	@$(timing_make) $(TIMING_BAD)/lanes_part_cut/sessions/lanes_part.slow.txt TIMING=$(TIMING_BAD)/lanes_part_cut TIMING_PART_SPEF=$(TIMING_BAD)/part_cut.spef
	@$(call timing_expect_line,$(TIMING_BAD)/lanes_part_cut/sessions/lanes_part.slow.txt,^FAIL could not complete)
	@echo "the partition's lane report fails a loaded capture branch and a SPEF cut short"

# the same SPEF on u_part3, whose local lane 0 is chip lane 6
timing-lanes-bad: $(TIMING_BAD)/lane0_branch.spef $(TIMING_BAD)/part_cut.spef
	@$(timing_make) $(TIMING_BAD)/lanes/sessions/lanes.slow.txt TIMING=$(TIMING_BAD)/lanes TIMING_BAD_PART=3 TIMING_BAD_SPEF=$(TIMING_BAD)/lane0_branch.spef
	@$(call timing_expect_line,$(TIMING_BAD)/lanes/sessions/lanes.slow.txt,$(call timing_lane_miss,data-minus-clock spread,6))
	@$(call timing_expect_line,$(TIMING_BAD)/lanes/sessions/lanes.slow.txt,^result FAIL)
	@$(timing_make) $(TIMING_BAD)/lanes_cut/sessions/lanes.slow.txt TIMING=$(TIMING_BAD)/lanes_cut TIMING_BAD_PART=0 TIMING_BAD_SPEF=$(TIMING_BAD)/part_cut.spef
	@$(call timing_expect_line,$(TIMING_BAD)/lanes_cut/sessions/lanes.slow.txt,^FAIL could not complete)
	@echo "the flat lane report fails a loaded capture branch in u_part3 and a SPEF cut short"

# the core_clk leaves of u_fec_share loaded
timing-core-clock-part-bad: $(TIMING_BAD)/fec_share_clock.spef $(TIMING_BAD)/part_cut.spef
	@$(timing_make) $(TIMING_BAD)/core_part/sessions/core_clock_part.slow.txt TIMING=$(TIMING_BAD)/core_part TIMING_PART_SPEF=$(TIMING_BAD)/fec_share_clock.spef
	@$(call timing_expect_line,$(TIMING_BAD)/core_part/sessions/core_clock_part.slow.txt,^FAIL core_clk skew)
	@$(call timing_expect_line,$(TIMING_BAD)/core_part/sessions/core_clock_part.slow.txt,^result FAIL)
	@$(timing_make) $(TIMING_BAD)/core_part_cut/sessions/core_clock_part.slow.txt TIMING=$(TIMING_BAD)/core_part_cut TIMING_PART_SPEF=$(TIMING_BAD)/part_cut.spef
	@$(call timing_expect_line,$(TIMING_BAD)/core_part_cut/sessions/core_clock_part.slow.txt,^FAIL could not complete)
	@echo "the partition's core_clk check fails loaded leaves and a SPEF cut short"

# the same SPEF on u_part7
timing-core-clock-bad: $(TIMING_BAD)/fec_share_clock.spef $(TIMING_BAD)/part_cut.spef
	@$(timing_make) $(TIMING_BAD)/core/sessions/core_clock.slow.txt TIMING=$(TIMING_BAD)/core TIMING_BAD_PART=7 TIMING_BAD_SPEF=$(TIMING_BAD)/fec_share_clock.spef
	@$(call timing_expect_line,$(TIMING_BAD)/core/sessions/core_clock.slow.txt,^FAIL core_clk skew)
	@$(call timing_expect_line,$(TIMING_BAD)/core/sessions/core_clock.slow.txt,^result FAIL)
	@$(timing_make) $(TIMING_BAD)/core_cut/sessions/core_clock.slow.txt TIMING=$(TIMING_BAD)/core_cut TIMING_BAD_PART=0 TIMING_BAD_SPEF=$(TIMING_BAD)/part_cut.spef
	@$(call timing_expect_line,$(TIMING_BAD)/core_cut/sessions/core_clock.slow.txt,^FAIL could not complete)
	@echo "the flat core_clk check fails loaded leaves in u_part7 and a SPEF cut short"

# The shift constraints with 6 ns of hold margin, more than the tester's
# window leaves any path, so every class of the capture report misses.
TIMING_CAPTURE_SDC ?=
$(TIMING_BAD)/capture_margin.sdc: constraints/cfe_top.shift.sdc
	@mkdir -p $(@D)
	@cp $< $@
	@echo 'set_clock_uncertainty -hold 6000 [get_clocks scan_clk]' >> $@

timing-capture-bad: $(TIMING_BAD)/capture_margin.sdc
	@$(timing_make) $(TIMING_BAD)/capture/sessions/capture.fast.txt TIMING=$(TIMING_BAD)/capture TIMING_CAPTURE_SDC=TIMING_SDC=$(TIMING_BAD)/capture_margin.sdc
	@$(call timing_expect_line,$(TIMING_BAD)/capture/sessions/capture.fast.txt,^FAIL scan enables of scan flops, hold)
	@$(call timing_expect_line,$(TIMING_BAD)/capture/sessions/capture.fast.txt,^FAIL test enables of clock gates, hold)
	@$(call timing_expect_line,$(TIMING_BAD)/capture/sessions/capture.fast.txt,^FAIL functional inputs, core_clk to lane, hold)
	@$(call timing_expect_line,$(TIMING_BAD)/capture/sessions/capture.fast.txt,^result FAIL)
	@echo "the capture-cycle report fails every class with 6 ns of hold margin"

# every wire of u_part3 at three times its resistance and capacitance
timing-flat-bad: $(TIMING_BAD)/every_net_loaded.spef $(TIMING_BAD)/part_cut.spef
	@$(timing_make) $(TIMING_BAD)/flat/sessions/flat.func.slow.txt TIMING=$(TIMING_BAD)/flat TIMING_BAD_PART=3 TIMING_BAD_SPEF=$(TIMING_BAD)/every_net_loaded.spef
	@$(call timing_expect_line,$(TIMING_BAD)/flat/sessions/flat.func.slow.txt,^FAIL setup WNS)
	@$(call timing_expect_line,$(TIMING_BAD)/flat/sessions/flat.func.slow.txt,^FAIL setup inside u_part3:)
	@$(call timing_expect_line,$(TIMING_BAD)/flat/sessions/flat.func.slow.txt,^PASS setup inside u_part2:)
	@$(call timing_expect_line,$(TIMING_BAD)/flat/sessions/flat.func.slow.txt,^result FAIL)
	@$(timing_make) $(TIMING_BAD)/flat_cut/sessions/flat.func.slow.txt TIMING=$(TIMING_BAD)/flat_cut TIMING_BAD_PART=0 TIMING_BAD_SPEF=$(TIMING_BAD)/part_cut.spef
	@$(call timing_expect_line,$(TIMING_BAD)/flat_cut/sessions/flat.func.slow.txt,^FAIL could not complete)
	@echo "flat timing fails a partition instance with loaded wires and a SPEF cut short"
