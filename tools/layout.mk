# Targets added to the layout flow's own make, which sets the variables used here

SYNTH_EFFORT ?= high
comma := ,
space := $(eval) $(eval)

.PHONY: do-gatesyn
do-gatesyn:
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	rm -rf $(RESULTS_DIR)/stages $(RESULTS_DIR)/1_*
	SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" \
	SYNTH_LEFS="$(ADDITIONAL_LEFS)" \
	SYNTH_DONT_USE="$(filter-out ICG*,$(DONT_USE_CELLS))" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	SYNTH_EFFORT="$(SYNTH_EFFORT)" \
	SDC_HELPER_DIR="$(SDC_HELPER_DIR)" \
	$(GATESYN) --run-record $(REPORTS_DIR)/synth_run.json \
	  $(TOOLS_DIR)/synth.tcl > $(LOG_DIR)/1_1_gatesyn.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/1_1_gatesyn.log; exit 1; }
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc

# DEF beside each saved database, for OpenROAD pictures and the sign-off command
.PHONY: do-floorplan-def do-place-def do-global-place-def
do-floorplan-def:
	ODB_FILE=$(RESULTS_DIR)/2_floorplan.odb DEF_FILE=$(RESULTS_DIR)/2_floorplan.def \
	  $(OPENROAD_CMD) $(SCRIPTS_DIR)/write_def.tcl > $(LOG_DIR)/2_floorplan_def.log 2>&1
do-place-def:
	ODB_FILE=$(RESULTS_DIR)/3_place.odb DEF_FILE=$(RESULTS_DIR)/3_place.def \
	  $(OPENROAD_CMD) $(SCRIPTS_DIR)/write_def.tcl > $(LOG_DIR)/3_place_def.log 2>&1
do-global-place-def:
	ODB_FILE=$(RESULTS_DIR)/3_3_place_gp.odb DEF_FILE=$(RESULTS_DIR)/3_3_place_gp.def \
	  $(OPENROAD_CMD) $(SCRIPTS_DIR)/write_def.tcl > $(LOG_DIR)/3_3_place_gp_def.log 2>&1

# Hold repair in scan shift of a saved step (SHIFT_STAGE, 4_1_cts after the
# tree), by laypnr, on the shift constraints read as after the tree
.PHONY: do-shift-hold
do-shift-hold:
	printf 'set ::clock_tree_built 1\nsource %s\n' $(SHIFT_SDC_FILE) > $(RESULTS_DIR)/shift_mode.sdc
	SHIFT_STAGE=$(SHIFT_STAGE) $(OPENROAD_CMD) $(FLOW_DIR)/shift_hold.tcl > $(LOG_DIR)/$(SHIFT_STAGE)_shift_hold.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(SHIFT_STAGE)_shift_hold.log; exit 1; }
	cat $(REPORTS_DIR)/$(SHIFT_STAGE)_shift_hold.txt

# Clock figures of a stage against the clock targets, by laypnr, in one
# session for each corner (reports/clock_targets_STAGE_CORNER.txt)
.PHONY: do-clock-targets
do-clock-targets:
	sed 's/ -library [^ ]*//' $(RESULTS_DIR)/$(CLOCK_STAGE).sdc > $(RESULTS_DIR)/$(CLOCK_STAGE)_targets.sdc
	for corner in $(CORNERS); do \
	  CORNERS=$$corner CLOCK_STAGE=$(CLOCK_STAGE) $(OPENROAD_CMD) $(FLOW_DIR)/$(DESIGN_NAME)/clock_targets.tcl \
	    > $(LOG_DIR)/clock_targets_$(CLOCK_STAGE)_$$corner.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/clock_targets_$(CLOCK_STAGE)_$$corner.log; exit 1; }; \
	  cat $(REPORTS_DIR)/clock_targets_$(CLOCK_STAGE)_$$corner.txt; \
	done

# LEF and one Liberty view per corner, each corner in a session of its own
.PHONY: do-partition-views
do-partition-views:
	grep -v '^set_driving_cell' $(RESULTS_DIR)/$(ABSTRACT_SOURCE).sdc > $(RESULTS_DIR)/views.sdc
	for corner in slow typical fast; do \
	  CORNERS=$$corner $(OPENROAD_CMD) $(FLOW_DIR)/write_views.tcl > $(LOG_DIR)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/views_$$corner.log; exit 1; }; \
	done

