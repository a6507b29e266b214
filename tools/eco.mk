# Tool commands of the sequencer disarm ECO, for eco/eco.mk

# The layout flow on the top's settings, in a folder of the ECO's own
# (ECO_DIR/$1), with the ECO's targets of eco_layout.mk added.
eco_flow = $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/layout.mk -f $(CURDIR)/tools/eco_layout.mk \
  DESIGN_CONFIG=$(CURDIR)/flow/cfe_top/config.mk \
  OPENROAD_EXE=$(LAYPNR) GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) OPENROAD=$(OPENROAD) NUM_CORES=$(ECO_THREADS) \
  TOOLS_DIR=$(CURDIR)/tools \
  WORK_HOME=$(CURDIR)/$(ECO_DIR)/$1 \
  RESULTS_DIR=$(CURDIR)/$(ECO_DIR)/$1/results \
  REPORTS_DIR=$(CURDIR)/$(ECO_DIR)/$1/reports \
  LOG_DIR=$(CURDIR)/$(ECO_DIR)/$1/logs \
  OBJECTS_DIR=$(CURDIR)/$(ECO_DIR)/$1/objects \
  PARTITION_VIEWS=$(abspath $(ECO_PART_VIEWS)) \
  $2

# One module alone, without the partition's views: $(call eco_module,FOLDER,MODULE,CLOCK,RESET,TARGETS)
eco_module = $(call eco_flow,$1,DESIGN_NAME=$2 CLOCK_PORTS=$3 RESET_PORTS=$4 SYNTH_BLACKBOXES= \
  ADDITIONAL_LEFS= ADDITIONAL_SLOW_LIBS= ADDITIONAL_FAST_LIBS= ADDITIONAL_TYPICAL_LIBS= $5)

# synthesis of a module by the project's script: FOLDER, MODULE, CLOCK, RESET, SOURCES, SDC
eco_module_synth_command = $(call eco_module,$1,$2,$3,$4,VERILOG_FILES="$5" SDC_FILE=$6 do-gatesyn)

# Equivalence of the module's netlist in FOLDER against RTL: FOLDER, MODULE,
# CLOCK, RESET, RTL SOURCES, REGISTERS, JOB. Equivalent with no registers
# given, else different at exactly those registers.
eco_module_equivalence_command = $(call eco_module,$1,$2,$3,$4,ECO_GOLDEN_FILES="$5" ECO_DIFFERENCES="$6" \
  ECO_EQUIVALENCE=$7 do-eco-equivalence)

# the disarm edit on the routed top in FOLDER, then the final stage there
eco_disarm_command = $(call eco_flow,$1,ECO_BASE_STAGE=5_route_base do-eco-base-def do-eco-disarm)
eco_final_command = $(call eco_flow,$1,do-final do-gds)

# the patched top, synthesized by the project's script
eco_top_synth_command = $(call eco_flow,$1,VERILOG_FILES="$2" do-gatesyn)
