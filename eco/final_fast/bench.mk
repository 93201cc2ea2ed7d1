# Release 3.1 of the final revision: release 1.2's bench with eco/final_fast/bench.patch, on release 1.2's runs
# made for a clk period of 6.666 ns

FAST_DIR ?= build/final_fast
GAIN_DIR ?= build/final_gain
GAIN_TB ?= $(GAIN_DIR)/tb
FAST_TB := $(FAST_DIR)/tb
FAST_PERIOD_NS := 6.666
# Release 3.1's RTL copy, made by final-fast-rtl
FAST_RTL_LIST ?= $(FAST_DIR)/rtl/files.f

.PHONY: final-fast-bench final-fast-cases-check final-fast-bench-sim final-fast-bench-bad
$(FAST_TB)/cfr_tb.sv: $(GAIN_TB)/cfr_tb.sv eco/final_fast/bench.patch
	rm -rf $(FAST_TB) $(FAST_DIR)/tb_patched && mkdir -p $(FAST_DIR)/tb_patched
	cp -r $(GAIN_TB) $(FAST_DIR)/tb_patched/tb
	cd $(FAST_DIR)/tb_patched && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/final_fast/bench.patch
	mv $(FAST_DIR)/tb_patched/tb $(FAST_TB) && rm -rf $(FAST_DIR)/tb_patched
final-fast-bench: $(FAST_TB)/cfr_tb.sv

# Release 1.2's runs and the ones that release 3.1 adds, at its period
FAST_RUNS := clip_reset_and_loop_edges

final-fast-cases-check:
	rm -rf build/final_fast_cases_check
	python3 tests/cases/make_cases.py --revision final_gain --period $(FAST_PERIOD_NS) \
		--out build/final_fast_cases_check > build/final_fast_cases_check.log
	python3 tests/cases/make_cases.py --revision final_gain --period $(FAST_PERIOD_NS) \
		--out build/final_fast_cases_check $(FAST_RUNS) >> build/final_fast_cases_check.log
	@grep 'land with' build/final_fast_cases_check.log
	diff -rq tests/cases/final_fast build/final_fast_cases_check
	@echo "final-fast-cases-check: the committed cases of release 3.1 equal the generator's output"

# Source list of a bench run: $(1) RTL list, $(2) folder
fast_files = mkdir -p $(2) && { cat $(1); \
	for model in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
	    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do echo $(SRAM_MODELS)/$$model.v; done; \
	echo $(FAST_TB)/cells/sg13g2_slgcp_1.v; echo $(FAST_TB)/cfr_tb.sv; } > $(2)/files.f

# One run at the fast period: $(1) folder, $(2) log name, then the plusargs
fast_run = /usr/bin/time -f '%e s' -o $(1)/$(2).time $(call SIM,$(1)/files.f,cfr_tb) $(SIM_NO_TIMING) \
	+period_ns=$(FAST_PERIOD_NS) $(3) > $(1)/$(2).log 2>&1

# Every run of the bench in the simulator, four-state
FAST_BENCH_SIM_DIR := $(FAST_DIR)/bench_sim
final-fast-bench-sim: final-fast-bench $(FAST_RTL_LIST)
	@rm -rf $(FAST_BENCH_SIM_DIR)
	@$(call fast_files,$(FAST_RTL_LIST),$(FAST_BENCH_SIM_DIR))
	@python3 -c "import json; print('\n'.join(json.load(open('eco/final_fast/design.json'))['bench']['plusargs']))" \
		> $(FAST_BENCH_SIM_DIR)/runs.txt
	@failed=0; while read -r plusargs; do \
	    name=$$(echo $$plusargs | sed 's/^+test=//; s/[^A-Za-z0-9_]/_/g'); \
	    $(call fast_run,$(FAST_BENCH_SIM_DIR),$$name,$$plusargs); \
	    if [ $$? -eq 0 ] && tail -1 $(FAST_BENCH_SIM_DIR)/$$name.log | grep -q '^BENCH PASS'; then \
	        echo "pass $$name ($$(cat $(FAST_BENCH_SIM_DIR)/$$name.time))"; \
	    else echo "FAIL $$name (see $(FAST_BENCH_SIM_DIR)/$$name.log)"; failed=$$((failed + 1)); fi; \
	done < $(FAST_BENCH_SIM_DIR)/runs.txt; \
	echo "final-fast-bench-sim: $$(wc -l < $(FAST_BENCH_SIM_DIR)/runs.txt) runs, $$failed failed"; test $$failed -eq 0

# Two bad inputs to pulse_bank, which must fail on output samples. The first is the run made to demand the
# landing of 7.5 ns alone, on the same RTL. The second is the committed run on a copy of the RTL whose request
# passes a third synchronizer stage, so that every ring write lands one sample later.
FAST_BAD_DIR := $(FAST_DIR)/bad
fast_fails = if $(call fast_run,$(1),pulse_bank,+test=pulse_bank $(2)); then \
	    echo "final-fast-bench-bad: $(3) passed"; exit 1; fi; \
	grep -q '^BENCH FAIL' $(1)/pulse_bank.log && grep -q 'ERROR.*output sample' $(1)/pulse_bank.log \
	    || { tail -20 $(1)/pulse_bank.log; echo "final-fast-bench-bad: $(3) did not fail on output samples"; exit 1; }; \
	grep -m 3 'ERROR' $(1)/pulse_bank.log; grep 'errors$$' $(1)/pulse_bank.log; \
	echo "final-fast-bench-bad: $(3) failed, as expected"

