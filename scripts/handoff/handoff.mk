# Views of both levels for chip integration, each read back by the tool that takes it in

include tools/handoff.mk

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_SCRIPTS = scripts/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_TAGS = ss tt ff

# The readback reads the views in HANDOFF_VIEWS, which handoff-bad points
# at damaged copies.
HANDOFF_VIEWS ?= $(HANDOFF)
HANDOFF_READBACK ?= $(HANDOFF)/readback

.PHONY: handoff handoff-views handoff-bad handoff-top-bad

corner_tag = $(if $(filter slow,$1),ss,$(if $(filter fast,$1),ff,tt))
corner_libraries = $(if $(filter slow,$1),SLOW,$(if $(filter fast,$1),FAST,TYPICAL))_LIB_FILES

# Liberty files of a level at a corner: $(call handoff_libs,LEVEL,CORNER,MODE).
# At the top the partition is timed by its own view of the same mode.
handoff_libs = $(filter-out %/cfe_part_$2.lib,$(call timing_flow_setting,$1,$(call corner_libraries,$2))) \
  $(if $(filter cfe_top,$1),$(HANDOFF_VIEWS)/cfe_part/cfe_part_$3_$(call corner_tag,$2).lib)

HANDOFF_VIEW_FILES = $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).lef \
  $(HANDOFF)/$(level)/$(level).v $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF)/$(level)/$(level)_$(tag).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc \
    $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF)/$(level)/$(level)_$(mode)_$(tag).lib)))

handoff-views: $(HANDOFF_VIEW_FILES)

# GDS, netlist and SPEF as the routed database has them. ASAP7's extraction
# rules have one model, so every corner gets the same SPEF.
define handoff_copies
$(HANDOFF)/$1/$1.gds: $(call final_results,$1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/$1.v: $(call final_results,$1)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach tag,$(HANDOFF_TAGS),$(HANDOFF)/$1/$1_$(tag).spef): $(call final_results,$1)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# The committed constraints of a mode as read after the tree. The driving
# cell loses its library's name, which is that of the slow corner and
# stops the file at the others.
define handoff_sdc
$(HANDOFF)/$1/$1_$2.sdc: constraints/$1.$2.sdc $(call final_results,$1)/6_final.v $(call final_results,$1)/6_final.spef \
    $(HANDOFF_SCRIPTS)/write_sdc.tcl $(if $(filter cfe_top,$1),$(foreach tag,$(HANDOFF_TAGS),$(HANDOFF)/cfe_part/cfe_part_$2_$(tag).lib))
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@HANDOFF_LEVEL=$1 HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$$(call handoff_libs,$1,$(corner),$2)") \
	  HANDOFF_NETLIST=$(call final_results,$1)/6_final.v HANDOFF_SPEF=$(call final_results,$1)/6_final.spef \
	  HANDOFF_SDC=$$< HANDOFF_SDC_OUT=$$@.written \
	  $$(call handoff_session,$(HANDOFF_SCRIPTS)/write_sdc.tcl,$(HANDOFF_WORK)/$1_$2_sdc.log) \
	  || { tail -20 $(HANDOFF_WORK)/$1_$2_sdc.log; exit 1; }
	sed 's/^\(set_driving_cell\) -library [^ ]*/\1/' $$@.written > $$@
	@rm $$@.written
endef

# LEF and the Liberty view of each corner, by the layout flow's partition
# views target, on the routed database and the mode's hand-off SDC. The top
# takes the partition's hand-off views of the same mode, under the names
# that the flow gives them.
define handoff_models
CONFIG_handoff/work/$1_$2 = flow/$1/config.mk

