# Testbench targets: the model's cases, the bench in Verilator and in the simulator, and coverage.
# SIM_CMD, the simulator's command, comes from the tool settings in tools/.

BENCH_DIR ?= build/bench
BENCH_RUNS ?= workload width l0p clocks fec tlp mark lane_reset core_reset hclk_reset ring overflow \
  core_reset_early reserved_word sds_spacing outside_sds stall_out reset_pending second_hold second_hold_l0p trim_count

# Runs that the RTL fails, each with the text of its first error. The bench prints them as listed misses
# and fails on a listed run that passes or fails on another first error. Coverage, the case counters
# and the unit checks leave them out, since a failed run gives no figure.
BENCH_MISSES =

# Make splits the quoted texts at their spaces, so a run's name is the word before :' in such a list.
miss_runs = $(foreach word,$(1),$(if $(findstring :',$(word)),$(firstword $(subst :, ,$(word)))))
PASSING_RUNS = $(filter-out $(call miss_runs,$(BENCH_MISSES)),$(BENCH_RUNS))
RTL_DIR ?= rtl
BENCH_PKGS = $(RTL_DIR)/cfe_pkg.sv $(filter-out $(RTL_DIR)/cfe_pkg.sv,$(wildcard $(RTL_DIR)/*_pkg.sv))
BENCH_RTL = $(BENCH_PKGS) $(filter-out $(BENCH_PKGS),$(wildcard $(RTL_DIR)/*.sv)) $(RTL_DIR)/macros/fakeregfile_128x64.sv
BENCH_TB = tb/cfe_tb_lane.sv tb/cfe_tb_ahb.sv tb/cfe_tb_export.sv tb/cfe_tb.sv
BENCH_BIN = $(BENCH_DIR)/obj/cfe_tb
COVERAGE_DIR ?= build/coverage

.PHONY: cases cases-check model-selftest model-selftest-bad bench bench-bad bench-sim cover coverage coverage-bad coverage-return-arm \
  assertions assertions-bad

cases:
	PYTHONDONTWRITEBYTECODE=1 python3 -m model generate --out tests/cases

cases-check:
	PYTHONDONTWRITEBYTECODE=1 python3 -m model check

model-selftest:
	PYTHONDONTWRITEBYTECODE=1 python3 -m model selftest

# Each planted fault of the self-test must fail it in the check that it aims at.
MODEL_FAULTS = fec:'FAIL  FEC encode' descramble:'FAIL  lane streams' stripe:'FAIL  lane streams' \
  record:'FAIL  lane streams.*record of flit' reserved:'FAIL  lane streams.*reserved_word'

model-selftest-bad:
	@status=0; for entry in $(MODEL_FAULTS); do \
	  fault=$${entry%%:*}; expected=$${entry#*:}; \
	  output=$$(PYTHONDONTWRITEBYTECODE=1 python3 -m model selftest --fault $$fault); code=$$?; \
	  if [ $$code -eq 1 ] && echo "$$output" | grep -q "^$$expected"; then \
	    printf '%-11s failed as it must: %s\n' $$fault "$$(echo "$$output" | grep -m1 "^$$expected")"; \
	  else \
	    printf '%-11s exit %s without the expected failure\n' $$fault $$code; status=1; \
	  fi; \
	done; exit $$status

# Behaviour of the kit's clock gate cell for our own runs; the sign-off bench brings its own.
$(BENCH_DIR)/cells.sv $(COVERAGE_DIR)/cells.sv:
	mkdir -p $(@D)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_TB) $(BENCH_DIR)/cells.sv
	printf '%s\n' $(BENCH_DIR)/cells.sv $(BENCH_RTL) $(BENCH_TB) > $@

$(BENCH_BIN): $(BENCH_DIR)/files.f
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 3 --top-module cfe_tb \
	  -f $< -Mdir $(BENCH_DIR)/obj -o cfe_tb > $(BENCH_DIR)/verilate.log 2>&1 || (tail -30 $(BENCH_DIR)/verilate.log; false)

bench: $(BENCH_BIN)
	@status=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$run > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	  first=$$(grep -m1 ' ERROR ' $(BENCH_DIR)/$$run.log | sed 's/^.* ERROR //'); \
	  expected=; for entry in $(BENCH_MISSES); do [ "$${entry%%:*}" = $$run ] && expected=$${entry#*:}; done; \
	  printf '%-17s %-10s %6.1f s  %s\n' $$run "$${verdict:-BENCH ERROR}" $$(echo "$$end - $$start" | bc) \
	    "$$(grep '^FIGURE' $(BENCH_DIR)/$$run.log | grep -v 'FIGURE cycles' | sed 's/FIGURE //' | tr '\n' ' ')"; \
	  if [ -z "$$expected" ]; then \
	    [ "$$verdict" = "BENCH PASS" ] || status=1; \
	  elif [ "$$verdict" = "BENCH FAIL" ] && [ "$${first#"$$expected"}" != "$$first" ]; then \
	    printf '%-17s listed miss: %s\n' '' "$$first"; \
	  else \
	    printf '%-17s listed miss, expected to fail on "%s", first error "%s"\n' '' "$$expected" "$${first:-none}"; \
	    status=1; \
	  fi; \
	done; exit $$status

# Cases with a planted fault, each written by the model into a folder of its own. The bench must fail
# each one with the error that names the fault.
BENCH_FAULTS = reserved_as_data:reserved_word:'export: record 0 (flit serial 0):.*lanes ffff differ' \
  launched_write_kept:core_reset_early:'070 reads 00000000, expected dead0070' \
  eios_lanes_left_out:width:'test mode: LINK_STATUS shows lanes c000 active after EIOS on lanes 3fff' \
  disarm_left_armed:tlp:'disarm sweep: xtrig_in raised [0-9]* cycles after the write, which was answered after [0-9]*, still triggered'

bench-bad: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/bad
	@status=0; for entry in $(BENCH_FAULTS); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; expected=$${rest#*:}; \
	  rm -rf $(BENCH_DIR)/bad/$$fault; \
	  PYTHONDONTWRITEBYTECODE=1 python3 -m model generate --out $(BENCH_DIR)/bad/$$fault --fault $$fault > /dev/null \
	    || { echo "$$fault: the model could not write the case"; exit 1; }; \
	  $(BENCH_BIN) +test=$$run +cases=$(BENCH_DIR)/bad/$$fault > $(BENCH_DIR)/bad/$$fault.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/bad/$$fault.log | tail -1); \
	  if [ "$$verdict" = "BENCH FAIL" ] && grep -q "ERROR $$expected" $(BENCH_DIR)/bad/$$fault.log; then \
	    printf '%-20s %-17s failed as it must: %s\n' $$fault $$run "$$(grep -m1 "ERROR $$expected" $(BENCH_DIR)/bad/$$fault.log | sed 's/^.*ERROR //')"; \
	  else \
	    printf '%-20s %-17s %s without the expected error, see %s\n' $$fault $$run "$${verdict:-BENCH ERROR}" $(BENCH_DIR)/bad/$$fault.log; \
	    status=1; \
	  fi; \
	done; exit $$status

bench-sim: $(BENCH_DIR)/files.f
	@test -n "$(SIM_CMD)" || (echo "SIM_CMD is not set; the tool settings in tools/ give it"; false)
	@status=0; for run in $(BENCH_RUNS); do \
	  $(SIM_CMD) -f $< --top cfe_tb +test=$$run > $(BENCH_DIR)/sim_$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/sim_$$run.log | tail -1); \
	  printf '%-17s %s\n' $$run "$${verdict:-BENCH ERROR}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# The bench on copies of rtl/ with the elastic buffers at 8 entries, the least depth allowed, and
# at 24, the most, which is not a power of two. Every run takes a few seconds, so all of them run.
DEPTH_BASE ?= build
DEPTH_RUNS ?= $(BENCH_RUNS)
BENCH_DEPTHS = 8 24

$(DEPTH_BASE)/depth%/rtl/cfe_pkg.sv: $(wildcard rtl/*.sv rtl/macros/*.sv)
	rm -rf $(DEPTH_BASE)/depth$*/rtl
	mkdir -p $(DEPTH_BASE)/depth$*
	cp -rp rtl $(DEPTH_BASE)/depth$*/rtl
	sed -i 's/^\(  localparam int EB_DEPTH = \)[0-9]*;/\1$*;/' $@
	grep -q '^  localparam int EB_DEPTH = $*;' $@ || (echo "EB_DEPTH not found in $@"; false)

# Runs that the RTL fails at a depth, each with the text of its first error. A listed run that
# passes, or fails on another first error, fails the target.
DEPTH8_MISSES =
DEPTH24_MISSES =

.PHONY: $(BENCH_DEPTHS:%=depth%)
$(BENCH_DEPTHS:%=depth%): depth%: $(DEPTH_BASE)/depth%/rtl/cfe_pkg.sv
	@$(MAKE) --no-print-directory -f tb/bench.mk RTL_DIR=$(DEPTH_BASE)/depth$*/rtl BENCH_DIR=$(DEPTH_BASE)/depth$* \
	  $(DEPTH_BASE)/depth$*/obj/cfe_tb
	@status=0; for run in $(DEPTH_RUNS); do \
	  log=$(DEPTH_BASE)/depth$*/$$run.log; \
	  $(DEPTH_BASE)/depth$*/obj/cfe_tb +test=$$run > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  first=$$(grep -m1 ' ERROR ' $$log | sed 's/^.* ERROR //'); \
	  expected=; for entry in $(DEPTH$*_MISSES); do [ "$${entry%%:*}" = $$run ] && expected=$${entry#*:}; done; \
	  if [ -z "$$expected" ]; then \
	    printf '%-17s %s\n' $$run "$${verdict:-BENCH ERROR}"; \
	    [ "$$verdict" = "BENCH PASS" ] || status=1; \
	  elif [ "$$verdict" = "BENCH FAIL" ] && [ "$${first#"$$expected"}" != "$$first" ]; then \
	    printf '%-17s %-10s listed miss: %s\n' $$run "$$verdict" "$$first"; \
	  else \
	    printf '%-17s %-10s listed miss, expected to fail on "%s", first error "%s"\n' $$run \
	      "$${verdict:-BENCH ERROR}" "$$expected" "$${first:-none}"; \
	    status=1; \
	  fi; \
	done; exit $$status

# The bench with the alignment case counters bound into the datapath. Only our own runs use it, since
# the sign-off bench must not reach inside the design.
COVER_BIN = $(BENCH_DIR)/cover/cfe_tb

$(BENCH_DIR)/cover.f: $(BENCH_DIR)/files.f tb/cfe_tb_cover.sv
	cat $< > $@
	echo tb/cfe_tb_cover.sv >> $@

$(COVER_BIN): $(BENCH_DIR)/cover.f
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 3 --top-module cfe_tb \
	  -f $< -Mdir $(BENCH_DIR)/cover -o cfe_tb > $(BENCH_DIR)/verilate_cover.log 2>&1 || (tail -30 $(BENCH_DIR)/verilate_cover.log; false)

cover: $(COVER_BIN)
	@status=0; for run in $(PASSING_RUNS); do \
	  $(COVER_BIN) +test=$$run > $(BENCH_DIR)/cover_$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/cover_$$run.log | tail -1); \
	  covered=$$(grep -E '^COVER (PASS|FAIL)' $(BENCH_DIR)/cover_$$run.log | tail -1); \
	  printf '%-17s %-10s %s\n' $$run "$${verdict:-BENCH ERROR}" "$${covered:-COVER ERROR}"; \
	  grep -E '^COVER [a-z_]+ [0-9]+' $(BENCH_DIR)/cover_$$run.log | grep -v ' 0$$' | sed 's/^COVER /                  /'; \
	  [ "$${covered%%:*}" = "COVER PASS" ] || status=1; \
	done; exit $$status

# The bench with the unit checks of tb/cfe_tb_assert.sv bound in, for the cases that no port shows.
# Only our own runs use it, since the sign-off bench must not reach inside the design.
ASSERT_BIN = $(BENCH_DIR)/assert/cfe_tb

$(BENCH_DIR)/assert.f: $(BENCH_DIR)/files.f tb/cfe_tb_assert.sv
	cat $< > $@
	echo tb/cfe_tb_assert.sv >> $@

$(ASSERT_BIN): $(BENCH_DIR)/assert.f
	verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j 3 --top-module cfe_tb \
	  -f $< -Mdir $(BENCH_DIR)/assert -o cfe_tb > $(BENCH_DIR)/verilate_assert.log 2>&1 || (tail -30 $(BENCH_DIR)/verilate_assert.log; false)

assertions: $(ASSERT_BIN)
	@status=0; for run in $(PASSING_RUNS); do \
	  $(ASSERT_BIN) +test=$$run > $(BENCH_DIR)/assert_$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/assert_$$run.log | tail -1); \
	  failed=$$(grep -c 'Assertion failed' $(BENCH_DIR)/assert_$$run.log); \
	  printf '%-17s %-10s %s failed check(s)\n' $$run "$${verdict:-BENCH ERROR}" $$failed; \
	  [ "$$verdict" = "BENCH PASS" ] && [ $$failed -eq 0 ] || status=1; \
	done; exit $$status

# Sign-off's surviving mutants that no port shows, each applied to a scratch copy of rtl/ by
# tb/mutants.py: 6 of the partition and 19, 107 and 108 of the top. The run named must fail on the
# check named.
ASSERT_MUTANTS = 6:lane_reset:pointer_cleared_four_edges_into_window \
  19:overflow:share_of_every_partition_below_width \
  107:core_reset:answer_cleared_in_handshake_reset \
  108:core_reset:pointer_cleared_four_edges_into_window

assertions-bad:
	@status=0; for entry in $(ASSERT_MUTANTS); do \
	  number=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; check=$${rest#*:}; \
	  folder=$(BENCH_DIR)/mutant_$$number; \
	  PYTHONDONTWRITEBYTECODE=1 python3 tb/mutants.py $$number $$folder/rtl > /dev/null || exit 1; \
	  $(MAKE) --no-print-directory -f tb/bench.mk RTL_DIR=$$folder/rtl BENCH_DIR=$$folder $$folder/assert/cfe_tb || exit 1; \
	  $$folder/assert/cfe_tb +test=$$run > $$folder/$$run.log 2>&1; \
	  if grep -q "$$check" $$folder/$$run.log && ! grep -q '^BENCH PASS' $$folder/$$run.log; then \
	    printf 'mutant %-4s %-11s failed as it must: %s\n' $$number $$run "$$(grep -m1 "$$check" $$folder/$$run.log)"; \
	  else \
	    printf 'mutant %-4s %-11s passed its check, see %s\n' $$number $$run $$folder/$$run.log; \
	    status=1; \
	  fi; \
	done; exit $$status

# Line and branch coverage of rtl/ over every run, merged, against the bar. The report and the missed
# points go to $(COVERAGE_DIR)/coverage.txt and missed.txt, the annotated sources to annotated/.
COVERAGE_RUNS ?= $(PASSING_RUNS)
COVERAGE_BAR ?= 90
COVERAGE_BAD_RUN ?= workload
# Every run alone reaches the bar since release 1.4's runs grew, so the bad
# input is that run's coverage with six units never reached.
COVERAGE_BAD_UNITS = cfe_elastic_buffer cfe_deskew_fifo cfe_deskew_control cfe_link_follower cfe_descrambler cfe_fec_correct
COVERAGE_BIN = $(COVERAGE_DIR)/obj/cfe_tb
COVERAGE_CHECK = python3 tb/coverage_check.py --rtl $(RTL_DIR) --exclusions tb/coverage_exclusions.txt --bar $(COVERAGE_BAR)

$(COVERAGE_DIR)/files.f: $(BENCH_RTL) $(BENCH_TB) $(COVERAGE_DIR)/cells.sv
	printf '%s\n' $(COVERAGE_DIR)/cells.sv $(BENCH_RTL) $(BENCH_TB) > $@

$(COVERAGE_BIN): $(COVERAGE_DIR)/files.f
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 --coverage-line --top-module cfe_tb \
	  -f $< -Mdir $(COVERAGE_DIR)/obj -o cfe_tb > $(COVERAGE_DIR)/verilate.log 2>&1 || (tail -30 $(COVERAGE_DIR)/verilate.log; false)

# A run that fails the bench gives no figure.
coverage: $(COVERAGE_BIN)
	@rm -f $(COVERAGE_DIR)/*.dat $(COVERAGE_DIR)/coverage.txt $(COVERAGE_DIR)/missed.txt
	@for run in $(COVERAGE_RUNS); do \
	  $(COVERAGE_BIN) +test=$$run +verilator+coverage+file+$(COVERAGE_DIR)/$$run.dat > $(COVERAGE_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(COVERAGE_DIR)/$$run.log | tail -1); \
	  printf '%-17s %s\n' $$run "$${verdict:-BENCH ERROR}"; \
	  [ "$$verdict" = "BENCH PASS" ] || { echo "run $$run failed, see $(COVERAGE_DIR)/$$run.log"; exit 1; }; \
	done
	verilator_coverage -write $(COVERAGE_DIR)/merged.dat $(COVERAGE_RUNS:%=$(COVERAGE_DIR)/%.dat)
	rm -rf $(COVERAGE_DIR)/annotated
	verilator_coverage --annotate $(COVERAGE_DIR)/annotated --annotate-all --annotate-min 1 $(COVERAGE_DIR)/merged.dat \
	  > $(COVERAGE_DIR)/annotate.log
	@$(COVERAGE_CHECK) --list $(COVERAGE_DIR)/missed.txt $(COVERAGE_DIR)/merged.dat > $(COVERAGE_DIR)/coverage.txt; \
	  status=$$?; cat $(COVERAGE_DIR)/coverage.txt; exit $$status

# The check must fail on one run with units that it never reached, and on a coverage file that is not there.
coverage-bad: $(COVERAGE_BIN)
	@mkdir -p $(COVERAGE_DIR)/bad
	@$(COVERAGE_BIN) +test=$(COVERAGE_BAD_RUN) +verilator+coverage+file+$(COVERAGE_DIR)/bad/$(COVERAGE_BAD_RUN).dat \
	  > $(COVERAGE_DIR)/bad/$(COVERAGE_BAD_RUN).log 2>&1
	@grep -q '^BENCH PASS' $(COVERAGE_DIR)/bad/$(COVERAGE_BAD_RUN).log \
	  || { echo "run $(COVERAGE_BAD_RUN) failed, see $(COVERAGE_DIR)/bad/$(COVERAGE_BAD_RUN).log"; exit 1; }
	@python3 tests/coverage/cut_units.py $(COVERAGE_DIR)/bad/$(COVERAGE_BAD_RUN).dat $(COVERAGE_DIR)/bad/cut.dat $(COVERAGE_BAD_UNITS)
	@$(COVERAGE_CHECK) $(COVERAGE_DIR)/bad/cut.dat > $(COVERAGE_DIR)/bad/check.log; \
	  status=$$?; tail -2 $(COVERAGE_DIR)/bad/check.log; \
	  [ $$status -eq 1 ] && grep -q '^COVERAGE FAIL' $(COVERAGE_DIR)/bad/check.log \
	  || { echo "the coverage check did not fail on run $(COVERAGE_BAD_RUN) without its six units (exit $$status)"; exit 1; }
	@$(COVERAGE_CHECK) $(COVERAGE_DIR)/bad/missing.dat > $(COVERAGE_DIR)/bad/missing.log; \
	  status=$$?; cat $(COVERAGE_DIR)/bad/missing.log; \
	  [ $$status -eq 2 ] && grep -q '^COVERAGE ERROR' $(COVERAGE_DIR)/bad/missing.log \
	  || { echo "the coverage check did not fail on a missing coverage file (exit $$status)"; exit 1; }
	@echo "the coverage check fails on run $(COVERAGE_BAD_RUN) without six units and on a missing coverage file"

# Shows an arm that ends in return read as never taken, the reason for the return-arm exclusions.
coverage-return-arm:
	@mkdir -p $(COVERAGE_DIR)/return_arm
	verilator --binary -Wno-fatal --coverage-line --top-module return_arm tests/coverage/return_arm.sv \
	  -Mdir $(COVERAGE_DIR)/return_arm/obj > $(COVERAGE_DIR)/return_arm/verilate.log 2>&1 \
	  || (tail -30 $(COVERAGE_DIR)/return_arm/verilate.log; false)
	$(COVERAGE_DIR)/return_arm/obj/Vreturn_arm +verilator+coverage+file+$(COVERAGE_DIR)/return_arm/coverage.dat
	rm -rf $(COVERAGE_DIR)/return_arm/annotated
	verilator_coverage --annotate $(COVERAGE_DIR)/return_arm/annotated --annotate-all --annotate-min 1 \
	  $(COVERAGE_DIR)/return_arm/coverage.dat > /dev/null
	@sed -n '/function automatic/,/endfunction/p' $(COVERAGE_DIR)/return_arm/annotated/return_arm.sv
