# Gate-level checks of the layout's netlists

include tools/gate_sim.mk

GATE_DIR ?= build/gate
GATE_STAGE ?= 6_final
GATE_RUN = $(GATE_DIR)/$(GATE_STAGE)
GATE_BAD = $(GATE_RUN)/bad

GATE_CELLS = $(filter-out %/dff.v %/empty.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
GATE_MACRO = rtl/macros/fakeregfile_128x64.sv
GATE_PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*
GATE_SCRIPTS = $(wildcard tb/gate/*.py tb/gate/*.svh)
GATE_TIMEOUT = 600
GATE_CHECK = python3 tb/gate/run_check.py --sim "$(call gate_sim,gate_tb)" --cells "$(GATE_CELLS)" --timeout $(GATE_TIMEOUT)

GATE_PART_OPTIONS = --top cfe_part
GATE_TOP_OPTIONS = --top cfe_top --macro $(GATE_MACRO) fakeregfile_128x64

.PHONY: gate gate-bad gate-scan gate-x gate-scan-part gate-scan-top gate-x-part gate-x-top gate-icg
.PHONY: gate-scan-bad gate-scan-bad-top gate-x-bad gate-x-bad-top gate-icg-bad gate-run-bad

gate: gate-icg gate-scan gate-x
gate-bad: gate-icg-bad gate-run-bad gate-scan-bad gate-scan-bad-top gate-x-bad gate-x-bad-top
gate-scan: gate-scan-part gate-scan-top
gate-x: gate-x-part gate-x-top

# netlists of the saved databases, without the physical-only cells
define gate_write_netlist
	@mkdir -p $(@D)
	timeout $(GATE_TIMEOUT) env $(call gate_netlist,$<,$@.new,$(GATE_PHYSICAL_CELLS)) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@test -s $@.new || { echo "no netlist written from $<"; exit 1; }
	@mv $@.new $@
endef

$(GATE_DIR)/%/cfe_part.v: build/cfe_part/results/%.odb
	$(gate_write_netlist)

$(GATE_DIR)/%/cfe_top.v: $(call final_results,cfe_top)/%.odb
	$(gate_write_netlist)

# The top is laid out around the partition's routed views, so its runs load the routed
# partition at every stage of the top.
GATE_BLOCK_STAGE ?= 6_final
GATE_BLOCK = $(GATE_DIR)/$(GATE_BLOCK_STAGE)/cfe_part.v

# Scan shift. The partition takes core_clk from the top's root mux, so in shift its pin
# carries scan_clk.
GATE_PART_SHIFT = $(GATE_PART_OPTIONS) --follow core_clk=scan_clk

gate-scan-part: $(GATE_RUN)/cfe_part.v $(GATE_SCRIPTS)
	$(GATE_CHECK) scan $(GATE_PART_SHIFT) --dir $(GATE_RUN)/scan_part $<

gate-scan-top: $(GATE_RUN)/cfe_top.v $(GATE_BLOCK) $(GATE_SCRIPTS)
	$(GATE_CHECK) scan $(GATE_TOP_OPTIONS) --dir $(GATE_RUN)/scan_top $(GATE_RUN)/cfe_top.v $(GATE_BLOCK)

# control outputs after reset
gate-x-part: $(GATE_RUN)/cfe_part.v $(GATE_SCRIPTS) tb/gate/cfe_part.controls
	$(GATE_CHECK) x $(GATE_PART_OPTIONS) --dir $(GATE_RUN)/x_part \
	  --controls tb/gate/cfe_part.controls --body tb/gate/x_part.svh $<

gate-x-top: $(GATE_RUN)/cfe_top.v $(GATE_BLOCK) $(GATE_SCRIPTS) tb/gate/cfe_top.controls
	$(GATE_CHECK) x $(GATE_TOP_OPTIONS) --dir $(GATE_RUN)/x_top \
	  --controls tb/gate/cfe_top.controls --body tb/gate/x_top.svh $(GATE_RUN)/cfe_top.v $(GATE_BLOCK)

# every clock gate of the kit's models
GATE_ICG_CELLS = $(shell grep -ho '^module ICG[A-Za-z0-9]*_ASAP7_75t_R' $(GATE_CELLS) | cut -d' ' -f2)

gate-icg:
	@mkdir -p $(GATE_DIR)/icg
	@test -n "$(GATE_ICG_CELLS)" || { echo "no clock gate in the cell models"; exit 1; }
	@status=0; for cell in $(GATE_ICG_CELLS); do \
	  printf '`define ICG_CELL %s\n' $$cell > $(GATE_DIR)/icg/$$cell.svh; \
	  timeout $(GATE_TIMEOUT) $(call gate_sim,icg_check) $(GATE_DIR)/icg/$$cell.svh tb/gate/icg_check.sv $(GATE_CELLS) \
	    > $(GATE_DIR)/icg/$$cell.log 2>&1 || status=1; \
	  grep -E '^ICG (PASS|FAIL)' $(GATE_DIR)/icg/$$cell.log || { echo "ICG FAIL: $$cell gave no verdict"; status=1; }; \
	  grep -q '^ICG PASS' $(GATE_DIR)/icg/$$cell.log || status=1; \
	done; exit $$status

# Bad inputs: each is a copy of a good netlist with one planted fault, which the check must
# fail on and name. $(call gate_must_fail,CHECK,DIR,PATTERN,FAULT,VERDICT) runs a check that
# must fail, with a line of its summary matching PATTERN and the last one matching VERDICT.
# The folder is cleared first, so a summary left by an earlier run cannot stand in.
gate_must_fail = \
  rm -rf $2; \
  if $1 --dir $2 > $2.log 2>&1; then cat $2.log; echo "the check passed $4"; exit 1; fi; \
  grep -E '$(strip $3)' $2/summary.txt || { cat $2.log; echo "the check did not name $4"; exit 1; }; \
  last=$$(tail -1 $2/summary.txt); \
  echo "$$last" | grep -qE '$(strip $5)' || { cat $2.log; echo "the check failed $4 for another reason"; exit 1; }; \
  echo "$$last" | grep -qE '$(strip $3)' || echo "$$last"

GATE_BAD_LOOP_CHAIN = 4
GATE_BAD_ENABLE_CHAIN = 1
GATE_BAD_TOP_CHAIN = 55
GATE_BAD_OUTPUT = rx_lane0_os_type[0]
GATE_BAD_TOP_OUTPUT = hrdata[0]
GATE_BREAK = python3 tests/gate/break_netlist.py
GATE_ONE_CHAIN = ^GATE SCAN FAIL: 1 of [0-9]+ chains
GATE_FINDINGS = ^GATE XCHECK FAIL: [0-9]+ findings?$$

gate-scan-bad: $(GATE_RUN)/cfe_part.v $(GATE_SCRIPTS) tests/gate/break_netlist.py
	@mkdir -p $(GATE_BAD)
	$(GATE_BREAK) scan-loop $< $(GATE_BAD)/scan_loop.v --top cfe_part --chain $(GATE_BAD_LOOP_CHAIN)
	@$(call gate_must_fail,$(GATE_CHECK) scan $(GATE_PART_SHIFT) $(GATE_BAD)/scan_loop.v,$(GATE_BAD)/scan_loop,\
	  ^chain +$(GATE_BAD_LOOP_CHAIN) .*FAIL$$,chain $(GATE_BAD_LOOP_CHAIN) with a scan input looped back,$(GATE_ONE_CHAIN))
	$(GATE_BREAK) scan-enable $< $(GATE_BAD)/scan_enable.v --top cfe_part --chain $(GATE_BAD_ENABLE_CHAIN)
	@$(call gate_must_fail,$(GATE_CHECK) scan $(GATE_PART_SHIFT) $(GATE_BAD)/scan_enable.v,$(GATE_BAD)/scan_enable,\
	  ^chain +$(GATE_BAD_ENABLE_CHAIN) .*FAIL$$,chain $(GATE_BAD_ENABLE_CHAIN) with a scan enable tied low,$(GATE_ONE_CHAIN))
	@echo "the scan check fails both broken partition chains and names them"

gate-scan-bad-top: $(GATE_RUN)/cfe_top.v $(GATE_BLOCK) $(GATE_SCRIPTS) tests/gate/break_netlist.py
	@mkdir -p $(GATE_BAD)
	$(GATE_BREAK) scan-loop $< $(GATE_BAD)/top_scan_loop.v --top cfe_top --chain $(GATE_BAD_TOP_CHAIN)
	@$(call gate_must_fail,$(GATE_CHECK) scan $(GATE_TOP_OPTIONS) $(GATE_BAD)/top_scan_loop.v $(GATE_BLOCK),\
	  $(GATE_BAD)/top_scan_loop,^chain +$(GATE_BAD_TOP_CHAIN) .*FAIL$$,chain $(GATE_BAD_TOP_CHAIN) with a scan input looped back,\
	  $(GATE_ONE_CHAIN))
	@echo "the scan check fails the broken top chain and names it"

gate-x-bad: $(GATE_RUN)/cfe_part.v $(GATE_SCRIPTS) tests/gate/break_netlist.py tb/gate/cfe_part.controls
	@mkdir -p $(GATE_BAD)
	$(GATE_BREAK) reset $< $(GATE_BAD)/no_reset.v --top cfe_part --output '$(GATE_BAD_OUTPUT)' --reset core_rst_n=1
	@$(call gate_must_fail,$(GATE_CHECK) x $(GATE_PART_OPTIONS) --controls tb/gate/cfe_part.controls \
	  --body tb/gate/x_part.svh $(GATE_BAD)/no_reset.v,$(GATE_BAD)/no_reset,\
	  ^unknown $(firstword $(subst [, ,$(GATE_BAD_OUTPUT))):,$(GATE_BAD_OUTPUT) without its reset,$(GATE_FINDINGS))
	@echo "the unknown-value check fails the partition output without reset and names it"

# The hclk side's reset is hresetn ORed with its synchronized copy, so both are sources.
gate-x-bad-top: $(GATE_RUN)/cfe_top.v $(GATE_BLOCK) $(GATE_SCRIPTS) tests/gate/break_netlist.py tb/gate/cfe_top.controls
	@mkdir -p $(GATE_BAD)
	$(GATE_BREAK) reset $< $(GATE_BAD)/top_no_reset.v --top cfe_top --output '$(GATE_BAD_TOP_OUTPUT)' \
	  --reset hresetn=1 --reset 'u_ahb_slave.u_reset_sync.stage2_q*/QN=0'
	@$(call gate_must_fail,$(GATE_CHECK) x $(GATE_TOP_OPTIONS) --controls tb/gate/cfe_top.controls \
	  --body tb/gate/x_top.svh $(GATE_BAD)/top_no_reset.v $(GATE_BLOCK),$(GATE_BAD)/top_no_reset,\
	  ^unknown $(firstword $(subst [, ,$(GATE_BAD_TOP_OUTPUT))):,$(GATE_BAD_TOP_OUTPUT) without its reset,$(GATE_FINDINGS))
	@echo "the unknown-value check fails the top output without reset and names it"

# runs that cannot finish: no netlist, a testbench without a verdict, one that never ends
GATE_SHORT_TIMEOUT = 20

gate-run-bad: $(GATE_RUN)/cfe_part.v $(GATE_SCRIPTS) tests/gate/no_verdict.svh tests/gate/endless.svh
	@mkdir -p $(GATE_BAD)
	@$(call gate_must_fail,$(GATE_CHECK) scan $(GATE_PART_SHIFT) $(GATE_BAD)/missing.v,$(GATE_BAD)/missing,\
	  ^GATE SCAN FAIL: no netlist,a missing netlist,FAIL)
	@$(call gate_must_fail,$(GATE_CHECK) x $(GATE_PART_OPTIONS) --controls tb/gate/cfe_part.controls \
	  --body tests/gate/no_verdict.svh $<,$(GATE_BAD)/no_verdict,\
	  ^GATE XCHECK FAIL: the simulation ended without a verdict,a run without a verdict,FAIL)
	@$(call gate_must_fail,$(GATE_CHECK) x $(GATE_PART_OPTIONS) --controls tb/gate/cfe_part.controls \
	  --body tests/gate/endless.svh --timeout $(GATE_SHORT_TIMEOUT) $<,$(GATE_BAD)/endless,\
	  ^GATE XCHECK FAIL: the simulation ran out of its $(GATE_SHORT_TIMEOUT) s,a run that never ends,FAIL)
	@echo "a run without a netlist, a verdict or an end fails"

gate-icg-bad:
	@mkdir -p $(GATE_DIR)/icg
	$(call gate_sim,icg_check) tb/gate/icg_check.sv tests/gate/icg_without_latch.v > $(GATE_DIR)/icg/bad.log 2>&1 || true
	@grep -E '^(FAIL|ICG)' $(GATE_DIR)/icg/bad.log || true
	@grep -q '^ICG FAIL' $(GATE_DIR)/icg/bad.log || { echo "the clock gate check passed a gate without its latch"; exit 1; }