$(foreach tag,$(HANDOFF_TAGS),$(HANDOFF)/$1/$1_$2_$(tag).lib) $(if $(filter func,$2),$(HANDOFF)/$1/$1.lef) &: \
    $(HANDOFF)/$1/$1_$2.sdc $(call final_results,$1)/6_final.odb $(call final_results,$1)/6_final.spef \
    $(if $(filter cfe_top,$1),$(foreach tag,$(HANDOFF_TAGS),$(HANDOFF)/cfe_part/cfe_part_$2_$(tag).lib))
	rm -rf $(HANDOFF_WORK)/$1_$2
	mkdir -p $(HANDOFF_WORK)/$1_$2/results $(HANDOFF_WORK)/$1_$2/logs
	ln -s $(CURDIR)/$(call final_results,$1)/6_final.odb $(CURDIR)/$(call final_results,$1)/6_final.spef $(HANDOFF_WORK)/$1_$2/results/
	cp $(HANDOFF)/$1/$1_$2.sdc $(HANDOFF_WORK)/$1_$2/results/6_final.sdc
	$(if $(filter cfe_top,$1),mkdir -p $(HANDOFF_WORK)/$1_$2/partition; \
	  $(foreach corner,$(HANDOFF_CORNERS),ln -s $(CURDIR)/$(HANDOFF)/cfe_part/cfe_part_$2_$(call corner_tag,$(corner)).lib \
	    $(HANDOFF_WORK)/$1_$2/partition/cfe_part_$(corner).lib;))
	$$(call handoff_views,handoff/work/$1_$2,$(if $(filter cfe_top,$1),PARTITION_VIEWS=$(CURDIR)/$(HANDOFF_WORK)/$1_$2/partition))
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_WORK)/$1_$2/results/$1_$(corner).lib $(HANDOFF)/$1/$1_$2_$(call corner_tag,$(corner)).lib;)
	$(if $(filter func,$2),cp $(HANDOFF_WORK)/$1_$2/results/$1.lef $(HANDOFF)/$1/$1.lef)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_copies,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_models,$(level),$(mode)))))

# Readback
# Each session writes a report of PASS and FAIL lines that ends with its
# result. A session that stops before its report leaves a FAIL line naming
# its log.
define handoff_run
	@mkdir -p $(@D)
	@rm -f $@
	@$1 TIMING_REPORT=$@ $(call handoff_session,$(HANDOFF_SCRIPTS)/$2,$(@:.txt=.log)) || true
	@test -f $@ || echo "FAIL could not complete, see $(@:.txt=.log)" > $@
	@echo "$@: $$(tail -1 $@)"
endef

HANDOFF_TECH_LEF = $(call timing_flow_setting,cfe_part,TECH_LEF)
HANDOFF_COMMON = $(HANDOFF_SCRIPTS)/common.tcl scripts/timing/common.tcl

# $(call handoff_readback,LEVEL,MODE,CORNER): LEF and Liberty under a
# parent made from the netlist, then netlist, SPEF and SDC on their own
define handoff_readback
$(HANDOFF_READBACK)/$1/views_$2_$(call corner_tag,$3).txt: $(HANDOFF_VIEWS)/$1/$1.lef \
    $(HANDOFF_VIEWS)/$1/$1_$2_$(call corner_tag,$3).lib $(HANDOFF_READBACK)/$1/parent.v $(HANDOFF_SCRIPTS)/read_views.tcl $(HANDOFF_COMMON)
	$$(call handoff_run,HANDOFF_LEVEL=$1 HANDOFF_CORNER=$3 HANDOFF_TECH_LEF=$$(HANDOFF_TECH_LEF) \
	  HANDOFF_LEF=$(HANDOFF_VIEWS)/$1/$1.lef HANDOFF_LIB=$(HANDOFF_VIEWS)/$1/$1_$2_$(call corner_tag,$3).lib \
	  HANDOFF_PARENT=$(HANDOFF_READBACK)/$1/parent.v HANDOFF_PARENT_TOP=$1_parent,read_views.tcl)