# layout picture of a saved database's DEF, drawn by OpenROAD since laypnr draws none
IMAGE_STAGE ?= 3_place

.PHONY: do-image
do-image:
	DEF_FILE=$(RESULTS_DIR)/$(IMAGE_STAGE).def IMAGE_FILE=$(IMAGE_FILE) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/save_image.tcl \
	  > $(LOG_DIR)/image.log 2>&1 || { tail -20 $(LOG_DIR)/image.log; exit 1; }

# Equivalence of the scan-stitched netlist after global placement against
# the RTL. eqcheck refuses paths through links and inputs in its working
# folder, so it runs in the real folder with its inputs in in/. The scan
# outputs leave both sides and scan_en is held at 0, and with several
# clocks the glitch and crossing rules are off.
EQCHECK_DIR = $(RESULTS_DIR)/eqcheck
EQCHECK_STAGE ?= 3_3_place_gp
EQCHECK_BUDGET ?= 1200

.PHONY: do-eqcheck
do-eqcheck:
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.found -o $(EQCHECK_DIR)/in/ref.v \
	  $(VERILOG_FILES) > $(LOG_DIR)/eqcheck_ref.log 2>&1 || { tail -20 $(LOG_DIR)/eqcheck_ref.log; exit 1; }
	ODB_FILE=$(RESULTS_DIR)/$(EQCHECK_STAGE).odb VERILOG_FILE=$(EQCHECK_DIR)/placed.v \
	  REMOVE_CELLS="$(REMOVE_CELLS_FOR_LEC)" $(OPENROAD_CMD) $(FLOW_DIR)/write_netlist.tcl > $(LOG_DIR)/eqcheck_netlist.log 2>&1
	$(PYTHON_EXE) $(TOOLS_DIR)/drop_ports.py $(EQCHECK_DIR)/placed.v $(EQCHECK_DIR)/in/net.v scan_out
	cp -r $(RESULTS_DIR)/stages $(EQCHECK_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_NAME)|' -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(SLOW_LIB_FILES))))|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(CLOCK_PORTS))))|" \
	  -e "s|@RESETS@|$$(echo $(RESET_PORTS) | tr ' ' , | sed 's/,/: 0, /g; s/$$/: 0/')|" \
	  -e 's|@BUDGET@|$(EQCHECK_BUDGET)|' -e 's|@THREADS@|$(NUM_CORES)|' \
	  $(TOOLS_DIR)/eqcheck.yaml.in > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; exit 1; }
	tail -5 $(EQCHECK_DIR)/run.log

# Equivalence of one RTL unit with a mutant in it (MUTANT_RTL, a scratch copy
# of rtl/) against the same unit of rtl/, both from their reset. gatesyn
# writes the design's unit as the reference and synthesizes the mutated one,
# and eqcheck compares them with the job eqcheck_mutant.yaml.in in
# MUTANT_DIR, which must be a real folder. MUTANT_CONSTANTS are inputs held
# at 0, such as scan_en.
MUTANT_BUDGET ?= 1800

