# Tool commands behind the project Makefile's stages

FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff

# the four-state simulator, for the bench's own runs beside sign-off's Verilator
SIM_CMD ?= poppy sim
THREADS ?= 8

# layout flow of one level: $(call layout_flow,LEVEL,TARGETS)
layout_flow = $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/layout.mk \
  DESIGN_CONFIG=$(CURDIR)/$(or $(CONFIG_$1),flow/$1/config.mk) \
  OPENROAD_EXE=$(LAYPNR) GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) OPENROAD=$(OPENROAD) NUM_CORES=$(THREADS) \
  TOOLS_DIR=$(CURDIR)/tools \
  WORK_HOME=$(CURDIR)/$(BUILD)/$1 \
  RESULTS_DIR=$(CURDIR)/$(BUILD)/$1/results \
  REPORTS_DIR=$(CURDIR)/$(BUILD)/$1/reports \
  LOG_DIR=$(CURDIR)/$(BUILD)/$1/logs \
  OBJECTS_DIR=$(CURDIR)/$(BUILD)/$1/objects \
  $2

# stage commands: $(call STAGE_command,LEVEL)
# On a level with an ECO stage the route stage ends at the fill cells, and
# the ECO writes the 5_route.odb and .sdc that the final stage reads.
synth_command = $(call layout_flow,$1,do-gatesyn do-1_synth)
floorplan_command = $(call layout_flow,$1,do-floorplan do-floorplan-def)
place_command = $(call layout_flow,$1,do-place do-place-def)
cts_command = $(call layout_flow,$1,do-4_1_cts SHIFT_STAGE=4_1_cts do-shift-hold do-4_cts $(call clock_targets,$1,4_cts))
route_command = $(call layout_flow,$1,$(if $(filter $(ECO_LEVELS),$1),do-5_1_grt do-5_2_route do-5_3_fillcell,do-route))
eco_command = $(call layout_flow,$1,do-eco)
final_command = $(call layout_flow,$1,do-final do-gds $(call clock_targets,$1,6_final))
views_command = $(call layout_flow,$1,do-partition-views)
global_place_command = $(call layout_flow,$1,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-global-place-def)

# clock figures of a stage, for a level that has a clock_targets.tcl
clock_targets = $(if $(wildcard flow/$1/clock_targets.tcl),CLOCK_STAGE=$2 do-clock-targets)

# equivalence of a level's netlist after global placement against its RTL
equivalence_command = $(call layout_flow,$1,do-eqcheck)

# the tools that the build calls, checked before CI starts
.PHONY: tools-present
tools-present:
	@for command in $(GATESYN) $(LAYPNR) $(EQCHECK) $(OPENROAD) $(SIGNOFF) verilator; do \
	  command -v $$command > /dev/null || { echo "the build needs $$command, which is not installed"; exit 1; }; \
	done
