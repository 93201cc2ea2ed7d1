# Release 2.2 of the final revision: release 1.2's bench with eco/final_power/bench.patch on the revision's RTL. It
# plays release 1.2's locked runs, and from tests/cases/final_power the runs that release 2.2 adds.

POWER_DIR ?= build/final_power
GAIN_DIR ?= build/final_gain
GAIN_TB ?= $(GAIN_DIR)/tb
POWER_TB := $(POWER_DIR)/tb

# Runs of release 2.2 that release 1.2 does not have, made at 7.5 ns on release 1.2's function
POWER_RUNS := clip_reset_and_loop_edges

.PHONY: final-power-bench final-power-cases-check
$(POWER_TB)/cfr_tb.sv: $(GAIN_TB)/cfr_tb.sv eco/final_power/bench.patch
	rm -rf $(POWER_TB) $(POWER_DIR)/tb_patched && mkdir -p $(POWER_DIR)/tb_patched
	cp -r $(GAIN_TB) $(POWER_DIR)/tb_patched/tb
	cd $(POWER_DIR)/tb_patched && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/final_power/bench.patch
	mv $(POWER_DIR)/tb_patched/tb $(POWER_TB) && rm -rf $(POWER_DIR)/tb_patched
final-power-bench: final-power-rtl $(POWER_TB)/cfr_tb.sv

final-power-cases-check:
	rm -rf build/final_power_cases_check
	python3 tests/cases/make_cases.py --revision final_gain --out build/final_power_cases_check $(POWER_RUNS) \
		> build/final_power_cases_check.log
	diff -rq tests/cases/final_power build/final_power_cases_check
	@echo "final-power-cases-check: the committed cases of release 2.2 equal the generator's output"

# Every run of the bench in the simulator, four-state
POWER_BENCH_SIM_DIR := $(POWER_DIR)/bench_sim
.PHONY: final-power-bench-sim
final-power-bench-sim: final-power-bench
	@rm -rf $(POWER_BENCH_SIM_DIR) && mkdir -p $(POWER_BENCH_SIM_DIR)
	@{ cat $(POWER_DIR)/rtl/files.f; \
	   for model in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
	       RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do echo $(SRAM_MODELS)/$$model.v; done; \
	   echo $(POWER_TB)/cells/sg13g2_slgcp_1.v; echo $(POWER_TB)/cfr_tb.sv; } > $(POWER_BENCH_SIM_DIR)/files.f
	@python3 -c "import json; print('\n'.join(json.load(open('eco/final_power/design.json'))['bench']['plusargs']))" \
		> $(POWER_BENCH_SIM_DIR)/runs.txt
	@failed=0; while read -r plusargs; do \
	    name=$$(echo $$plusargs | sed 's/^+test=//; s/ .*//; s/[^A-Za-z0-9_]/_/g'); \
	    /usr/bin/time -f '%e s' -o $(POWER_BENCH_SIM_DIR)/$$name.time $(call SIM,$(POWER_BENCH_SIM_DIR)/files.f,cfr_tb) \
	        $(SIM_NO_TIMING) $$plusargs +period_ns=7.5 > $(POWER_BENCH_SIM_DIR)/$$name.log 2>&1; \
	    if [ $$? -eq 0 ] && tail -1 $(POWER_BENCH_SIM_DIR)/$$name.log | grep -q '^BENCH PASS'; then \
	        echo "pass $$name ($$(cat $(POWER_BENCH_SIM_DIR)/$$name.time))"; \
	    else echo "FAIL $$name (see $(POWER_BENCH_SIM_DIR)/$$name.log)"; failed=$$((failed + 1)); fi; \
	done < $(POWER_BENCH_SIM_DIR)/runs.txt; \
	echo "final-power-bench-sim: $$(wc -l < $(POWER_BENCH_SIM_DIR)/runs.txt) runs, $$failed failed"; test $$failed -eq 0