.PHONY: do-mutant-eqcheck
do-mutant-eqcheck:
	rm -rf $(MUTANT_DIR)/in $(MUTANT_DIR)/eqcheck.log $(MUTANT_DIR)/report.json
	mkdir -p $(MUTANT_DIR)/in
	$(GATESYN) ref --top $(MUTANT_TOP) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) -o $(MUTANT_DIR)/in/ref.v \
	  $(addprefix $(PROJECT_DIR)/rtl/,$(MUTANT_FILES)) > $(MUTANT_DIR)/ref.log 2>&1 || { tail -20 $(MUTANT_DIR)/ref.log; exit 1; }
	$(GATESYN) --top $(MUTANT_TOP) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) --same-polarity \
	  $(foreach cell,$(filter-out ICG*,$(DONT_USE_CELLS)),--dont-use '$(cell)') --stages $(MUTANT_DIR)/in/stages \
	  -o $(MUTANT_DIR)/in/net.v $(addprefix $(MUTANT_RTL)/,$(MUTANT_FILES)) > $(MUTANT_DIR)/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_DIR)/synth.log; exit 1; }
	sed -e 's|@TOP@|$(MUTANT_TOP)|' -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(SLOW_LIB_FILES))))|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(MUTANT_CLOCKS))))|" \
	  -e "s|@RESETS@|$$(echo $(MUTANT_RESETS) | tr ' ' , | sed 's/,/: 0, /g; s/$$/: 0/')|" \
	  -e "s|@CONSTANTS@|$(subst $(space),$(comma)$(space),$(patsubst %,%: 0,$(strip $(MUTANT_CONSTANTS))))|" \
	  -e 's|@BUDGET@|$(MUTANT_BUDGET)|' -e 's|@THREADS@|$(NUM_CORES)|' \
	  $(TOOLS_DIR)/eqcheck_mutant.yaml.in > $(MUTANT_DIR)/job.yaml
	cd $(MUTANT_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	tail -1 $(MUTANT_DIR)/run.log

# floorplan and scan check of a placed level, by OpenROAD
.PHONY: do-check-floorplan
do-check-floorplan:
	CHECK_DEF=$(CHECK_DEF) $(OPENROAD) -no_init -no_splash -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

# Global-route congestion of the placed database: the router's own summary
# of demand and overflow by layer, taken from its log.
.PHONY: do-congestion
do-congestion:
	$(OPENROAD_CMD) $(FLOW_DIR)/report_congestion.tcl > $(LOG_DIR)/placed_congestion.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/placed_congestion.log; exit 1; }
	sed -n '/Final congestion report/,/^Total/p' $(LOG_DIR)/placed_congestion.log > $(REPORTS_DIR)/placed_congestion.txt
	grep -E 'GRT-9011|GRT-0018' $(LOG_DIR)/placed_congestion.log >> $(REPORTS_DIR)/placed_congestion.txt
	cat $(REPORTS_DIR)/placed_congestion.txt

# Picture of the global route's east-west wires over the placed level, and
# their count at each cut of the top strip, both drawn by KLayout's Python
.PHONY: do-congestion-image
do-congestion-image:
	$(PYTHON_EXE) $(FLOW_DIR)/congestion_map.py $(RESULTS_DIR)/3_place.def $(REPORTS_DIR)/placed_routes.txt \
	  $(IMAGE_FILE) $(ADDITIONAL_LEFS) > $(REPORTS_DIR)/placed_cuts.txt

# ECO of the routed top, by laypnr: the shift figures and hold ends in a
# session for each corner, the edits on the func constraints with the
# routing, and the shift figures again for each corner. It writes the
# 5_route.odb and .sdc of the final stage.
ECO_TCL ?= $(FLOW_DIR)/$(DESIGN_NAME)/eco.tcl

.PHONY: do-eco
do-eco:
	rm -f $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.sdc $(REPORTS_DIR)/5_4_eco.txt $(RESULTS_DIR)/5_4_eco_shift_ends_*.tcl
	printf 'set ::clock_tree_built 1\nsource %s\n' $(SHIFT_SDC_FILE) > $(RESULTS_DIR)/5_4_eco_shift.sdc
	first=1; for corner in $(CORNERS); do \
	  CORNERS=$$corner ECO_FIRST=$$first ECO_MODE=shift ECO_STEP=before ECO_STAGE=5_3_fillcell $(TIME_CMD) $(OPENROAD_CMD) -no_splash $(ECO_TCL) \
	    > $(LOG_DIR)/5_4_eco_shift_before_$$corner.log 2>&1 || { tail -30 $(LOG_DIR)/5_4_eco_shift_before_$$corner.log; exit 1; }; \
	  first=0; \
	done
	ECO_MODE=func $(TIME_CMD) $(OPENROAD_CMD) -no_splash $(ECO_TCL) \
	  > $(LOG_DIR)/5_4_eco.log 2>&1 || { tail -30 $(LOG_DIR)/5_4_eco.log; exit 1; }
	for corner in $(CORNERS); do \
	  CORNERS=$$corner ECO_MODE=shift ECO_STEP=after ECO_STAGE=5_route $(TIME_CMD) $(OPENROAD_CMD) -no_splash $(ECO_TCL) \
	    > $(LOG_DIR)/5_4_eco_shift_after_$$corner.log 2>&1 || { tail -30 $(LOG_DIR)/5_4_eco_shift_after_$$corner.log; exit 1; }; \
	done
	cat $(REPORTS_DIR)/5_4_eco.txt
