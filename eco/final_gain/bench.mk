# Release 1.2 of the final revision: its bench from the final's with eco/final_gain/bench.patch, and its
# generated cases

GAIN_DIR ?= build/final_gain
GAIN_TB := $(GAIN_DIR)/tb

.PHONY: final-gain-bench final-gain-cases-check
$(GAIN_TB)/cfr_tb.sv: tb/cfr_tb.sv tb/cells/sg13g2_slgcp_1.v eco/final/bench.patch eco/final_gain/bench.patch
	rm -rf $(GAIN_TB) $(GAIN_DIR)/tb_patched && mkdir -p $(GAIN_DIR)/tb_patched
	cp -r tb $(GAIN_DIR)/tb_patched/tb
	cd $(GAIN_DIR)/tb_patched && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/final/bench.patch
	cd $(GAIN_DIR)/tb_patched && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/final_gain/bench.patch
	mv $(GAIN_DIR)/tb_patched/tb $(GAIN_TB) && rm -rf $(GAIN_DIR)/tb_patched
final-gain-bench: final-gain-rtl $(GAIN_TB)/cfr_tb.sv

final-gain-cases-check:
	rm -rf build/final_gain_cases_check
	python3 tests/cases/make_cases.py --revision final_gain --out build/final_gain_cases_check \
		> build/final_gain_cases_check.log
	@grep 'on release 1.2' build/final_gain_cases_check.log
	diff -rq tests/cases/final_gain build/final_gain_cases_check
	@echo "final-gain-cases-check: the committed cases of release 1.2 equal the generator's output"

# Every run of release 1.2's bench in the simulator, four-state
GAIN_BENCH_SIM_DIR := $(GAIN_DIR)/bench_sim
.PHONY: final-gain-bench-sim
final-gain-bench-sim: final-gain-bench
	@rm -rf $(GAIN_BENCH_SIM_DIR) && mkdir -p $(GAIN_BENCH_SIM_DIR)
	@{ cat $(GAIN_RTL)/files.f; \
	   for model in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
	       RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do echo $(SRAM_MODELS)/$$model.v; done; \
	   echo $(GAIN_TB)/cells/sg13g2_slgcp_1.v; echo $(GAIN_TB)/cfr_tb.sv; } > $(GAIN_BENCH_SIM_DIR)/files.f
	@python3 -c "import json; print('\n'.join(json.load(open('eco/final_gain/design.json'))['bench']['plusargs']))" \
		> $(GAIN_BENCH_SIM_DIR)/runs.txt
	@failed=0; while read -r plusargs; do \
	    name=$$(echo $$plusargs | sed 's/^+test=//; s/[^A-Za-z0-9_]/_/g'); \
	    /usr/bin/time -f '%e s' -o $(GAIN_BENCH_SIM_DIR)/$$name.time $(call SIM,$(GAIN_BENCH_SIM_DIR)/files.f,cfr_tb) \
	        $(SIM_NO_TIMING) $$plusargs +period_ns=7.5 > $(GAIN_BENCH_SIM_DIR)/$$name.log 2>&1; \
	    if [ $$? -eq 0 ] && tail -1 $(GAIN_BENCH_SIM_DIR)/$$name.log | grep -q '^BENCH PASS'; then \
	        echo "pass $$name ($$(cat $(GAIN_BENCH_SIM_DIR)/$$name.time))"; \
	    else echo "FAIL $$name (see $(GAIN_BENCH_SIM_DIR)/$$name.log)"; failed=$$((failed + 1)); fi; \
	done < $(GAIN_BENCH_SIM_DIR)/runs.txt; \
	echo "final-gain-bench-sim: $$(wc -l < $(GAIN_BENCH_SIM_DIR)/runs.txt) runs, $$failed failed"; test $$failed -eq 0