$(HANDOFF_READBACK)/$1/timing_$2_$(call corner_tag,$3).txt: $(HANDOFF_VIEWS)/$1/$1.v \
    $(HANDOFF_VIEWS)/$1/$1_$(call corner_tag,$3).spef $(HANDOFF_VIEWS)/$1/$1_$2.sdc \
    $(if $(filter cfe_top,$1),$(HANDOFF_VIEWS)/cfe_part/cfe_part_$2_$(call corner_tag,$3).lib) \
    $(HANDOFF_SCRIPTS)/read_timing.tcl $(HANDOFF_COMMON)
	$$(call handoff_run,HANDOFF_LEVEL=$1 HANDOFF_CORNER=$3 HANDOFF_LIBS="$$(call handoff_libs,$1,$3,$2)" \
	  HANDOFF_NETLIST=$(HANDOFF_VIEWS)/$1/$1.v HANDOFF_SPEF=$(HANDOFF_VIEWS)/$1/$1_$(call corner_tag,$3).spef \
	  HANDOFF_SDC=$(HANDOFF_VIEWS)/$1/$1_$2.sdc,read_timing.tcl)
endef

define handoff_parent
$(HANDOFF_READBACK)/$1/parent.v: $(HANDOFF_VIEWS)/$1/$1.v $(HANDOFF_SCRIPTS)/parent.py
	@mkdir -p $$(@D)
	python3 $(HANDOFF_SCRIPTS)/parent.py $$< $1 $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_parent,$(level))))

# $(call handoff_gds,ARGUMENTS): the GDS readback, with its report in the target
define handoff_gds
	@mkdir -p $(@D)
	@$(call handoff_gds_session,$(HANDOFF_SCRIPTS)/read_gds.py $1 --report $@,$(@:.txt=.log)) || true
	@test -f $@ || echo "FAIL could not complete, see $(@:.txt=.log)" > $@
	@echo "$@: $$(tail -1 $@)"
endef

$(HANDOFF_READBACK)/cfe_part/gds.txt: $(HANDOFF_VIEWS)/cfe_part/cfe_part.gds $(HANDOFF_VIEWS)/cfe_part/cfe_part.lef $(HANDOFF_SCRIPTS)/read_gds.py
	$(call handoff_gds,--level cfe_part --gds $< --lef $(word 2,$^))

# The top's GDS holds the partitions, and the register file has no layout.
$(HANDOFF_READBACK)/cfe_top/gds.txt: $(HANDOFF_VIEWS)/cfe_top/cfe_top.gds $(HANDOFF_VIEWS)/cfe_top/cfe_top.lef \
    $(HANDOFF_VIEWS)/cfe_part/cfe_part.lef $(HANDOFF_SCRIPTS)/read_gds.py
	$(call handoff_gds,--level cfe_top --gds $< --lef $(word 2,$^) --block cfe_part $(word 3,$^) --allow-empty 'fake.*')

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_readback,$(level),$(mode),$(corner))))))

HANDOFF_REPORTS = $(foreach level,$(LEVELS),$(HANDOFF_READBACK)/$(level)/gds.txt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach tag,$(HANDOFF_TAGS),\
    $(HANDOFF_READBACK)/$(level)/views_$(mode)_$(tag).txt $(HANDOFF_READBACK)/$(level)/timing_$(mode)_$(tag).txt)))

# Collected afresh on every call, so that a failed readback fails again.
.PHONY: $(HANDOFF_READBACK)/readback.txt
$(HANDOFF_READBACK)/readback.txt: $(HANDOFF_REPORTS)
	$(timing_collect)

handoff: $(HANDOFF_READBACK)/readback.txt

