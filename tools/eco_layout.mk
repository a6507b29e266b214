# Targets of the sequencer disarm ECO added to the layout flow's own make

# Equivalence of the synthesized netlist (1_2_yosys.v) against RTL
# (ECO_GOLDEN_FILES). The job either proves them equivalent or must find
# them different at exactly the registers of ECO_DIFFERENCES, with no
# point left undecided; eco_differences.py gives the verdict.
ECO_EQUIVALENCE ?= equivalence
ECO_EQ_DIR = $(RESULTS_DIR)/$(ECO_EQUIVALENCE)
ECO_EQ_BUDGET ?= 600

.PHONY: do-eco-equivalence
do-eco-equivalence:
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	$(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  --findings $(ECO_EQ_DIR)/in/ref.found -o $(ECO_EQ_DIR)/in/ref.v \
	  $(ECO_GOLDEN_FILES) > $(LOG_DIR)/$(ECO_EQUIVALENCE)_ref.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(ECO_EQUIVALENCE)_ref.log; exit 1; }
	cp $(RESULTS_DIR)/1_2_yosys.v $(ECO_EQ_DIR)/in/net.v
	cp -r $(RESULTS_DIR)/stages $(ECO_EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_NAME)|' -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(SLOW_LIB_FILES))))|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(CLOCK_PORTS))))|" \
	  -e "s|@RESETS@|$$(echo $(RESET_PORTS) | tr ' ' , | sed 's/,/: 0, /g; s/$$/: 0/')|" \
	  -e 's|@BUDGET@|$(ECO_EQ_BUDGET)|' -e 's|@THREADS@|$(NUM_CORES)|' \
	  $(TOOLS_DIR)/eco_eqcheck.yaml.in > $(ECO_EQ_DIR)/job.yaml
	cd $$(realpath $(ECO_EQ_DIR)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	tail -1 $(ECO_EQ_DIR)/run.log
	$(PYTHON_EXE) $(TOOLS_DIR)/eco_differences.py $(ECO_EQ_DIR)/report.json $$(cat $(ECO_EQ_DIR)/exit_code) \
	  $(ECO_DIFFERENCES) | tee $(ECO_EQ_DIR)/verdict.txt; exit $${PIPESTATUS[0]}

# The disarm edit on a routed top (ECO_BASE_STAGE.odb and .sdc), by laypnr.
# It writes the 5_route.odb and .sdc that the final stage reads.
.PHONY: do-eco-disarm
do-eco-disarm:
	mkdir -p $(REPORTS_DIR) $(LOG_DIR) $(OBJECTS_DIR)
	rm -f $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.sdc
	ECO_BASE_STAGE=$(ECO_BASE_STAGE) $(TIME_CMD) $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/eco/disarm.tcl \
	  > $(LOG_DIR)/5_5_disarm.log 2>&1 || { tail -30 $(LOG_DIR)/5_5_disarm.log; exit 1; }
	cat $(REPORTS_DIR)/5_5_disarm.txt

# DEF of the base database, the start of the ECO's frozen checks
.PHONY: do-eco-base-def
do-eco-base-def:
	mkdir -p $(LOG_DIR)
	ODB_FILE=$(RESULTS_DIR)/$(ECO_BASE_STAGE).odb DEF_FILE=$(RESULTS_DIR)/$(ECO_BASE_STAGE).def \
	  $(OPENROAD_CMD) $(SCRIPTS_DIR)/write_def.tcl > $(LOG_DIR)/$(ECO_BASE_STAGE)_def.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(ECO_BASE_STAGE)_def.log; exit 1; }