final-fast-bench-bad: final-fast-bench $(FAST_RTL_LIST)
	@rm -rf $(FAST_BAD_DIR)
	python3 tests/cases/make_cases.py pulse_bank --revision final_gain --period $(FAST_PERIOD_NS) --landings 6 --quick \
		--out $(FAST_BAD_DIR)/cases > $(FAST_BAD_DIR).log
	@$(call fast_files,$(FAST_RTL_LIST),$(FAST_BAD_DIR)/landing)
	@$(call fast_fails,$(FAST_BAD_DIR)/landing,+cases=$(FAST_BAD_DIR)/cases,the run that demands sample 6 alone)
	@mkdir -p $(FAST_BAD_DIR)/rtl
	cp $(dir $(FAST_RTL_LIST))*.sv $(FAST_BAD_DIR)/rtl/
	sed 's|^.*/|$(FAST_BAD_DIR)/rtl/|' $(FAST_RTL_LIST) > $(FAST_BAD_DIR)/rtl/files.f
	printf '%s\n' '  logic request_early;' '  always_ff @(posedge clk or negedge core_side_rst_n)' \
		'    if (!core_side_rst_n) request_synced <= 0;' '    else request_synced <= request_early;' \
		> $(FAST_BAD_DIR)/late_request.sv
	sed -i -e 's/\(\.q *(\)request_synced)/\1request_early)/' \
		-e '/^  \/\/ Core side request$$/r $(FAST_BAD_DIR)/late_request.sv' $(FAST_BAD_DIR)/rtl/ring_bridge.sv
	@grep -q '(request_early)' $(FAST_BAD_DIR)/rtl/ring_bridge.sv && grep -q 'request_synced <= request_early' \
		$(FAST_BAD_DIR)/rtl/ring_bridge.sv || { echo "final-fast-bench-bad: no request synchronizer to lengthen"; exit 1; }
	@$(call fast_files,$(FAST_BAD_DIR)/rtl/files.f,$(FAST_BAD_DIR)/late)
	@$(call fast_fails,$(FAST_BAD_DIR)/late,,the RTL whose writes land one sample later)

# Release 1.2's locked bench and cases, unchanged, at 7.5 ns on release 3.1's RTL, or on a netlist with the
# kit's cell models given as LOCKED_NETLIST (the simulator then runs the cells without their timing)
LOCKED_SIM_DIR := $(FAST_DIR)/locked_sim
kit_cells := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
locked_sources = $(if $(LOCKED_NETLIST),$(kit_cells)/sg13g2_udp.v $(kit_cells)/sg13g2_stdcell.v $(LOCKED_NETLIST),$$(cat $(FAST_RTL_LIST)))
.PHONY: final-fast-locked-sim
final-fast-locked-sim: final-gain-bench $(FAST_RTL_LIST) $(LOCKED_NETLIST)
	@rm -rf $(LOCKED_SIM_DIR) && mkdir -p $(LOCKED_SIM_DIR)
	@{ for file in $(locked_sources); do echo $$file; done; \
	   for model in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
	       RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do echo $(SRAM_MODELS)/$$model.v; done; \
	   $(if $(LOCKED_NETLIST),,echo $(GAIN_TB)/cells/sg13g2_slgcp_1.v;) echo $(GAIN_TB)/cfr_tb.sv; } > $(LOCKED_SIM_DIR)/files.f
	@python3 -c "import json; print('\n'.join(json.load(open('eco/final_gain/design.json'))['bench']['plusargs']))" \
		> $(LOCKED_SIM_DIR)/runs.txt
	@failed=0; while read -r plusargs; do \
	    name=$$(echo $$plusargs | sed 's/^+test=//; s/[^A-Za-z0-9_]/_/g'); \
	    /usr/bin/time -f '%e s' -o $(LOCKED_SIM_DIR)/$$name.time $(call SIM,$(LOCKED_SIM_DIR)/files.f,cfr_tb) \
	        $(SIM_NO_TIMING) $$plusargs +period_ns=7.5 > $(LOCKED_SIM_DIR)/$$name.log 2>&1; \
	    if [ $$? -eq 0 ] && tail -1 $(LOCKED_SIM_DIR)/$$name.log | grep -q '^BENCH PASS'; then \
	        echo "pass $$name ($$(cat $(LOCKED_SIM_DIR)/$$name.time))"; \
	    else echo "FAIL $$name (see $(LOCKED_SIM_DIR)/$$name.log)"; failed=$$((failed + 1)); fi; \
	done < $(LOCKED_SIM_DIR)/runs.txt; \
	echo "final-fast-locked-sim: $$(wc -l < $(LOCKED_SIM_DIR)/runs.txt) runs at 7.5 ns on $(or $(LOCKED_NETLIST),the RTL), $$failed failed"; \
	test $$failed -eq 0