# Bad inputs
# Each case is a copy of one level's views with one file damaged by
# damage.py. The readback that takes that file in must fail on it with a
# line that names the fault, where it passes on the good views.
HANDOFF_BAD = $(HANDOFF)/bad
handoff_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call handoff_bad_case,LEVEL,CASE,FILE,DAMAGE,REPORT,FAULT)
define handoff_bad_case
	@rm -rf $(HANDOFF_BAD)/$2
	@mkdir -p $(HANDOFF_BAD)/$2/$1
	@ln -s $(foreach file,$(wildcard $(HANDOFF)/$1/*.*),$(CURDIR)/$(file)) $(HANDOFF_BAD)/$2/$1/
	@rm $(HANDOFF_BAD)/$2/$1/$3
	@python3 $(HANDOFF_SCRIPTS)/damage.py $(HANDOFF)/$1/$3 $(HANDOFF_BAD)/$2/$1/$3 $4
	@grep -q '^result PASS' $(HANDOFF_READBACK)/$1/$5 || { echo "$(HANDOFF_READBACK)/$1/$5 fails on the good views"; exit 1; }
	@$(handoff_make) $(HANDOFF_BAD)/$2/readback/$1/$5 HANDOFF_VIEWS=$(HANDOFF_BAD)/$2 HANDOFF_READBACK=$(HANDOFF_BAD)/$2/readback
	@! grep -q '^result PASS' $(HANDOFF_BAD)/$2/readback/$1/$5 || { echo "the readback passed the damaged $3"; exit 1; }
	@grep '^FAIL' $(HANDOFF_BAD)/$2/readback/$1/$5 | grep -F -- "$6" \
	  || { cat $(HANDOFF_BAD)/$2/readback/$1/$5; echo "the readback did not name: $6"; exit 1; }
endef

HANDOFF_BAD_CASES = 8

handoff-bad: $(foreach report,views_func_ss views_func_tt views_shift_ff timing_func_ss timing_func_ff timing_shift_tt gds,\
    $(HANDOFF_READBACK)/cfe_part/$(report).txt)
	$(call handoff_bad_case,cfe_part,lef_pin,cfe_part.lef,drop-lef-pin rx_lane0_valid,views_func_ss.txt,missing rx_lane0_valid)
	$(call handoff_bad_case,cfe_part,lib_pin,cfe_part_func_ss.lib,drop-lib-pin rx_lane1_valid,views_func_ss.txt,missing rx_lane1_valid)
	$(call handoff_bad_case,cfe_part,lib_untimed,cfe_part_func_tt.lib,untime-lib-pin rx_lane0_overflow,views_func_tt.txt,none for rx_lane0_overflow)
	$(call handoff_bad_case,cfe_part,lib_cut,cfe_part_shift_ff.lib,cut,views_shift_ff.txt,Liberty cfe_part_shift_ff.lib)
	$(call handoff_bad_case,cfe_part,netlist_cell,cfe_part.v,replace ' INVx1_ASAP7_75t_R ' ' INVx1_ASAP7_75t_Q ',timing_func_ss.txt,INVx1_ASAP7_75t_Q)
	$(call handoff_bad_case,cfe_part,spef_net,cfe_part_ff.spef,replace '*1 _00001_' '*1 _00001x_',timing_func_ff.txt,_00001x_)
	$(call handoff_bad_case,cfe_part,sdc_object,cfe_part_shift.sdc,replace '[get_ports {rx_syn_valid}]' '[get_ports {rx_syn_vaild}]',timing_shift_tt.txt,rx_syn_vaild)
	$(call handoff_bad_case,cfe_part,gds_cut,cfe_part.gds,cut,gds.txt,end-of-file)
	@echo "the readback fails each of the $(HANDOFF_BAD_CASES) damaged partition views and names the fault"

# The top's functional models may leave exactly its 64 scan_out pins
# untimed. One case adds a 65th untimed output, the other moves the timing
# groups of that output to one of the scan_out pins, which keeps the count
# at 64. These need the top's views, which CI does not build.
handoff-top-bad: $(foreach report,views_func_ss views_func_ff,$(HANDOFF_READBACK)/cfe_top/$(report).txt)
	$(call handoff_bad_case,cfe_top,top_untimed,cfe_top_func_ss.lib,untime-lib-pin xtrig_out,views_func_ss.txt,none for xtrig_out)
	$(call handoff_bad_case,cfe_top,top_swapped,cfe_top_func_ff.lib,untime-lib-pin xtrig_out 'scan_out[17]',views_func_ff.txt,none for xtrig_out)
	@echo "the readback fails both damaged functional models of the top and names the untimed pin"
