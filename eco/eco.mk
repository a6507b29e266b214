# Sequencer disarm ECO: patched copies of the release and the bench runs on them

ECO_DIR = $(BUILD)/eco
ECO_PATCHES = eco/rtl.patch eco/bench.patch eco/faults/mark_ungated.patch
ECO_SOURCES = $(RTL) rtl/macros/fakeregfile_128x64.sv $(wildcard tb/*.sv) $(wildcard model/*.py)

# Three copies: the released RTL under the patched bench, the patched RTL, and the patched RTL
# with ctrl_arm taken out of the mark update alone. The last is the sign-off fault, whose patch
# names the file in the patched copy under build/eco.
ECO_COPIES = release patched mark_ungated
eco_patches_release = eco/bench.patch
eco_patches_patched = eco/rtl.patch eco/bench.patch
eco_patches_mark_ungated = $(eco_patches_patched)

ECO_BENCH_THREADS ?= 2
ECO_BENCH_TB = tb/cfe_tb_lane.sv tb/cfe_tb_ahb.sv tb/cfe_tb_export.sv tb/cfe_tb.sv

.PHONY: eco-copies eco-cases eco-bench

# The copies are made again when the content of the sources or patches changes.
$(ECO_DIR)/copies.inputs: FORCE
	$(call digest,$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO_DIR)/%/copy.done: $(ECO_DIR)/copies.inputs
	rm -rf $(@D)/src
	mkdir -p $(@D)/src
	cp -r rtl tb model $(@D)/src/
	rm -rf $(@D)/src/model/__pycache__
	for patch in $(eco_patches_$*); do patch -s -p1 -d $(@D)/src < $$patch || exit 1; done
	$(if $(filter mark_ungated,$*),patch -s -p5 -d $(@D)/src < eco/faults/mark_ungated.patch)
	touch $@

eco-copies: $(ECO_COPIES:%=$(ECO_DIR)/%/copy.done)

$(ECO_DIR)/cells.sv: $(BENCH_DIR)/cells.sv
	mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/%/obj/cfe_tb: $(ECO_DIR)/%/copy.done $(ECO_DIR)/cells.sv
	cd $(ECO_DIR)/$*/src && printf '%s\n' $(CURDIR)/$(ECO_DIR)/cells.sv $(BENCH_PKGS) \
	  $(filter-out $(BENCH_PKGS),$(wildcard rtl/*.sv)) rtl/macros/fakeregfile_128x64.sv $(ECO_BENCH_TB) > ../files.f
	cd $(ECO_DIR)/$*/src && verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(ECO_BENCH_THREADS) \
	  --top-module cfe_tb -f ../files.f -Mdir ../obj -o cfe_tb > ../verilate.log 2>&1 \
	  || (tail -30 ../verilate.log; false)

# every run's cases, written by the patched model
$(ECO_DIR)/cases/done: $(ECO_DIR)/patched/copy.done
	rm -rf $(@D)
	cd $(ECO_DIR)/patched/src && PYTHONDONTWRITEBYTECODE=1 python3 -m model generate --out $(CURDIR)/$(@D) > /dev/null
	touch $@

eco-cases: $(ECO_DIR)/cases/done

# The patched RTL must pass every run and the release must fail tlp at the trial that meets E+1
# with a pulse. Without ctrl_arm in the mark update the same trial must show a mark with no pulse.
ECO_BENCH_FAILS = release:'disarm sweep, offset [0-9]*: TRIG_STATUS 0 with 1 xtrig_out pulse' \
  mark_ungated:'disarm sweep, offset [0-9]*: TRIG_STATUS 0 with 1 marked record'

eco-bench: $(ECO_COPIES:%=$(ECO_DIR)/%/obj/cfe_tb) $(ECO_DIR)/cases/done
	@status=0; for run in $(BENCH_RUNS); do \
	  $(ECO_DIR)/patched/obj/cfe_tb +test=$$run +cases=$(ECO_DIR)/cases > $(ECO_DIR)/patched/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_DIR)/patched/$$run.log | tail -1); \
	  printf 'patched       %-17s %s\n' $$run "$${verdict:-BENCH ERROR}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	for entry in $(ECO_BENCH_FAILS); do \
	  copy=$${entry%%:*}; expected=$${entry#*:}; \
	  $(ECO_DIR)/$$copy/obj/cfe_tb +test=tlp +cases=$(ECO_DIR)/cases > $(ECO_DIR)/$$copy/tlp.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_DIR)/$$copy/tlp.log | tail -1); \
	  if [ "$$verdict" = "BENCH FAIL" ] && grep -q "ERROR $$expected" $(ECO_DIR)/$$copy/tlp.log; then \
	    printf '%-13s tlp               failed as it must: %s\n' $$copy "$$(grep -m1 "ERROR $$expected" $(ECO_DIR)/$$copy/tlp.log | sed 's/^.*ERROR //')"; \
	  else \
	    printf '%-13s tlp               %s without the expected error, see %s\n' $$copy "$${verdict:-BENCH ERROR}" $(ECO_DIR)/$$copy/tlp.log; \
	    status=1; \
	  fi; \
	done; \
	fault=disarm_left_armed; rm -rf $(ECO_DIR)/bad/$$fault; mkdir -p $(ECO_DIR)/bad; \
	(cd $(ECO_DIR)/patched/src && PYTHONDONTWRITEBYTECODE=1 python3 -m model generate --out $(CURDIR)/$(ECO_DIR)/bad/$$fault --fault $$fault > /dev/null) \
	  || { echo "$$fault: the model could not write the case"; exit 1; }; \
	$(ECO_DIR)/patched/obj/cfe_tb +test=tlp +cases=$(ECO_DIR)/bad/$$fault > $(ECO_DIR)/bad/$$fault.log 2>&1; \
	expected='disarm sweep: xtrig_in raised [0-9]* cycles after the write, which was answered after [0-9]*, still triggered'; \
	if grep -q '^BENCH FAIL' $(ECO_DIR)/bad/$$fault.log && grep -q "ERROR $$expected" $(ECO_DIR)/bad/$$fault.log; then \
	  printf 'patched       %-17s failed as it must: %s\n' $$fault "$$(grep -m1 "ERROR $$expected" $(ECO_DIR)/bad/$$fault.log | sed 's/^.*ERROR //')"; \
	else \
	  printf 'patched       %-17s without the expected error, see %s\n' $$fault $(ECO_DIR)/bad/$$fault.log; status=1; \
	fi; \
	exit $$status


# The synthesis and equivalence commands are in tools/eco.mk. Runs use at most four threads,
# and the partition's views come from the release's build unless ECO_PART_VIEWS names others.
ECO_THREADS ?= 4
ECO_PART_VIEWS ?= $(BUILD)/cfe_part/results
eco_rtl = $(foreach file,$(RTL),$(CURDIR)/$(ECO_DIR)/$1/src/$(file))

include tools/eco.mk

.PHONY: eco-equivalence

# The patched sequencer, synthesized by the project's script, must differ from the released RTL
# at fire_q and mark and nowhere else, and be equivalent to the patched RTL.
ECO_SEQUENCER = rtl/cfe_pkg.sv rtl/cfe_trigger_seq.sv
eco_sequencer_released = $(addprefix $(CURDIR)/,$(ECO_SEQUENCER))
eco_sequencer_patched = $(addprefix $(CURDIR)/$(ECO_DIR)/patched/src/,$(ECO_SEQUENCER))

eco-equivalence: $(ECO_DIR)/patched/copy.done
	$(call eco_module_synth_command,sequencer,cfe_trigger_seq,clk,rst_n,$(eco_sequencer_patched),$(CURDIR)/eco/cfe_trigger_seq.sdc)
	$(call eco_module_equivalence_command,sequencer,cfe_trigger_seq,clk,rst_n,$(eco_sequencer_released),fire_q mark,release_rtl)
	$(call eco_module_equivalence_command,sequencer,cfe_trigger_seq,clk,rst_n,$(eco_sequencer_patched),,patched_rtl)

# The patched top, synthesized by the project's script. No gate of it goes into the layout. It
# is the synthesis netlist of the ECO's own sign-off.
.PHONY: eco-synth eco-layout eco-final

eco_synth_inputs = $(call eco_rtl,patched) $(CONSTRAINTS) $(TOOL_FILES) tools/eco.mk $(FLOW_FILES) $(call level_files,cfe_top) \
  $(foreach view,cfe_part.lef cfe_part_slow.lib cfe_part_typical.lib cfe_part_fast.lib,$(ECO_PART_VIEWS)/$(view))

$(ECO_DIR)/synth.inputs: $(ECO_DIR)/patched/copy.done $(if $(filter $(BUILD)/cfe_part/results,$(ECO_PART_VIEWS)),$(BUILD)/cfe_part/views.done) FORCE
	$(call digest,$(eco_synth_inputs))

$(ECO_DIR)/synth.done: $(ECO_DIR)/synth.inputs
	$(call eco_top_synth_command,top,$(call eco_rtl,patched))
	touch $@

eco-synth: $(ECO_DIR)/synth.done

# The ECO on a copy of a routed top. ECO_BASE holds the 5_route.odb and .sdc that the top's hold
# and slew ECO stage writes: by default release 1.1's top, which make builds first. The edit, its
# placement and routing run in one session, and the final stage then runs in the same folder. The
# stage runs again when the content of the base, the edit's script or the flow changes.
ECO_BASE ?= $(BUILD)/cfe_top/results
eco_layout_inputs = $(ECO_BASE)/5_route.odb $(ECO_BASE)/5_route.sdc flow/eco/disarm.tcl tools/eco.mk tools/eco_layout.mk \
  $(CONSTRAINTS) $(TOOL_FILES) $(FLOW_FILES) $(call level_files,cfe_top)

$(ECO_DIR)/layout.inputs: $(if $(filter $(BUILD)/cfe_top/results,$(ECO_BASE)),$(BUILD)/cfe_top/eco.done) FORCE
	$(call digest,$(eco_layout_inputs))

$(ECO_DIR)/layout.done: $(ECO_DIR)/layout.inputs
	rm -rf $(ECO_DIR)/layout
	mkdir -p $(ECO_DIR)/layout/results
	cp $(ECO_BASE)/5_route.odb $(ECO_DIR)/layout/results/5_route_base.odb
	cp $(ECO_BASE)/5_route.sdc $(ECO_DIR)/layout/results/5_route_base.sdc
	$(call eco_disarm_command,layout)
	$(call eco_final_command,layout)
	touch $@

eco-layout: $(ECO_DIR)/layout.done

# everything that the ECO's sign-off reads: the patched copies, the cases, the patched top's
# synthesis and the ECO's layout
eco-final: eco-copies eco-cases eco-synth eco-layout
